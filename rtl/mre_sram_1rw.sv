// Single-port SRAM wrapper over the kit's fakeram macros
module mre_sram_1rw #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter bit TALL = 1'b0,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        write_data,
  output logic [WIDTH-1:0]        read_data
);

  // Read data is valid for exactly one cycle after a read and unknown after an idle cycle.
  if (DEPTH == 256 && WIDTH == 256) begin : g_256x256
    fakeram7_256x256 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_unsupported
    $error("mre_sram_1rw: no macro for %0dx%0d", DEPTH, WIDTH);
  end

endmodule
