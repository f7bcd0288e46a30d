// Arrival: notification in, handle allocated, packet appended to its session
//
// A notification reads its session tail in the cycle it is accepted and waits
// in a two-entry input queue, where later tail writes of its group are
// forwarded into it. The allocate stage drops it or takes a handle, from a
// bank that the transmit is not loading and other than the session's previous
// packet's when it can. In the cycle its record command is accepted the packet
// writes its session head and tail and sets its active bit, linking behind the
// tail only if that bit was set as the group picker sees it in the same cycle.
module mre_arrival
  import hessle_mre_pkg::*;
#(
  parameter int GROUPS = 512
) (
  input  logic                                clk,
  input  logic                                reset_n,

  input  logic                                pb_ntf_valid,
  output logic                                pb_ntf_ready,
  input  logic [PTR_BITS-1:0]                 pb_ntf_ptr,
  input  logic [LEN_BITS-1:0]                 pb_ntf_len,
  input  logic [PORT_GROUP_BITS-1:0]          pb_ntf_group,
  input  logic                                arrival_hold,
  input  logic                                config_slot,

  output logic                                tail_read_enable,
  output logic [PORT_GROUP_BITS-1:0]          tail_read_group,
  input  logic [HANDLE_BITS-1:0]              tail_read_handle,
  input  logic [FANOUT_BITS-1:0]              tail_read_fanout,
  input  logic                                tail_read_group_enable,

  output logic [PORT_GROUP_BITS-1:0]          lookup_group,
  input  logic                                lookup_active,
  input  logic                                pick_previous_valid,
  input  logic [PORT_GROUP_BITS-1:0]          pick_previous_group,

  input  logic [BANKS-1:0]                    handle_available,
  input  logic [BANKS-1:0][HANDLE_BITS-1:0]   handle_next,
  output logic [BANKS-1:0]                    handle_take,
  input  logic [BANKS-1:0]                    record_busy,

  output logic                                record_valid,
  input  logic                                record_ready,
  output logic [HANDLE_BITS-1:0]              record_handle,
  output logic [PTR_BITS-1:0]                 record_ptr,
  output logic [LEN_BITS-1:0]                 record_len,
  output logic [FANOUT_BITS-1:0]              record_fanout,
  output logic                                record_link,
  output logic [HANDLE_BITS-1:0]              record_tail,

  output logic                                commit_valid,
  output logic [PORT_GROUP_BITS-1:0]          commit_group,
  output logic [HANDLE_BITS-1:0]              commit_handle,
  output logic                                commit_linked,

  output logic                                drop_valid,
  output logic [PTR_BITS-1:0]                 drop_ptr,
  output logic                                arrival_event,
  output logic                                drop_event,

  input  logic [PORT_GROUP_BITS-1:0]          query_group,
  output logic                                query_busy
);

  // Input queue
  logic [1:0]                       entry_valid;
  logic [PTR_BITS-1:0]              entry_ptr [2];
  logic [LEN_BITS-1:0]              entry_len [2];
  logic [PORT_GROUP_BITS-1:0]       entry_group [2];
  logic [1:0]                       entry_in_range;
  logic [1:0]                       entry_word_valid;
  logic [HANDLE_BITS-1:0]           entry_tail [2];
  logic [FANOUT_BITS-1:0]           entry_fanout [2];
  logic [1:0]                       entry_enable;
  logic                             read_pointer;
  logic                             write_pointer;
  logic                             landing_valid;
  logic                             landing_entry;

  // Allocate stage
  logic                             allocate_valid;
  logic                             allocate_drop;
  logic [PTR_BITS-1:0]              allocate_ptr;
  logic [LEN_BITS-1:0]              allocate_len;
  logic [PORT_GROUP_BITS-1:0]       allocate_group;
  logic [FANOUT_BITS-1:0]           allocate_fanout;
  logic [HANDLE_BITS-1:0]           allocate_tail;
  logic                             allocate_active;
  logic                             allocate_has_handle;
  logic [HANDLE_BITS-1:0]           allocate_handle;
  logic                             allocate_avoid;
  logic [BANK_BITS-1:0]             allocate_avoid_bank;

  // Enqueue queue, the head entry sends the record
  logic [1:0]                       enqueue_valid;
  logic [PTR_BITS-1:0]              enqueue_ptr [2];
  logic [LEN_BITS-1:0]              enqueue_len [2];
  logic [PORT_GROUP_BITS-1:0]       enqueue_group [2];
  logic [FANOUT_BITS-1:0]           enqueue_fanout [2];
  logic [HANDLE_BITS-1:0]           enqueue_tail [2];
  logic [1:0]                       enqueue_active;
  logic [HANDLE_BITS-1:0]           enqueue_handle [2];
  logic                             enqueue_head;
  logic                             enqueue_tail_slot;

  // Last cycle's enqueue, for forwarding
  logic                             previous_valid;
  logic [PORT_GROUP_BITS-1:0]       previous_group;
  logic [HANDLE_BITS-1:0]           previous_handle;

  logic                             accept;
  logic                             new_in_range;
  logic                             pop;
  logic                             enqueue_fire;
  logic                             enqueue_room;
  logic                             allocate_free;
  logic                             advance;

  // Head entry of the enqueue queue
  logic [PORT_GROUP_BITS-1:0]       commit_stage_group;
  logic [HANDLE_BITS-1:0]           commit_stage_handle;

  assign commit_stage_group = enqueue_group[enqueue_head];
  assign commit_stage_handle = enqueue_handle[enqueue_head];

  // Acceptance and tail read
  if (GROUPS < (1 << PORT_GROUP_BITS)) begin : g_range_check
    assign new_in_range = pb_ntf_group < PORT_GROUP_BITS'(GROUPS);
  end else begin : g_full_range
    assign new_in_range = 1'b1;
  end

  assign pb_ntf_ready = ~(entry_valid[0] & entry_valid[1]) & ~config_slot & ~arrival_hold;
  assign accept = pb_ntf_valid & pb_ntf_ready;
  assign tail_read_enable = accept & new_in_range;
  assign tail_read_group = pb_ntf_group;

  // Session word of each input entry, with later tail writes forwarded
  logic [HANDLE_BITS-1:0] current_tail [2];
  logic [FANOUT_BITS-1:0] current_fanout [2];
  logic [1:0]             current_enable;
  logic [1:0]             landing_here;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      landing_here[e] = landing_valid & (landing_entry == 1'(e));
      if (landing_here[e]) begin
        current_fanout[e] = tail_read_fanout;
        current_enable[e] = tail_read_group_enable;
        if (previous_valid & (previous_group == entry_group[e])) begin
          current_tail[e] = previous_handle;
        end else begin
          current_tail[e] = tail_read_handle;
        end
      end else begin
        current_fanout[e] = entry_fanout[e];
        current_enable[e] = entry_enable[e];
        current_tail[e] = entry_tail[e];
      end
      if (enqueue_fire & (commit_stage_group == entry_group[e])) begin
        current_tail[e] = commit_stage_handle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_word_valid <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= accept;
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      for (int e = 0; e < 2; e++) begin
        if (accept & (write_pointer == 1'(e))) begin
          entry_valid[e] <= 1'b1;
          entry_word_valid[e] <= 1'b0;
        end else if (pop & (read_pointer == 1'(e))) begin
          entry_valid[e] <= 1'b0;
        end else if (landing_here[e]) begin
          entry_word_valid[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      landing_entry <= write_pointer;
    end
    for (int e = 0; e < 2; e++) begin
      if (accept & (write_pointer == 1'(e))) begin
        entry_ptr[e] <= pb_ntf_ptr;
        entry_len[e] <= pb_ntf_len;
        entry_group[e] <= pb_ntf_group;
        entry_in_range[e] <= new_in_range;
      end else begin
        entry_tail[e] <= current_tail[e];
        entry_fanout[e] <= current_fanout[e];
        entry_enable[e] <= current_enable[e];
      end
    end
  end

  assign lookup_group = entry_group[read_pointer];

  // The active bit as the picker sees it this cycle is the bit sampled last
  // cycle with last cycle's enqueue and pick applied, the pick winning.
  logic       allocate_active_now;
  logic [1:0] enqueue_active_now;

  assign allocate_active_now = (allocate_active | (previous_valid & (previous_group == allocate_group)))
                             & ~(pick_previous_valid & (pick_previous_group == allocate_group));

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      enqueue_active_now[e] = (enqueue_active[e] | (previous_valid & (previous_group == enqueue_group[e])))
                            & ~(pick_previous_valid & (pick_previous_group == enqueue_group[e]));
    end
  end

  // Bank choice. We take the first free bank from a rotating start, keep away
  // from banks that the transmit is loading, and avoid the bank of the packet
  // this one follows in its session while another bank is free. The avoided
  // bank is settled when the packet enters the stage.
  logic [BANK_BITS-1:0]   bank_start;
  logic [BANKS-1:0]       bank_allowed;
  logic [BANKS-1:0]       bank_quiet;
  logic [BANKS-1:0]       bank_candidates;
  logic                   chosen_found;
  logic [BANK_BITS-1:0]   chosen_bank;
  logic                   take_now;
  logic [HANDLE_BITS-1:0] taken_handle;

  always_comb begin
    bank_allowed = handle_available;
    if (allocate_avoid) begin
      bank_allowed[allocate_avoid_bank] = 1'b0;
    end
    bank_quiet = bank_allowed & ~record_busy;
    bank_candidates = bank_quiet != '0 ? bank_quiet : bank_allowed;
  end

  always_comb begin
    logic [BANK_BITS-1:0] bank;
    chosen_found = 1'b0;
    chosen_bank = allocate_avoid_bank;
    for (int k = BANKS - 1; k >= 0; k--) begin
      bank = bank_start + BANK_BITS'(k);
      if (bank_candidates[bank]) begin
        chosen_found = 1'b1;
        chosen_bank = bank;
      end
    end
  end

  assign take_now = allocate_valid & ~allocate_drop & ~allocate_has_handle & |handle_available;
  assign taken_handle = handle_next[chosen_bank];

  always_comb begin
    handle_take = '0;
    handle_take[chosen_bank] = take_now;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_start <= '0;
    end else if (take_now) begin
      bank_start <= chosen_bank + BANK_BITS'(1);
    end
  end

  // Stage movement. Only the enqueue head and the tables see the record
  // ready, so the stages behind it move on registered room.
  assign record_valid = enqueue_valid[enqueue_head] & ~config_slot;
  assign enqueue_fire = record_valid & record_ready;
  assign enqueue_room = ~(enqueue_valid[0] & enqueue_valid[1]);
  assign advance = allocate_valid & ~allocate_drop & (allocate_has_handle | take_now) & enqueue_room;
  assign allocate_free = ~allocate_valid | allocate_drop | advance;

  // The configuration slot borrows the active-bit lookup.
  assign pop = entry_valid[read_pointer] & allocate_free & ~config_slot;

  // Allocate stage
  logic                   head_drop;
  logic [HANDLE_BITS-1:0] allocate_tail_next;
  logic [HANDLE_BITS-1:0] allocate_handle_now;
  logic                   ahead_in_allocate;
  logic [1:0]             ahead_in_enqueue;
  logic                   ahead_any;
  logic [BANK_BITS-1:0]   ahead_bank;

  assign head_drop = ~entry_in_range[read_pointer] | ~current_enable[read_pointer]
                   | (current_fanout[read_pointer] == '0);
  assign allocate_tail_next = (enqueue_fire & (commit_stage_group == allocate_group)) ? commit_stage_handle : allocate_tail;
  assign allocate_handle_now = allocate_has_handle ? allocate_handle : taken_handle;

  // Packets of the same session ahead of the entering one, newest first
  assign ahead_in_allocate = allocate_valid & ~allocate_drop & (allocate_group == lookup_group);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      ahead_in_enqueue[e] = enqueue_valid[e] & (enqueue_group[e] == lookup_group);
    end
  end

  always_comb begin
    ahead_any = 1'b1;
    if (ahead_in_allocate) begin
      ahead_bank = allocate_handle_now[BANK_BITS-1:0];
    end else if (ahead_in_enqueue[~enqueue_head]) begin
      ahead_bank = enqueue_handle[~enqueue_head][BANK_BITS-1:0];
    end else if (ahead_in_enqueue[enqueue_head]) begin
      ahead_bank = enqueue_handle[enqueue_head][BANK_BITS-1:0];
    end else begin
      ahead_any = lookup_active;
      ahead_bank = current_tail[read_pointer][BANK_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocate_valid <= 1'b0;
    end else begin
      allocate_valid <= pop | (allocate_valid & ~allocate_free);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      allocate_drop <= head_drop;
      allocate_ptr <= entry_ptr[read_pointer];
      allocate_len <= entry_len[read_pointer];
      allocate_group <= entry_group[read_pointer];
      allocate_fanout <= current_fanout[read_pointer];
      allocate_tail <= current_tail[read_pointer];
      allocate_active <= lookup_active;
      allocate_has_handle <= 1'b0;
      allocate_avoid <= ahead_any;
      allocate_avoid_bank <= ahead_bank;
    end else begin
      allocate_tail <= allocate_tail_next;
      allocate_active <= allocate_active_now;
      if (take_now) begin
        allocate_has_handle <= 1'b1;
        allocate_handle <= taken_handle;
      end
    end
  end

  assign drop_valid = allocate_valid & allocate_drop;
  assign drop_ptr = allocate_ptr;
  assign drop_event = drop_valid;

  // Enqueue queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enqueue_valid <= '0;
      enqueue_head <= 1'b0;
      enqueue_tail_slot <= 1'b0;
    end else begin
      if (enqueue_fire) begin
        enqueue_head <= ~enqueue_head;
      end
      if (advance) begin
        enqueue_tail_slot <= ~enqueue_tail_slot;
      end
      for (int e = 0; e < 2; e++) begin
        if (advance & (enqueue_tail_slot == 1'(e))) begin
          enqueue_valid[e] <= 1'b1;
        end else if (enqueue_fire & (enqueue_head == 1'(e))) begin
          enqueue_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (advance & (enqueue_tail_slot == 1'(e))) begin
        enqueue_ptr[e] <= allocate_ptr;
        enqueue_len[e] <= allocate_len;
        enqueue_group[e] <= allocate_group;
        enqueue_fanout[e] <= allocate_fanout;
        enqueue_tail[e] <= allocate_tail_next;
        enqueue_active[e] <= allocate_active_now;
        enqueue_handle[e] <= allocate_handle_now;
      end else begin
        enqueue_active[e] <= enqueue_active_now[e];
        if (enqueue_fire & (enqueue_head != 1'(e)) & (commit_stage_group == enqueue_group[e])) begin
          enqueue_tail[e] <= commit_stage_handle;
        end
      end
    end
  end

  // Record command and commit
  assign record_handle = commit_stage_handle;
  assign record_ptr = enqueue_ptr[enqueue_head];
  assign record_len = enqueue_len[enqueue_head];
  assign record_fanout = enqueue_fanout[enqueue_head];
  assign record_link = enqueue_active_now[enqueue_head];
  assign record_tail = enqueue_active_now[enqueue_head] ? enqueue_tail[enqueue_head] : '0;

  assign commit_valid = enqueue_fire;
  assign commit_group = commit_stage_group;
  assign commit_handle = commit_stage_handle;
  assign commit_linked = enqueue_active_now[enqueue_head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
      arrival_event <= 1'b0;
    end else begin
      previous_valid <= enqueue_fire;
      arrival_event <= enqueue_fire;
    end
  end

  always_ff @(posedge clk) begin
    previous_group <= commit_stage_group;
    previous_handle <= commit_stage_handle;
  end

  // Busy check for row commits
  always_comb begin
    query_busy = allocate_valid & (allocate_group == query_group);
    for (int e = 0; e < 2; e++) begin
      query_busy = query_busy | (entry_valid[e] & (entry_group[e] == query_group));
      query_busy = query_busy | (enqueue_valid[e] & (enqueue_group[e] == query_group));
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!take_now || (chosen_found || (allocate_avoid && handle_available[allocate_avoid_bank])))
        else $error("arrival: handle taken from an empty bank");
      assert (!take_now || taken_handle[BANK_BITS-1:0] == chosen_bank)
        else $error("arrival: handle from the wrong bank");
      assert (!pop || entry_word_valid[read_pointer] || landing_here[read_pointer])
        else $error("arrival: entry left the input queue without its session word");
      assert (!(accept && entry_valid[write_pointer]))
        else $error("arrival: input queue overrun");
      assert (!(advance && enqueue_valid[enqueue_tail_slot]))
        else $error("arrival: enqueue queue overrun");
      assert (!(enqueue_valid[~enqueue_head] && !enqueue_valid[enqueue_head]))
        else $error("arrival: enqueue queue out of order");
    end
  end

endmodule
