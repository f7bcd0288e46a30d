// Visit: just-in-time pick, session head read and fan-out row fetch
//
// A pick is allowed only while at most three copies lie ahead of it, which
// the interface picker's rows, the queue, a landing batch and the two visits
// in flight here tell. The new visit's row then lands as the last of those
// copies issues, so a group is picked and taken four cycles before its first
// copy command, among the groups active at that time. A visit in flight whose
// row has two or three interfaces counts as one copy, which lets a take come
// up to four cycles earlier. The cycle after a pick
// we read the session head word, whose first handle and tail copy become the
// batch. This read must be in exactly that cycle, because arrivals from then
// on see the group inactive and start a new batch. The fan-out row is read in
// the same cycle if the interface picker will have room for it, else in the
// head stage, else the batch waits in a four-entry queue. Rows always reach
// the interface picker in pick order.
module mre_visit
  import hessle_mre_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       config_inhibit,
  input  logic                       config_slot,

  input  logic                       pick_valid,
  input  logic [PORT_GROUP_BITS-1:0] pick_group,
  input  logic                       pick_long,
  output logic                       pick_enable,
  output logic                       pick_stage_valid,
  output logic [PORT_GROUP_BITS-1:0] pick_stage_group,

  output logic                       head_read_enable,
  output logic [PORT_GROUP_BITS-1:0] head_read_group,
  input  logic [HANDLE_BITS-1:0]     head_read_first,
  input  logic [HANDLE_BITS-1:0]     head_read_last,
  input  logic [WEIGHT_BITS-1:0]     head_read_weight,
  input  logic [FANOUT_BITS-1:0]     head_read_fanout,

  output logic                       bitmap_read_enable,
  output logic [PORT_GROUP_BITS-1:0] bitmap_read_group,
  input  logic                       row_room,
  input  logic [3:0]                 row_backlog,

  output logic                       landing_valid,
  output logic [PORT_GROUP_BITS-1:0] landing_group,
  output logic [HANDLE_BITS-1:0]     landing_first,
  output logic [HANDLE_BITS-1:0]     landing_last,
  output logic [FANOUT_BITS-1:0]     landing_fanout,

  output logic                       feedback_valid,
  output logic [PORT_GROUP_BITS-1:0] feedback_group,
  output logic [WEIGHT_BITS-1:0]     feedback_weight,

  input  logic [PORT_GROUP_BITS-1:0] query_group,
  output logic                       query_busy
);

  // Head read stage
  logic                       pick_stage_long;
  logic                       head_stage_valid;
  logic                       head_stage_long;
  logic [PORT_GROUP_BITS-1:0] head_stage_group;
  logic                       head_stage_row_read;

  // Batch queue
  localparam int QUEUE_DEPTH = 4;

  logic [2:0]                 queue_count;
  logic [1:0]                 queue_read;
  logic [1:0]                 queue_write;
  logic [PORT_GROUP_BITS-1:0] queue_group [QUEUE_DEPTH];
  logic [HANDLE_BITS-1:0]     queue_first [QUEUE_DEPTH];
  logic [HANDLE_BITS-1:0]     queue_last [QUEUE_DEPTH];
  logic [FANOUT_BITS-1:0]     queue_fanout [QUEUE_DEPTH];
  logic [2:0]                 queue_few [QUEUE_DEPTH];

  // Row read from the queue or late from the head stage, landing
  logic                       queue_landing_valid;
  logic [PORT_GROUP_BITS-1:0] queue_landing_group;
  logic [HANDLE_BITS-1:0]     queue_landing_first;
  logic [HANDLE_BITS-1:0]     queue_landing_last;
  logic [FANOUT_BITS-1:0]     queue_landing_fanout;
  logic [2:0]                 queue_landing_few;

  logic [2:0] head_read_few;
  logic queue_has;
  logic queue_push;
  logic head_late;
  logic row_read;
  logic row_read_queued;
  logic row_read_late;
  logic row_read_direct;

  // Pick stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_stage_valid <= 1'b0;
    end else begin
      pick_stage_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_stage_group <= pick_group;
    pick_stage_long <= pick_long;
  end

  // Copies ahead of a pick. A visit in the pick or head stage counts as four
  // copies if its group's row holds more than three interfaces, else as one.
  // Queued and landing batches count their rows' copies up to four.
  logic [5:0] queue_backlog;
  logic [5:0] copies_ahead;
  logic [2:0] pick_stage_copies;
  logic [2:0] head_stage_copies;
  logic [2:0] landing_copies;

  always_comb begin
    queue_backlog = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (2'(2'(e) - queue_read) < queue_count[1:0] || queue_count[2]) begin
        queue_backlog = queue_backlog + 6'(queue_few[e]);
      end
    end
  end

  assign pick_stage_copies = pick_stage_valid ? (pick_stage_long ? 3'd4 : 3'd1) : 3'd0;
  assign head_stage_copies = head_stage_valid ? (head_stage_long ? 3'd4 : 3'd1) : 3'd0;
  assign landing_copies = queue_landing_valid ? queue_landing_few : 3'd0;
  assign copies_ahead = 6'(row_backlog) + queue_backlog + 6'(pick_stage_copies) + 6'(head_stage_copies)
                      + 6'(landing_copies);
  assign pick_enable = ~config_inhibit & (copies_ahead <= 6'd3);

  assign head_read_enable = pick_stage_valid;
  assign head_read_group = pick_stage_group;

  // Row reads in visit order: queued batches, then a head-stage batch that
  // missed its read, then the pick stage
  assign queue_has = queue_count != 3'd0;
  assign head_late = head_stage_valid & ~head_stage_row_read;
  assign row_read = (queue_has | head_late | pick_stage_valid) & row_room & ~config_slot;
  assign row_read_queued = row_read & queue_has;
  assign row_read_late = row_read & ~queue_has & head_late;
  assign row_read_direct = row_read & ~queue_has & ~head_late;
  assign queue_push = head_late & ~row_read_late;

  assign bitmap_read_enable = row_read;
  always_comb begin
    if (queue_has) begin
      bitmap_read_group = queue_group[queue_read];
    end else if (head_late) begin
      bitmap_read_group = head_stage_group;
    end else begin
      bitmap_read_group = pick_stage_group;
    end
  end

  // Head stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_stage_valid <= 1'b0;
      head_stage_row_read <= 1'b0;
    end else begin
      head_stage_valid <= pick_stage_valid;
      head_stage_row_read <= row_read_direct;
    end
  end

  always_ff @(posedge clk) begin
    head_stage_group <= pick_stage_group;
    head_stage_long <= pick_stage_long;
  end

  // Batch queue
  assign head_read_few = (head_read_fanout > FANOUT_BITS'(4)) ? 3'd4 : head_read_fanout[2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 3'd0;
      queue_read <= 2'd0;
      queue_write <= 2'd0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(row_read_queued);
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (row_read_queued) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_group[queue_write] <= head_stage_group;
      queue_first[queue_write] <= head_read_first;
      queue_last[queue_write] <= head_read_last;
      queue_fanout[queue_write] <= head_read_fanout;
      queue_few[queue_write] <= head_read_few;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_landing_valid <= 1'b0;
    end else begin
      queue_landing_valid <= row_read_queued | row_read_late;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_has) begin
      queue_landing_group <= queue_group[queue_read];
      queue_landing_first <= queue_first[queue_read];
      queue_landing_last <= queue_last[queue_read];
      queue_landing_fanout <= queue_fanout[queue_read];
      queue_landing_few <= queue_few[queue_read];
    end else begin
      queue_landing_group <= head_stage_group;
      queue_landing_first <= head_read_first;
      queue_landing_last <= head_read_last;
      queue_landing_fanout <= head_read_fanout;
      queue_landing_few <= head_read_few;
    end
  end

  // Row landing
  assign landing_valid = queue_landing_valid | (head_stage_valid & head_stage_row_read);
  assign landing_group = queue_landing_valid ? queue_landing_group : head_stage_group;
  assign landing_first = queue_landing_valid ? queue_landing_first : head_read_first;
  assign landing_last = queue_landing_valid ? queue_landing_last : head_read_last;
  assign landing_fanout = queue_landing_valid ? queue_landing_fanout : head_read_fanout;

  // Weight back to the picker
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feedback_valid <= 1'b0;
    end else begin
      feedback_valid <= head_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    feedback_group <= head_stage_group;
    feedback_weight <= head_read_weight;
  end

  // Busy check for row commits
  always_comb begin
    query_busy = (pick_stage_valid & (pick_stage_group == query_group))
               | (head_stage_valid & (head_stage_group == query_group))
               | (queue_landing_valid & (queue_landing_group == query_group));
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      query_busy = query_busy | ((queue_count > 3'(e)) & (queue_group[2'(queue_read + 2'(e))] == query_group));
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(queue_push && queue_count == 3'(QUEUE_DEPTH) && !row_read_queued))
        else $error("visit: batch queue overrun");
      assert (!(queue_landing_valid && head_stage_valid && head_stage_row_read))
        else $error("visit: two rows landing in one cycle");
      assert (!(pick_valid && config_inhibit))
        else $error("visit: pick during a configuration access");
    end
  end

endmodule
