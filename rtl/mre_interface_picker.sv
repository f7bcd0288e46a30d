// Interface picker: one interface of the current fan-out row per cycle
//
// The current row issues its lowest interface each cycle and clears it, while
// a second row waits behind it, so a new batch starts right after the last
// interface of the previous one. We find that last interface from a count of
// the group's fan-out rather than from the row bits, which keeps the row room
// and the backlog seen by the visit on registers. Copy commands leave through
// an output register with one skid entry.
module mre_interface_picker
  import hessle_mre_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic                       landing_valid,
  input  logic [PORT_GROUP_BITS-1:0] landing_group,
  input  logic [HANDLE_BITS-1:0]     landing_first,
  input  logic [HANDLE_BITS-1:0]     landing_last,
  input  logic [FANOUT_BITS-1:0]     landing_fanout,
  input  logic [INTERFACES-1:0]      landing_row,
  output logic                       row_room,
  output logic [3:0]                 row_backlog,

  output logic                       copy_valid,
  input  logic                       copy_ready,
  output logic [INTERFACE_BITS-1:0]  copy_interface,
  output logic [HANDLE_BITS-1:0]     copy_first,
  output logic [HANDLE_BITS-1:0]     copy_last,

  input  logic [PORT_GROUP_BITS-1:0] query_group,
  output logic                       query_busy
);

  // Current and next rows
  logic                       current_valid;
  logic [PORT_GROUP_BITS-1:0] current_group;
  logic [HANDLE_BITS-1:0]     current_first;
  logic [HANDLE_BITS-1:0]     current_last;
  logic [INTERFACES-1:0]      current_row;
  logic [FANOUT_BITS-1:0]     current_left;
  logic                       current_one;
  logic                       next_valid;
  logic [PORT_GROUP_BITS-1:0] next_group;
  logic [HANDLE_BITS-1:0]     next_first;
  logic [HANDLE_BITS-1:0]     next_last;
  logic [INTERFACES-1:0]      next_row;
  logic [FANOUT_BITS-1:0]     next_left;
  logic                       next_one;

  // Copies left in each row, counted up to four
  logic [2:0]                 current_few;
  logic [2:0]                 next_few;

  // Output register and skid entry
  logic                       output_valid;
  logic [INTERFACE_BITS-1:0]  output_interface;
  logic [HANDLE_BITS-1:0]     output_first;
  logic [HANDLE_BITS-1:0]     output_last;
  logic                       skid_valid;
  logic [INTERFACE_BITS-1:0]  skid_interface;
  logic [HANDLE_BITS-1:0]     skid_first;
  logic [HANDLE_BITS-1:0]     skid_last;

  // Lowest interface of the current row
  logic                       current_any;
  logic                       current_multiple;
  logic [INTERFACES-1:0]      current_onehot;
  logic [INTERFACE_BITS-1:0]  current_index;

  mre_find_first #(
    .WIDTH (INTERFACES)
  ) u_row_search (
    .vector   (current_row),
    .any      (current_any),
    .multiple (current_multiple),
    .onehot   (current_onehot),
    .index    (current_index)
  );

  function automatic logic [2:0] few(input logic [FANOUT_BITS-1:0] count);
    return (count > FANOUT_BITS'(4)) ? 3'd4 : count[2:0];
  endfunction

  // Row movement. The last interface of a row is known from its count alone,
  // so the row room seen by the visit comes from registers. A row whose bits
  // run out before its count is dropped a cycle later, so a row and count that
  // disagree cannot stall the picker.
  logic issue;
  logic current_stuck;
  logic current_finishing;
  logic current_free;
  logic next_moves;
  logic to_current;
  logic to_next;
  logic next_valid_next;

  assign issue = current_valid & current_any & ~skid_valid;
  assign current_finishing = current_valid & ((~skid_valid & current_one) | current_stuck);
  assign current_free = ~current_valid | current_finishing;
  assign next_moves = next_valid & current_free;
  assign to_current = landing_valid & current_free & ~next_valid;
  assign to_next = landing_valid & ~to_current;
  assign next_valid_next = to_next | (next_valid & ~next_moves);
  assign row_room = ~next_valid_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      current_stuck <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      current_valid <= current_free ? (next_valid | to_current) : 1'b1;
      current_stuck <= current_valid & ~current_free & ~current_any;
      next_valid <= next_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (next_moves) begin
      current_group <= next_group;
      current_first <= next_first;
      current_last <= next_last;
      current_left <= next_left;
      current_one <= next_one;
      current_few <= next_few;
    end else if (to_current) begin
      current_group <= landing_group;
      current_first <= landing_first;
      current_last <= landing_last;
      current_left <= landing_fanout;
      current_one <= landing_fanout == FANOUT_BITS'(1);
      current_few <= few(landing_fanout);
    end else if (issue) begin
      current_left <= current_left - FANOUT_BITS'(1);
      current_one <= current_left == FANOUT_BITS'(2);
      current_few <= few(current_left - FANOUT_BITS'(1));
    end
    if (to_next) begin
      next_group <= landing_group;
      next_first <= landing_first;
      next_last <= landing_last;
      next_left <= landing_fanout;
      next_one <= landing_fanout == FANOUT_BITS'(1);
      next_few <= few(landing_fanout);
    end
  end

  // Backlog for the visit's pick
  assign row_backlog = (current_valid ? 4'(current_few) : 4'd0) + (next_valid ? 4'(next_few) : 4'd0);

  // Row registers on gated clocks
  logic                  current_row_enable;
  logic                  next_row_enable;
  logic                  current_row_clock;
  logic                  next_row_clock;
  logic [INTERFACES-1:0] current_row_next;

  // The gate's clock runs ahead of the registers, so its enable leaves out the
  // 256-bit search. With no bit left the row keeps its value anyway.
  assign current_row_enable = next_moves | to_current | (current_valid & ~skid_valid & ~current_free);
  assign next_row_enable = to_next;

  always_comb begin
    if (next_moves) begin
      current_row_next = next_row;
    end else if (to_current) begin
      current_row_next = landing_row;
    end else begin
      current_row_next = current_row & ~current_onehot;
    end
  end

  mre_clock_gate u_current_row_gate (
    .clk         (clk),
    .enable      (current_row_enable),
    .test_enable (scan_en),
    .gated_clk   (current_row_clock)
  );

  mre_clock_gate u_next_row_gate (
    .clk         (clk),
    .enable      (next_row_enable),
    .test_enable (scan_en),
    .gated_clk   (next_row_clock)
  );

  always_ff @(posedge current_row_clock) begin
    current_row <= current_row_next;
  end

  always_ff @(posedge next_row_clock) begin
    next_row <= landing_row;
  end

  // Copy output
  logic output_advance;

  assign output_advance = ~output_valid | copy_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_advance) begin
        output_valid <= skid_valid | issue;
        skid_valid <= 1'b0;
      end else if (issue) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_advance) begin
      if (skid_valid) begin
        output_interface <= skid_interface;
        output_first <= skid_first;
        output_last <= skid_last;
      end else begin
        output_interface <= current_index;
        output_first <= current_first;
        output_last <= current_last;
      end
    end else if (issue) begin
      skid_interface <= current_index;
      skid_first <= current_first;
      skid_last <= current_last;
    end
  end

  assign copy_valid = output_valid;
  assign copy_interface = output_interface;
  assign copy_first = output_first;
  assign copy_last = output_last;

  // Busy check for row commits
  assign query_busy = (current_valid & (current_group == query_group))
                    | (next_valid & (next_group == query_group));

  // Invariants
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(to_next && next_valid && !next_moves))
        else $error("interface picker: row landed with no free register");
      assert (!(output_advance && skid_valid && issue))
        else $error("interface picker: issue while the skid entry drains");
      assert (!(current_valid && current_any && current_one && current_multiple))
        else $error("interface picker: row has more interfaces than its fan-out count");
      assert (!(current_valid && !current_any))
        else $error("interface picker: row ran out before its fan-out count");
      assert (!(current_valid && current_one && !current_any))
        else $error("interface picker: last interface of a row missing");
    end
  end

endmodule
