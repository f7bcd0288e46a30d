// Interface heads and tails, successor map and non-empty flags
//
// Each head and tail word holds two interfaces, the even one in bits 31:0.
// The successor map and the non-empty flags are flip-flops that reset to zero,
// so a descriptor word is only followed after a copy has linked it.
module mre_interface_state
  import hessle_mre_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      init_valid,
  input  logic [6:0]                init_index,

  input  logic                      head_read_valid,
  input  logic [INTERFACE_BITS-1:0] head_read_interface,
  output logic [DESC_BITS-1:0]      head_descriptor,
  output logic [HANDLE_BITS-1:0]    head_handle,
  output logic [HANDLE_BITS-1:0]    head_last,
  output logic                      head_exhausted,

  input  logic                      head_write_valid,
  input  logic [INTERFACE_BITS-1:0] head_write_interface,
  input  logic [DESC_BITS-1:0]      head_write_descriptor,
  input  logic [HANDLE_BITS-1:0]    head_write_handle,
  input  logic [HANDLE_BITS-1:0]    head_write_last,
  input  logic                      head_write_exhausted,

  input  logic                      tail_read_valid,
  input  logic [INTERFACE_BITS-1:0] tail_read_interface,
  output logic [DESC_BITS-1:0]      tail_descriptor,

  input  logic                      tail_write_valid,
  input  logic [INTERFACE_BITS-1:0] tail_write_interface,
  input  logic [DESC_BITS-1:0]      tail_write_descriptor,

  input  logic [DESC_BITS-1:0]      successor_query_entry,
  output logic                      successor_entry,
  input  logic [DESC_BITS-1:0]      successor_query_finish,
  output logic                      successor_finish,
  input  logic                      successor_set_valid,
  input  logic [DESC_BITS-1:0]      successor_set_descriptor,
  input  logic                      successor_clear_valid,
  input  logic [DESC_BITS-1:0]      successor_clear_descriptor,

  input  logic [INTERFACE_BITS-1:0] nonempty_query_interface,
  output logic                      nonempty_query,
  input  logic [INTERFACE_BITS-1:0] nonempty_head_interface,
  output logic                      nonempty_head,
  input  logic                      nonempty_set_valid,
  input  logic [INTERFACE_BITS-1:0] nonempty_set_interface,
  input  logic                      nonempty_clear_valid,
  input  logic [INTERFACE_BITS-1:0] nonempty_clear_interface
);

  localparam int HANDLE_LSB = DESC_BITS;
  localparam int LAST_LSB = HANDLE_LSB + HANDLE_BITS;
  localparam int EXHAUSTED_BIT = LAST_LSB + HANDLE_BITS;
  localparam int GROUP_SHIFT = 6;
  localparam int GROUP_BITS = 1 << GROUP_SHIFT;

  logic        head_odd_q;
  logic        tail_odd_q;
  logic [31:0] head_half;
  logic [63:0] head_read_data;
  // Only the descriptor fields of the tail word are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] tail_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        head_enable;
  logic [6:0]  head_address;
  logic [63:0] head_mask;
  logic [63:0] head_data;
  logic [31:0] head_entry;

  logic        tail_enable;
  logic [6:0]  tail_address;
  logic [63:0] tail_mask;
  logic [63:0] tail_data;
  logic [DESC_BITS-1:0] init_even;
  logic [DESC_BITS-1:0] init_odd;

  logic [DESCRIPTORS-1:0] successor;
  logic                   set_valid_q;
  logic [DESC_BITS-1:0]   set_descriptor_q;
  logic                   clear_valid_q;
  logic [DESC_BITS-1:0]   clear_descriptor_q;
  logic [INTERFACES-1:0]  nonempty;

  // Interface i starts on descriptor {i[7:2], bank}, with the bank the XOR of
  // the four 2-bit digits of i. Interfaces a power-of-two stride apart then
  // start in different banks, so the first transmits after a backlog do not
  // all read one bank and hold up its link writes.
  function automatic logic [DESC_BITS-1:0] sentinel(input logic [INTERFACE_BITS-1:0] interface_id);
    logic [BANK_BITS-1:0] bank;
    bank = interface_id[1:0] ^ interface_id[3:2] ^ interface_id[5:4] ^ interface_id[7:6];
    return {2'b00, interface_id[INTERFACE_BITS-1:BANK_BITS], bank};
  endfunction

  // head write port
  assign init_even = sentinel({init_index, 1'b0});
  assign init_odd = sentinel({init_index, 1'b1});

  always_comb begin
    head_entry = '0;
    head_entry[DESC_BITS-1:0] = head_write_descriptor;
    head_entry[HANDLE_LSB +: HANDLE_BITS] = head_write_handle;
    head_entry[LAST_LSB +: HANDLE_BITS] = head_write_last;
    head_entry[EXHAUSTED_BIT] = head_write_exhausted;
  end

  // Initialization makes descriptor i the exhausted head and the tail of interface i.
  always_comb begin
    if (init_valid) begin
      head_enable = 1'b1;
      head_address = init_index;
      head_mask = '1;
      head_data = '0;
      head_data[DESC_BITS-1:0] = init_even;
      head_data[EXHAUSTED_BIT] = 1'b1;
      head_data[32 +: DESC_BITS] = init_odd;
      head_data[32 + EXHAUSTED_BIT] = 1'b1;
    end else begin
      head_enable = head_write_valid;
      head_address = head_write_interface[INTERFACE_BITS-1:1];
      head_mask = head_write_interface[0] ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};
      head_data = {head_entry, head_entry};
    end
  end

  always_comb begin
    if (init_valid) begin
      tail_enable = 1'b1;
      tail_address = init_index;
      tail_mask = '1;
      tail_data = '0;
      tail_data[DESC_BITS-1:0] = init_even;
      tail_data[32 +: DESC_BITS] = init_odd;
    end else begin
      tail_enable = tail_write_valid;
      tail_address = tail_write_interface[INTERFACE_BITS-1:1];
      tail_mask = tail_write_interface[0] ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};
      tail_data = {22'h0, tail_write_descriptor, 22'h0, tail_write_descriptor};
    end
  end

  mre_regfile_1r1w u_interface_head_ram (
    .clk           (clk),
    .read_enable   (head_read_valid),
    .read_address  (head_read_interface[INTERFACE_BITS-1:1]),
    .read_data     (head_read_data),
    .write_enable  (head_enable),
    .write_address (head_address),
    .write_mask    (head_mask),
    .write_data    (head_data)
  );

  mre_regfile_1r1w u_interface_tail_ram (
    .clk           (clk),
    .read_enable   (tail_read_valid),
    .read_address  (tail_read_interface[INTERFACE_BITS-1:1]),
    .read_data     (tail_read_data),
    .write_enable  (tail_enable),
    .write_address (tail_address),
    .write_mask    (tail_mask),
    .write_data    (tail_data)
  );

  // read halves
  always_ff @(posedge clk) begin
    head_odd_q <= head_read_interface[0];
    tail_odd_q <= tail_read_interface[0];
  end

  assign head_half = head_odd_q ? head_read_data[63:32] : head_read_data[31:0];

  assign head_descriptor = head_half[DESC_BITS-1:0];
  assign head_handle = head_half[HANDLE_LSB +: HANDLE_BITS];
  assign head_last = head_half[LAST_LSB +: HANDLE_BITS];
  assign head_exhausted = head_half[EXHAUSTED_BIT];
  assign tail_descriptor = tail_odd_q ? tail_read_data[32 +: DESC_BITS] : tail_read_data[DESC_BITS-1:0];

  // successor map and non-empty flags in clock-gated groups of 64
  // A copy changes at most two successor bits and one flag a cycle, so each
  // group is clocked only when it is written or during reset.
  // Set and clear come late from the tail read, so they are registered and
  // written one cycle later, and the two lookups below see them through a
  // compare. The map then reads as if they had been written in their own cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_valid_q <= 1'b0;
      clear_valid_q <= 1'b0;
    end else begin
      set_valid_q <= successor_set_valid;
      clear_valid_q <= successor_clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_descriptor_q <= successor_set_descriptor;
    clear_descriptor_q <= successor_clear_descriptor;
  end

  for (genvar group = 0; group < DESCRIPTORS / GROUP_BITS; group++) begin : g_successor
    logic                  set_here;
    logic                  clear_here;
    logic                  gated_clk;
    logic [GROUP_BITS-1:0] bits;

    assign set_here = set_valid_q && set_descriptor_q[DESC_BITS-1:GROUP_SHIFT] == (DESC_BITS-GROUP_SHIFT)'(group);
    assign clear_here = clear_valid_q && clear_descriptor_q[DESC_BITS-1:GROUP_SHIFT] == (DESC_BITS-GROUP_SHIFT)'(group);

    mre_clock_gate u_successor_clock_gate (
      .clk         (clk),
      .enable      (!reset_n || set_here || clear_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        bits <= '0;
      end else begin
        if (set_here) begin
          bits[set_descriptor_q[GROUP_SHIFT-1:0]] <= 1'b1;
        end
        if (clear_here) begin
          bits[clear_descriptor_q[GROUP_SHIFT-1:0]] <= 1'b0;
        end
      end
    end

    assign successor[group * GROUP_BITS +: GROUP_BITS] = bits;
  end

  assign successor_entry = (successor[successor_query_entry] && !(clear_valid_q && clear_descriptor_q == successor_query_entry))
                           || (set_valid_q && set_descriptor_q == successor_query_entry);
  assign successor_finish = (successor[successor_query_finish] && !(clear_valid_q && clear_descriptor_q == successor_query_finish))
                            || (set_valid_q && set_descriptor_q == successor_query_finish);

  // A set overrides a clear of the same cycle, which orders the transmit first.
  for (genvar group = 0; group < INTERFACES / GROUP_BITS; group++) begin : g_nonempty
    logic                  set_here;
    logic                  clear_here;
    logic                  gated_clk;
    logic [GROUP_BITS-1:0] bits;

    assign set_here = nonempty_set_valid && nonempty_set_interface[INTERFACE_BITS-1:GROUP_SHIFT] == (INTERFACE_BITS-GROUP_SHIFT)'(group);
    assign clear_here = nonempty_clear_valid && nonempty_clear_interface[INTERFACE_BITS-1:GROUP_SHIFT] == (INTERFACE_BITS-GROUP_SHIFT)'(group);

    mre_clock_gate u_nonempty_clock_gate (
      .clk         (clk),
      .enable      (!reset_n || set_here || clear_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        bits <= '0;
      end else begin
        if (clear_here) begin
          bits[nonempty_clear_interface[GROUP_SHIFT-1:0]] <= 1'b0;
        end
        if (set_here) begin
          bits[nonempty_set_interface[GROUP_SHIFT-1:0]] <= 1'b1;
        end
      end
    end

    assign nonempty[group * GROUP_BITS +: GROUP_BITS] = bits;
  end

  assign nonempty_query = nonempty[nonempty_query_interface];
  assign nonempty_head = nonempty[nonempty_head_interface];

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(successor_set_valid && successor_clear_valid && successor_set_descriptor == successor_clear_descriptor))
        else $error("successor bit %0d set and cleared together", successor_set_descriptor);
    end
  end

endmodule
