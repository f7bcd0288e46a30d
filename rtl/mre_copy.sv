// Copy loop: links a batch behind an interface tail
//
// The accepting cycle reads the interface tail. The next cycle is the interface
// stage: it takes a free descriptor from a bank other than the tail's, writes the
// link into the tail descriptor, moves the tail, sets the successor bit and tests
// the non-empty flag. eg_act leaves two cycles after the interface stage, which is
// after every eg_rsp_last and no earlier than every eg_rsp_empty decided in the
// same cycle or before, so the scheduler sees clears and sets in decision order.
module mre_copy
  import hessle_mre_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      init_done,

  input  logic                      copy_valid,
  output logic                      copy_ready,
  input  logic [INTERFACE_BITS-1:0] copy_interface,
  input  logic [HANDLE_BITS-1:0]    copy_first,
  input  logic [HANDLE_BITS-1:0]    copy_last,

  output logic                      tail_read_valid,
  output logic [INTERFACE_BITS-1:0] tail_read_interface,
  input  logic [DESC_BITS-1:0]      tail_descriptor,
  output logic                      tail_write_valid,
  output logic [INTERFACE_BITS-1:0] tail_write_interface,
  output logic [DESC_BITS-1:0]      tail_write_descriptor,

  input  logic [BANKS-1:0]          allocate_ready,
  input  logic [BANKS-1:0]          allocate_spare,
  output logic                      allocate_valid,
  output logic [BANK_BITS-1:0]      allocate_avoid_bank,
  input  logic [DESC_BITS-1:0]      allocate_descriptor,
  input  logic                      link_room,
  output logic                      link_valid,
  output logic [DESC_BITS-1:0]      link_descriptor,
  output logic [DESC_BITS-1:0]      link_next,
  output logic [HANDLE_BITS-1:0]    link_first,
  output logic [HANDLE_BITS-1:0]    link_last,

  output logic                      successor_set_valid,
  output logic [DESC_BITS-1:0]      successor_set_descriptor,
  output logic                      successor_clear_valid,
  output logic [DESC_BITS-1:0]      successor_clear_descriptor,

  output logic [INTERFACE_BITS-1:0] nonempty_query_interface,
  input  logic                      nonempty_query,
  output logic                      nonempty_set_valid,
  output logic [INTERFACE_BITS-1:0] nonempty_set_interface,
  input  logic                      transmit_clear_valid,
  input  logic [INTERFACE_BITS-1:0] transmit_clear_interface,

  output logic                      eg_act_valid,
  output logic [INTERFACE_BITS-1:0] eg_act_interface,
  output logic                      copy_event
);

  logic                      accept;
  logic [2:0]                ready_banks;
  logic                      allocate_ok;

  logic                      link_stage_valid;
  logic [INTERFACE_BITS-1:0] link_stage_interface;
  logic [HANDLE_BITS-1:0]    link_stage_first;
  logic [HANDLE_BITS-1:0]    link_stage_last;
  logic                      link_stage_forward;
  logic [DESC_BITS-1:0]      previous_descriptor;
  logic [DESC_BITS-1:0]      tail;
  logic                      activate;

  logic                      event_valid;
  logic [INTERFACE_BITS-1:0] event_interface;

  // acceptance
  // A copy in the interface stage takes one ready descriptor, so a new copy
  // needs a second one: a bank that refills at once, or another ready bank.
  always_comb begin
    ready_banks = '0;
    for (int b = 0; b < BANKS; b++) begin
      ready_banks = ready_banks + 3'(allocate_ready[b]);
    end
  end

  assign allocate_ok = allocate_spare != '0 || ready_banks >= 3'd2 || (ready_banks == 3'd1 && !link_stage_valid);
  assign copy_ready = init_done && link_room && allocate_ok;
  assign accept = copy_valid && copy_ready;

  // tail read
  assign tail_read_valid = accept;
  assign tail_read_interface = copy_interface;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_stage_valid <= 1'b0;
    end else begin
      link_stage_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    link_stage_interface <= copy_interface;
    link_stage_first <= copy_first;
    link_stage_last <= copy_last;
    link_stage_forward <= link_stage_valid && link_stage_interface == copy_interface;
    previous_descriptor <= allocate_descriptor;
  end

  // interface stage
  // The tail written by the copy one cycle ahead is not yet in the read data.
  assign tail = link_stage_forward ? previous_descriptor : tail_descriptor;

  assign allocate_valid = link_stage_valid;
  assign allocate_avoid_bank = tail[BANK_BITS-1:0];

  assign link_valid = link_stage_valid;
  assign link_descriptor = tail;
  assign link_next = allocate_descriptor;
  assign link_first = link_stage_first;
  assign link_last = link_stage_last;

  assign tail_write_valid = link_stage_valid;
  assign tail_write_interface = link_stage_interface;
  assign tail_write_descriptor = allocate_descriptor;

  assign successor_set_valid = link_stage_valid;
  assign successor_set_descriptor = tail;
  assign successor_clear_valid = link_stage_valid;
  assign successor_clear_descriptor = allocate_descriptor;

  // A transmit clearing this interface in the same cycle is ordered first.
  assign nonempty_query_interface = link_stage_interface;
  assign activate = !nonempty_query || (transmit_clear_valid && transmit_clear_interface == link_stage_interface);
  assign nonempty_set_valid = link_stage_valid;
  assign nonempty_set_interface = link_stage_interface;

  // event and output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
      eg_act_valid <= 1'b0;
      copy_event <= 1'b0;
    end else begin
      event_valid <= link_stage_valid && activate;
      eg_act_valid <= event_valid;
      copy_event <= link_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_interface <= link_stage_interface;
    eg_act_interface <= event_interface;
  end

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(link_stage_valid && allocate_ready == '0))
        else $error("copy found no free descriptor");
    end
  end

endmodule
