// Active set of the groups and the weighted round-robin pick
//
// Every group with queued packets has a bit in the active set, and one group
// is picked and cleared per cycle, searching from the pick pointer. Registered
// per-64 summaries choose the first block past the pointer block, whose bits
// are searched while the pointer block itself is searched from the pointer on.
// A group of weight w keeps the pointer for up to w picks in a row, and since
// its weight comes back from the visit three cycles after a pick, a repeat
// pick waits for it. A pick also tells whether the group's row holds more
// than three interfaces, from a bit per group that every row commit writes,
// so that the visit can pace the next pick before the row is read.
module mre_group_picker
  import hessle_mre_pkg::*;
#(
  parameter int GROUPS = 512
) (
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       set_valid,
  input  logic [PORT_GROUP_BITS-1:0] set_group,
  input  logic                       set_was_active,

  input  logic                       pick_enable,
  output logic                       pick_valid,
  output logic [PORT_GROUP_BITS-1:0] pick_group,
  output logic                       pick_long,

  input  logic                       feedback_valid,
  input  logic [PORT_GROUP_BITS-1:0] feedback_group,
  input  logic [WEIGHT_BITS-1:0]     feedback_weight,

  input  logic                       row_write_valid,
  input  logic [PORT_GROUP_BITS-1:0] row_write_group,
  input  logic                       row_write_long,

  input  logic [PORT_GROUP_BITS-1:0] lookup_group,
  output logic                       lookup_active
);

  localparam int BLOCKS = GROUPS / 64;
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int GROUP_BITS = BLOCK_BITS + 6;

  logic [GROUPS-1:0]     active;
  logic [BLOCKS-1:0]     summary;
  logic [BLOCK_BITS-1:0] pointer_block;
  logic [BLOCKS-1:0]     pointer_onehot;
  logic [BLOCKS-1:0]     above_mask;
  logic [5:0]            pointer_index;
  logic                  inclusive;
  logic                  weight_pending;
  logic [1:0]            visits_done;
  logic [WEIGHT_BITS-1:0] weight;

  // Search of the pointer block from the pointer on
  logic [63:0] pointer_bits;
  logic [63:0] start_mask;
  logic        pointer_active;
  logic        below_any;
  logic        masked_any;
  logic        masked_multiple;
  logic [63:0] masked_onehot;
  logic [5:0]  masked_index;

  // Block selects are kept one-hot so that the block multiplexers are a
  // single AND-OR level.
  always_comb begin
    pointer_bits = '0;
    for (int k = 0; k < BLOCKS; k++) begin
      pointer_bits = pointer_bits | (active[64*k +: 64] & {64{pointer_onehot[k]}});
    end
  end

  assign pointer_active = pointer_bits[pointer_index];

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      start_mask[j] = (6'(j) > pointer_index) | (inclusive & (6'(j) == pointer_index));
    end
  end

  assign below_any = |(pointer_bits & ~start_mask);

  mre_find_first #(
    .WIDTH (64)
  ) u_pointer_search (
    .vector   (pointer_bits & start_mask),
    .any      (masked_any),
    .multiple (masked_multiple),
    .onehot   (masked_onehot),
    .index    (masked_index)
  );

  // Block choice past the pointer block, else from the bottom
  logic                  upper_any;
  logic                  upper_multiple;
  logic [BLOCKS-1:0]     upper_onehot;
  logic [BLOCK_BITS-1:0] upper_index;
  logic                  summary_any;
  logic                  summary_multiple;
  logic [BLOCKS-1:0]     first_onehot;
  logic [BLOCK_BITS-1:0] first_index;

  mre_find_first_flat #(
    .WIDTH (BLOCKS)
  ) u_upper_search (
    .vector   (summary & above_mask),
    .any      (upper_any),
    .multiple (upper_multiple),
    .onehot   (upper_onehot),
    .index    (upper_index)
  );

  mre_find_first_flat #(
    .WIDTH (BLOCKS)
  ) u_first_search (
    .vector   (summary),
    .any      (summary_any),
    .multiple (summary_multiple),
    .onehot   (first_onehot),
    .index    (first_index)
  );

  // Search of the chosen block, in parallel with the pointer block
  logic [63:0] chosen_bits;
  logic        chosen_any;
  logic        chosen_multiple;
  logic [63:0] chosen_onehot_bits;
  logic [5:0]  chosen_index;
  logic [BLOCKS-1:0]     chosen_onehot;
  logic [BLOCK_BITS-1:0] chosen_block;

  assign chosen_onehot = upper_any ? upper_onehot : first_onehot;
  assign chosen_block = upper_any ? upper_index : first_index;
  always_comb begin
    chosen_bits = '0;
    for (int k = 0; k < BLOCKS; k++) begin
      chosen_bits = chosen_bits | (active[64*k +: 64] & {64{chosen_onehot[k]}});
    end
  end

  mre_find_first #(
    .WIDTH (64)
  ) u_chosen_search (
    .vector   (chosen_bits),
    .any      (chosen_any),
    .multiple (chosen_multiple),
    .onehot   (chosen_onehot_bits),
    .index    (chosen_index)
  );

  // Pick
  logic [BLOCK_BITS-1:0] pick_block;
  logic [5:0]            pick_index;
  logic                  suppress;
  logic                  fire;
  logic                  self_pick;

  assign pick_block = masked_any ? pointer_block : chosen_block;
  assign pick_index = masked_any ? masked_index : chosen_index;

  // A repeat pick of the pointer group waits for its weight.
  assign suppress = inclusive & weight_pending & pointer_active;
  assign fire = summary_any & pick_enable & ~suppress;
  assign self_pick = inclusive & pointer_active & ~weight_pending;

  assign pick_valid = fire;
  assign pick_group = PORT_GROUP_BITS'({pick_block, pick_index});

  // Long rows: a copy of whether each group's committed row holds more than
  // three interfaces, written a cycle after the commit writes the fan-out
  // count. A core reset keeps the rows and counts, so it keeps these bits too,
  // and they have no reset. A group is idle at its commit and its next
  // arrival comes after the write, so every pick sees its group's current row.
  logic [GROUPS-1:0]          long_row;
  logic                       long_write_valid;
  logic [PORT_GROUP_BITS-1:0] long_write_group;
  logic                       long_write_long;
  logic [63:0]                pointer_long_bits;
  logic [63:0]                chosen_long_bits;

  always_ff @(posedge clk) begin
    long_write_valid <= row_write_valid;
    long_write_group <= row_write_group;
    long_write_long <= row_write_long;
  end

  always_ff @(posedge clk) begin
    if (long_write_valid) begin
      long_row[long_write_group[GROUP_BITS-1:0]] <= long_write_long;
    end
  end

  always_comb begin
    pointer_long_bits = '0;
    chosen_long_bits = '0;
    for (int k = 0; k < BLOCKS; k++) begin
      pointer_long_bits = pointer_long_bits | (long_row[64*k +: 64] & {64{pointer_onehot[k]}});
      chosen_long_bits = chosen_long_bits | (long_row[64*k +: 64] & {64{chosen_onehot[k]}});
    end
  end

  assign pick_long = masked_any ? |(pointer_long_bits & masked_onehot) : |(chosen_long_bits & chosen_onehot_bits);

  // Active set and summaries
  logic [GROUPS-1:0] set_onehot;
  logic [GROUPS-1:0] clear_onehot;
  logic [BLOCKS-1:0] picked_block;
  logic              others_left;
  logic [BLOCKS-1:0] summary_set;

  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      if (masked_any) begin
        picked_block[k] = pointer_block == BLOCK_BITS'(k);
        clear_onehot[64*k +: 64] = (pointer_block == BLOCK_BITS'(k)) ? masked_onehot : 64'd0;
      end else begin
        picked_block[k] = chosen_onehot[k];
        clear_onehot[64*k +: 64] = chosen_onehot[k] ? chosen_onehot_bits : 64'd0;
      end
    end
  end

  assign others_left = masked_any ? (masked_multiple | below_any) : chosen_multiple;

  always_comb begin
    set_onehot = '0;
    set_onehot[set_group[GROUP_BITS-1:0]] = set_valid;
  end

  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      summary_set[k] = set_valid & ~set_was_active & (set_group[GROUP_BITS-1:6] == BLOCK_BITS'(k));
    end
  end

  // When an arrival and a pick meet on one group in one cycle, the arrival
  // joins the batch, so the clear wins.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= '0;
      summary <= '0;
    end else begin
      active <= (active | set_onehot) & ~(clear_onehot & {GROUPS{fire}});
      summary <= (summary & ~(picked_block & {BLOCKS{fire & ~others_left}})) | summary_set;
    end
  end

  // Pointer and weight
  logic                  feedback_match;
  logic [BLOCK_BITS-1:0] pointer_block_next;
  logic [BLOCKS-1:0]     pointer_onehot_next;
  logic [BLOCKS-1:0]     above_mask_next;
  logic [5:0]            pointer_index_next;
  logic                  pending_next;
  logic [1:0]            visits_next;
  logic [WEIGHT_BITS-1:0] weight_next;

  assign feedback_match = feedback_valid & (feedback_group == PORT_GROUP_BITS'({pointer_block, pointer_index}));

  always_comb begin
    pointer_block_next = pointer_block;
    pointer_onehot_next = pointer_onehot;
    pointer_index_next = pointer_index;
    visits_next = visits_done;
    weight_next = feedback_match ? feedback_weight : weight;
    pending_next = weight_pending & ~feedback_match;
    if (fire) begin
      if (self_pick) begin
        visits_next = visits_done + 2'd1;
      end else begin
        pointer_block_next = pick_block;
        pointer_onehot_next = masked_any ? pointer_onehot : chosen_onehot;
        pointer_index_next = pick_index;
        visits_next = 2'd0;
        pending_next = 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      above_mask_next[k] = |(pointer_onehot_next & ((BLOCKS'(1) << k) - BLOCKS'(1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer_block <= BLOCK_BITS'(BLOCKS - 1);
      pointer_onehot <= BLOCKS'(1) << (BLOCKS - 1);
      above_mask <= '0;
      pointer_index <= 6'd63;
      inclusive <= 1'b0;
      weight_pending <= 1'b0;
      visits_done <= 2'd0;
      weight <= '0;
    end else begin
      pointer_block <= pointer_block_next;
      pointer_onehot <= pointer_onehot_next;
      above_mask <= above_mask_next;
      pointer_index <= pointer_index_next;
      inclusive <= pending_next | (visits_next < weight_next);
      weight_pending <= pending_next;
      visits_done <= visits_next;
      weight <= weight_next;
    end
  end

  // Lookup for the arrival and the configuration
  logic lookup_in_range;
  logic set_in_range;

  if (GROUPS < (1 << PORT_GROUP_BITS)) begin : g_range_check
    assign lookup_in_range = lookup_group < PORT_GROUP_BITS'(GROUPS);
    assign set_in_range = set_group < PORT_GROUP_BITS'(GROUPS);
  end else begin : g_full_range
    assign lookup_in_range = 1'b1;
    assign set_in_range = 1'b1;
  end

  assign lookup_active = lookup_in_range & active[lookup_group[GROUP_BITS-1:0]];

  // Invariants
  always @(posedge clk) begin
    if (reset_n) begin
      for (int k = 0; k < BLOCKS; k++) begin
        assert (summary[k] == |active[64*k +: 64])
          else $error("group picker: summary differs from the active set");
      end
      assert (!(!masked_any && summary_any && !chosen_any))
        else $error("group picker: chosen block is empty");
      assert (pointer_onehot == (BLOCKS'(1) << pointer_block))
        else $error("group picker: pointer block encodings disagree");
      for (int k = 0; k < BLOCKS; k++) begin
        assert (above_mask[k] == (BLOCK_BITS'(k) > pointer_block))
          else $error("group picker: block mask disagrees with the pointer");
      end
      assert (!set_valid || set_was_active == active[set_group[GROUP_BITS-1:0]])
        else $error("group picker: arrival saw a different active bit");
      assert (!set_valid || set_in_range)
        else $error("group picker: set of a group out of range");
      assert (upper_multiple == |(summary & above_mask & ((summary & above_mask) - BLOCKS'(1))))
        else $error("group picker: block search disagrees");
      assert (summary_multiple == |(summary & (summary - BLOCKS'(1))))
        else $error("group picker: block search disagrees");
      assert (!(fire && long_write_valid && long_write_group == pick_group))
        else $error("group picker: pick of a group whose row bit is being written");
    end
  end

endmodule
