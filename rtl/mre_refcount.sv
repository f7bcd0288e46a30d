// Reference counts: copies sent so far, four 16-bit lanes a word
//
// Handle h is counted in macro h[0], word h[7:1], lane h[9:8]. The transmit reads
// the count in its interface stage, adds its copy when the word arrives and writes
// the count back from a register one cycle later. A count reaching the packet's
// fan-out is written back as zero and reported as the last copy.
module mre_refcount
  import hessle_mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   init_valid,
  input  logic [6:0]             init_index,

  input  logic                   read_valid,
  input  logic [HANDLE_BITS-1:0] read_handle,

  input  logic [FANOUT_BITS-1:0] fanout,
  output logic                   last_copy
);

  localparam int COUNT_BITS = 16;
  localparam int MACROS = 2;
  localparam int LANES = 4;

  // update stage: the count word arrives
  logic                   update_valid;
  logic [HANDLE_BITS-1:0] update_handle;
  logic                   update_after_write;
  logic                   update_after_older;

  // write stage and the write before it
  logic                   write_valid;
  logic [HANDLE_BITS-1:0] write_handle;
  logic [LANES-1:0]       write_lane;
  logic [COUNT_BITS-1:0]  write_count;
  logic [COUNT_BITS-1:0]  older_count;

  logic [63:0]            read_data [MACROS];
  logic [63:0]            word;
  logic [COUNT_BITS-1:0]  stored_count;
  logic [COUNT_BITS-1:0]  sent_before;
  logic [COUNT_BITS-1:0]  sent;
  logic [COUNT_BITS-1:0]  written_count;
  logic [63:0]            lane_mask;

  // The count is written back one cycle after it arrives, so a read misses the
  // writes of the two copies ahead of it; their counts are forwarded instead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_handle <= read_handle;
    update_after_write <= update_valid && update_handle == read_handle;
    update_after_older <= write_valid && write_handle == read_handle;
    write_handle <= update_handle;
    write_count <= written_count;
    older_count <= write_count;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_lane[lane] <= update_handle[HANDLE_BITS-1 -: 2] == 2'(lane);
    end
  end

  assign word = read_data[update_handle[0]];
  assign stored_count = word[update_handle[HANDLE_BITS-1 -: 2] * COUNT_BITS +: COUNT_BITS];

  always_comb begin
    if (update_after_write) begin
      sent_before = write_count;
    end else if (update_after_older) begin
      sent_before = older_count;
    end else begin
      sent_before = stored_count;
    end
  end

  assign sent = sent_before + 1'b1;
  assign last_copy = update_valid && sent == COUNT_BITS'(fanout);
  assign written_count = last_copy ? '0 : sent;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mask[lane * COUNT_BITS +: COUNT_BITS] = {COUNT_BITS{write_lane[lane]}};
    end
  end

  // count macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_mask;
    logic [63:0] write_data;

    always_comb begin
      if (init_valid) begin
        write_enable = 1'b1;
        write_address = init_index;
        write_mask = '1;
        write_data = '0;
      end else begin
        write_enable = write_valid && write_handle[0] == 1'(m);
        write_address = write_handle[7:1];
        write_mask = lane_mask;
        write_data = {LANES{write_count}};
      end
    end

    mre_regfile_1r1w u_refcount_ram (
      .clk           (clk),
      .read_enable   (read_valid && read_handle[0] == 1'(m)),
      .read_address  (read_handle[7:1]),
      .read_data     (read_data[m]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_mask    (write_mask),
      .write_data    (write_data)
    );
  end

  always @(posedge clk) begin
    if (reset_n && update_valid) begin
      assert (fanout != '0 && sent <= COUNT_BITS'(fanout))
        else $error("handle %0d sent %0d times with a fan-out of %0d", update_handle, sent, fanout);
    end
  end

endmodule
