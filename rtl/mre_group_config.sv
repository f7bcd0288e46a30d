// Group configuration accesses and the enable clear after reset
//
// A request takes the session tables for one slot cycle. Picks are held in the
// cycle before it so that the head read port is free, and notifications,
// enqueues and row reads are held during it. A row commit is refused while its
// group is busy (active, in the arrival pipeline or being visited), and after
// reset every group enable is cleared before any request is taken.
module mre_group_config
  import hessle_mre_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       group_request_valid,
  output logic                       group_request_ready,
  input  logic [1:0]                 group_request_op,
  input  logic [PORT_GROUP_BITS-1:0] group_request_group,
  input  logic                       group_request_enable,
  input  logic [WEIGHT_BITS-1:0]     group_request_weight,
  input  logic [FANOUT_BITS-1:0]     group_request_fanout,
  input  logic [2:0]                 group_request_word,
  output logic                       group_response_valid,
  output logic                       group_response_refused,
  output logic [31:0]                group_response_data,
  output logic                       init_done,

  output logic                       clear_enables,
  output logic [6:0]                 clear_address,
  output logic                       config_inhibit,
  output logic                       config_slot,
  output logic [PORT_GROUP_BITS-1:0] config_group,
  input  logic                       group_busy,

  output logic                       tail_read_enable,
  input  logic [FANOUT_BITS-1:0]     tail_read_fanout,
  input  logic                       tail_read_group_enable,
  output logic                       tail_write_enable,
  output logic                       tail_write_set_fanout,
  output logic [FANOUT_BITS-1:0]     tail_write_fanout,
  output logic                       tail_write_set_group_enable,
  output logic                       tail_write_group_enable,

  output logic                       head_read_enable,
  input  logic [WEIGHT_BITS-1:0]     head_read_weight,
  output logic                       head_write_enable,
  output logic                       head_write_set_weight,
  output logic [WEIGHT_BITS-1:0]     head_write_weight,
  output logic                       head_write_set_fanout,

  output logic                       bitmap_enable,
  output logic                       bitmap_write,
  input  logic [INTERFACES-1:0]      bitmap_read_row
);

  localparam logic [1:0] GROUP_READ = 2'd0;
  localparam logic [1:0] GROUP_WRITE = 2'd1;
  localparam logic [1:0] ROW_COMMIT = 2'd2;
  localparam logic [1:0] ROW_READ = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    SLOT,
    DATA,
    RESPOND
  } state_t;

  state_t                     state;
  logic [1:0]                 request_op;
  logic                       request_enable;
  logic [WEIGHT_BITS-1:0]     request_weight;
  logic [FANOUT_BITS-1:0]     request_fanout;
  logic [2:0]                 request_word;
  logic                       request_idle;
  logic                       accept;

  // Enable clear after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_address <= 7'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_address <= clear_address + 7'd1;
      init_done <= clear_address == 7'd127;
    end
  end

  assign clear_enables = ~init_done;

  // Request sequence
  assign group_request_ready = (state == IDLE) & init_done;
  assign accept = group_request_valid & group_request_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ARM;
          end
        end
        ARM: begin
          state <= SLOT;
        end
        SLOT: begin
          state <= DATA;
        end
        DATA: begin
          state <= RESPOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_op <= group_request_op;
      config_group <= group_request_group;
      request_enable <= group_request_enable;
      request_weight <= group_request_weight;
      request_fanout <= group_request_fanout;
      request_word <= group_request_word;
    end
  end

  assign config_inhibit = state == ARM;
  assign config_slot = state == SLOT;

  // Table accesses in the slot. The row comes straight from the request,
  // which the configuration unit holds until the response.
  logic commit_allowed;

  assign commit_allowed = (request_op == ROW_COMMIT) & ~group_busy;

  assign tail_read_enable = config_slot & (request_op == GROUP_READ);
  assign head_read_enable = config_slot & (request_op == GROUP_READ);
  assign tail_write_enable = config_slot & ((request_op == GROUP_WRITE) | commit_allowed);
  assign tail_write_set_fanout = request_op == ROW_COMMIT;
  assign tail_write_fanout = request_fanout;
  assign tail_write_set_group_enable = request_op == GROUP_WRITE;
  assign tail_write_group_enable = request_enable;
  assign head_write_enable = config_slot & ((request_op == GROUP_WRITE) | commit_allowed);
  assign head_write_set_weight = request_op == GROUP_WRITE;
  assign head_write_weight = request_weight;
  assign head_write_set_fanout = request_op == ROW_COMMIT;
  assign bitmap_enable = config_slot & ((request_op == ROW_READ) | commit_allowed);
  assign bitmap_write = request_op == ROW_COMMIT;

  // Response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_response_refused <= 1'b0;
    end else if (config_slot) begin
      group_response_refused <= (request_op == ROW_COMMIT) & group_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (config_slot) begin
      request_idle <= ~group_busy;
    end
    if (state == DATA) begin
      group_response_data <= '0;
      if (request_op == GROUP_READ) begin
        group_response_data[31] <= request_idle;
        group_response_data[16 +: FANOUT_BITS] <= tail_read_fanout;
        group_response_data[8 +: WEIGHT_BITS] <= head_read_weight;
        group_response_data[0] <= tail_read_group_enable;
      end else if (request_op == ROW_READ) begin
        group_response_data <= bitmap_read_row[32*request_word +: 32];
      end
    end
  end

  assign group_response_valid = state == RESPOND;

endmodule
