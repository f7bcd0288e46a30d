// Release queue between the packet pipelines and the pb_rel port.
// Drops and last-copy frees are registered at the input, then written into a
// 32-entry flip-flop queue, two a cycle, and leave through an output register
// one a cycle. release_hold rises as soon as the free entries fall to
// RELEASE_RESERVE, the number of pushes that can still arrive once the
// producers stop accepting work, so the queue never overflows.
module mre_release
  import hessle_mre_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  input  logic                drop_valid,
  input  logic [PTR_BITS-1:0] drop_ptr,
  input  logic                free_valid,
  input  logic [PTR_BITS-1:0] free_ptr,

  output logic                pb_rel_valid,
  input  logic                pb_rel_ready,
  output logic [PTR_BITS-1:0] pb_rel_ptr,

  output logic                release_hold,
  output logic                release_event
);

  localparam int RELEASE_DEPTH = 32;
  localparam int INDEX_BITS = $clog2(RELEASE_DEPTH);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  // The input register holds up to two pushes that the count does not see
  // yet, and two pushes a cycle can take the free entries one below the
  // threshold in the cycle the hold is decided, hence the extra three.
  localparam int RELEASE_RESERVE = TRANSMIT_RELEASE_STAGES + ARRIVAL_RELEASE_STAGES + 3;

  // Input register
  logic                drop_valid_q;
  logic [PTR_BITS-1:0] drop_ptr_q;
  logic                free_valid_q;
  logic [PTR_BITS-1:0] free_ptr_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_valid_q <= 1'b0;
      free_valid_q <= 1'b0;
    end else begin
      drop_valid_q <= drop_valid;
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_valid) begin
      drop_ptr_q <= drop_ptr;
    end
    if (free_valid) begin
      free_ptr_q <= free_ptr;
    end
  end

  // Push selection
  // Two pushes go to adjacent entries, one even and one odd, so each entry
  // takes its data from one of two shared buses.
  logic                push_first;
  logic                push_second;
  logic [PTR_BITS-1:0] first_ptr;
  logic [PTR_BITS-1:0] even_ptr;
  logic [PTR_BITS-1:0] odd_ptr;

  assign push_first = drop_valid_q | free_valid_q;
  assign push_second = drop_valid_q & free_valid_q;
  assign first_ptr = drop_valid_q ? drop_ptr_q : free_ptr_q;

  // Queue pointers and count
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] write_index_next;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [1:0]            push_count;
  logic                  pop;

  assign push_count = {1'b0, drop_valid_q} + {1'b0, free_valid_q};
  assign write_index_next = write_index + INDEX_BITS'(1);
  assign pop = (count != '0) & (!pb_rel_valid | pb_rel_ready);
  assign count_next = count + COUNT_BITS'(push_count) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      release_hold <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_BITS'(push_count);
      if (pop) begin
        read_index <= read_index + INDEX_BITS'(1);
      end
      count <= count_next;
      release_hold <= count_next >= COUNT_BITS'(RELEASE_DEPTH - RELEASE_RESERVE);
    end
  end

  // Queue entries
  logic [PTR_BITS-1:0] entry [RELEASE_DEPTH];

  assign even_ptr = write_index[0] ? free_ptr_q : first_ptr;
  assign odd_ptr = write_index[0] ? first_ptr : free_ptr_q;

  for (genvar e = 0; e < RELEASE_DEPTH; e++) begin : g_entry
    logic write_entry;

    assign write_entry = (push_first & (write_index == INDEX_BITS'(e)))
                       | (push_second & (write_index_next == INDEX_BITS'(e)));

    always_ff @(posedge clk) begin
      if (write_entry) begin
        entry[e] <= (e % 2 == 0) ? even_ptr : odd_ptr;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pb_rel_valid <= 1'b0;
      release_event <= 1'b0;
    end else begin
      if (!pb_rel_valid | pb_rel_ready) begin
        pb_rel_valid <= count != '0;
      end
      release_event <= pb_rel_valid & pb_rel_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pb_rel_ptr <= entry[read_index];
    end
  end

  // Checks
  always @(posedge clk) begin
    if (reset_n) begin
      assert (COUNT_BITS'(push_count) + count - COUNT_BITS'(pop) <= COUNT_BITS'(RELEASE_DEPTH))
      else $error("mre_release: release queue overflow, a pointer is lost");
    end
  end

endmodule
