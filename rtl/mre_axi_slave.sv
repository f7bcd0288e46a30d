// AXI4-Lite slave on clk_axi that hands one access at a time to the core.
// Write address, write data and read address are held in their own registers,
// and a complete write goes before a read. Reads of ID, and every other access
// while the core is in reset, are answered here. The rest go to the core
// sequencer by a four-phase handshake of levels (request, done, both low), so
// no core signal is a pulse that a clk_axi edge could miss.
module mre_axi_slave (
  input  logic        clk_axi,
  input  logic        axi_reset_n,
  input  logic        core_reset_n,

  // The byte offset within a register is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        access_request,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_data,
  output logic        access_strobe_full,
  input  logic        access_busy,
  input  logic        access_done,
  input  logic [1:0]  access_response,
  input  logic [31:0] access_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h4D52_4501;
  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  state_t state;

  // Channel holding registers
  logic        write_address_full;
  logic [15:2] write_address;
  logic        write_data_full;
  logic [31:0] write_data;
  logic        write_strobe_full;
  logic        read_address_full;
  logic [15:2] read_address;

  assign s_axi_awready = axi_reset_n & (state == IDLE) & !write_address_full;
  assign s_axi_wready = axi_reset_n & (state == IDLE) & !write_data_full;
  assign s_axi_arready = axi_reset_n & (state == IDLE) & !read_address_full;

  logic write_address_take;
  logic write_data_take;
  logic read_address_take;
  logic write_present;
  logic read_present;

  assign write_address_take = s_axi_awvalid & s_axi_awready;
  assign write_data_take = s_axi_wvalid & s_axi_wready;
  assign read_address_take = s_axi_arvalid & s_axi_arready;
  assign write_present = (write_address_full | write_address_take) & (write_data_full | write_data_take);
  assign read_present = read_address_full | read_address_take;

  always_ff @(posedge clk_axi) begin
    if (write_address_take) begin
      write_address <= s_axi_awaddr[15:2];
    end
    if (write_data_take) begin
      write_data <= s_axi_wdata;
      write_strobe_full <= &s_axi_wstrb;
    end
    if (read_address_take) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  // Access to the core
  logic identifier_read;
  logic response_taken;

  assign access_address = access_write ? write_address : read_address;
  assign access_data = write_data;
  assign access_strobe_full = write_strobe_full;
  assign identifier_read = !access_write & (access_address == 14'd0);
  assign response_taken = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  // Sequencer
  // A new request waits until the core has left the previous one, because
  // after an AXI reset the core may still finish an access whose done must
  // not be taken for the new one.
  always_ff @(posedge clk_axi) begin
    if (!axi_reset_n) begin
      state <= IDLE;
      access_write <= 1'b0;
      access_request <= 1'b0;
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      read_address_full <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_address_take) begin
            write_address_full <= 1'b1;
          end
          if (write_data_take) begin
            write_data_full <= 1'b1;
          end
          if (read_address_take) begin
            read_address_full <= 1'b1;
          end
          if (write_present) begin
            state <= ISSUE;
            access_write <= 1'b1;
          end else if (read_present) begin
            state <= ISSUE;
            access_write <= 1'b0;
          end
        end
        ISSUE: begin
          if (identifier_read | !core_reset_n) begin
            state <= RESPOND;
          end else if (!access_busy) begin
            state <= WAIT;
            access_request <= 1'b1;
          end
        end
        WAIT: begin
          if (access_done | !core_reset_n) begin
            state <= RESPOND;
            access_request <= 1'b0;
          end
        end
        RESPOND: begin
          if (response_taken) begin
            state <= IDLE;
            if (access_write) begin
              write_address_full <= 1'b0;
              write_data_full <= 1'b0;
            end else begin
              read_address_full <= 1'b0;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response
  // A done that arrives with the core reset still carries the response of an
  // access finished before the reset, so it wins over the reset.
  logic [1:0]  response_next;
  logic [31:0] read_data_next;

  always_comb begin
    response_next = RESPONSE_SLVERR;
    read_data_next = 32'd0;
    if (state == ISSUE && identifier_read) begin
      response_next = RESPONSE_OKAY;
      read_data_next = IDENTIFIER;
    end else if (state == WAIT && access_done) begin
      response_next = access_response;
      read_data_next = access_read_data;
    end
  end

  logic response_load;

  assign response_load = (state == ISSUE && (identifier_read | !core_reset_n)) || (state == WAIT && (access_done | !core_reset_n));

  logic [1:0] response;

  always_ff @(posedge clk_axi) begin
    if (!axi_reset_n) begin
      response <= RESPONSE_OKAY;
    end else if (response_load) begin
      response <= response_next;
    end
  end

  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

  always_ff @(posedge clk_axi) begin
    if (response_load & !access_write) begin
      s_axi_rdata <= read_data_next;
    end
  end

  assign s_axi_bvalid = axi_reset_n & (state == RESPOND) & access_write;
  assign s_axi_rvalid = axi_reset_n & (state == RESPOND) & !access_write;

endmodule
