// Batch descriptor banks and the descriptor allocator
//
// Descriptor d lives in bank d[1:0] at address d[9:2]; its word holds the next
// descriptor and the first and last handle of the batch behind d. The transmit
// read owns its bank in the cycle it is issued, so link writes from the copy wait
// in a small queue per bank and are forwarded to transmit reads until they reach
// the macro, or are dropped when the transmit frees their descriptor. A read that
// the transmit marks as not needing the macro leaves the bank to the queue and
// the pool and takes only the forward. Each bank keeps its free descriptors in
// its own pool (recycle FIFO, never-used counter, free list threaded through the
// next fields), so a bank that the transmit keeps busy holds up only its own
// list traffic.
module mre_descriptor_store
  import hessle_mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   read_valid,
  input  logic                   read_memory,
  input  logic [DESC_BITS-1:0]   read_descriptor,
  output logic [DESC_BITS-1:0]   read_next,
  output logic [HANDLE_BITS-1:0] read_first,
  output logic [HANDLE_BITS-1:0] read_last,
  output logic                   read_single,

  input  logic                   link_valid,
  input  logic [DESC_BITS-1:0]   link_descriptor,
  input  logic [DESC_BITS-1:0]   link_next,
  input  logic [HANDLE_BITS-1:0] link_first,
  input  logic [HANDLE_BITS-1:0] link_last,
  output logic                   link_room,

  input  logic                   free_valid,
  input  logic [DESC_BITS-1:0]   free_descriptor,
  output logic                   free_room,

  output logic [BANKS-1:0]       allocate_ready,
  output logic [BANKS-1:0]       allocate_spare,
  input  logic                   allocate_valid,
  input  logic [BANK_BITS-1:0]   allocate_avoid_bank,
  output logic [DESC_BITS-1:0]   allocate_descriptor
);

  localparam int ADDRESS_BITS = DESC_BITS - BANK_BITS;
  localparam int WORD_BITS = DESC_BITS + 2 * HANDLE_BITS + 1;
  localparam int LINK_DEPTH = 10;
  localparam int LINK_COUNT_BITS = $clog2(LINK_DEPTH + 1);
  localparam int LINK_SLOT_BITS = $clog2(LINK_DEPTH);
  localparam int RECYCLE_DEPTH = 16;
  localparam int HIGH_LEVEL = RECYCLE_DEPTH - 4;
  localparam int OVERFLOW_DEPTH = 16;
  // Frees still arriving after free_room falls: the transmits between the
  // request register and the interface stage, plus one for the registered flag
  // and one for the free register.
  localparam int OVERFLOW_RESERVE = 5;
  // Descriptors 0 to 255 start as interface sentinels and fill addresses 0 to 63.
  localparam int FIRST_UNUSED = INTERFACES / BANKS;

  logic [WORD_BITS-1:0]    link_word;
  logic [BANKS-1:0]        link_enqueue;
  logic [BANKS-1:0]        queue_room;
  logic [BANKS-1:0]        forward_hit;
  logic [WORD_BITS-1:0]    forward_word [BANKS];
  logic [31:0]             memory_read_data [BANKS];
  logic [BANKS-1:0]        allocate_take;
  logic [BANKS-1:0]        pool_plenty;
  logic [BANKS-1:0]        pool_pressure;
  logic [DESC_BITS-1:0]    pool_next [BANKS];

  logic [BANK_BITS-1:0]    read_bank;
  logic [BANK_BITS-1:0]    read_bank_q;
  logic [WORD_BITS-1:0]    read_word;

  logic                    free_valid_q;
  logic [DESC_BITS-1:0]    free_descriptor_q;

  logic [BANK_BITS-1:0]    rotate_pointer;
  logic [BANK_BITS-1:0]    choice [BANKS];
  logic [BANK_BITS-1:0]    chosen_bank;

  // A batch of one packet is marked in the word, so the transmit needs no
  // compare of the first and last handle behind the descriptor read.
  assign link_word = {link_first == link_last, link_last, link_first, link_next};
  assign read_bank = read_descriptor[BANK_BITS-1:0];

  // bank choice for the copy
  // We keep away from the bank of the tail being linked and otherwise take the
  // banks in turn, so the links and reads of later batches spread. A bank whose
  // recycle FIFO is filling goes first, because the frees it gets would
  // otherwise become list pushes on a bank the transmit may be keeping busy.
  // The tail's bank comes late from the tail read, so the choice is made for
  // each bank it could be and the tail's bank only selects among the four.
  always_comb begin
    logic [BANKS-1:0]     allocate_allowed;
    logic [BANKS-1:0]     allocate_full;
    logic [BANKS-1:0]     allocate_candidates;
    logic [BANK_BITS-1:0] probe_bank;
    for (int avoid = 0; avoid < BANKS; avoid++) begin
      allocate_allowed = allocate_ready;
      allocate_allowed[avoid] = 1'b0;
      if (allocate_allowed == '0) begin
        allocate_allowed = allocate_ready;
      end
      allocate_full = allocate_allowed & pool_plenty;
      allocate_candidates = allocate_full != '0 ? allocate_full : allocate_allowed;
      choice[avoid] = rotate_pointer;
      for (int step = BANKS - 1; step >= 0; step--) begin
        probe_bank = rotate_pointer + BANK_BITS'(step);
        if (allocate_candidates[probe_bank]) begin
          choice[avoid] = probe_bank;
        end
      end
    end
  end

  assign chosen_bank = choice[allocate_avoid_bank];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotate_pointer <= '0;
    end else if (allocate_valid) begin
      rotate_pointer <= chosen_bank + 1'b1;
    end
  end

  assign allocate_descriptor = pool_next[chosen_bank];

  for (genvar b = 0; b < BANKS; b++) begin : g_take
    assign allocate_take[b] = allocate_valid && chosen_bank == BANK_BITS'(b);
    assign link_enqueue[b] = link_valid && link_descriptor[BANK_BITS-1:0] == BANK_BITS'(b);
  end

  assign link_room = &queue_room;
  assign free_room = !(|pool_pressure);

  // The free comes late from the transmit's successor test, so it enters the
  // pools through a register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_descriptor_q <= free_descriptor;
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ADDRESS_BITS-1:0] queue_address [LINK_DEPTH];
    logic [WORD_BITS-1:0]    queue_word [LINK_DEPTH];
    logic [LINK_DEPTH-1:0]   queue_live;
    logic [LINK_DEPTH-1:0]   queue_match;
    logic [ADDRESS_BITS-1:0] read_address_q;
    logic [LINK_COUNT_BITS-1:0] queue_count;
    logic [LINK_SLOT_BITS-1:0]  queue_slot;
    logic                    queue_pop;
    logic                    queue_waiting;
    logic                    queue_head_live;
    logic                    queue_discard;
    logic                    bank_free;
    logic [ADDRESS_BITS-1:0] queue_head_address;
    logic [WORD_BITS-1:0]    queue_head_word;

    logic                    read_here;
    logic                    transmit_here;
    logic                    queue_request;
    logic                    queue_issue;
    logic                    spill_request;
    logic [ADDRESS_BITS-1:0] spill_address;
    logic [ADDRESS_BITS-1:0] spill_link;
    logic                    spill_issue;
    logic                    refill_request;
    logic [ADDRESS_BITS-1:0] refill_address;
    logic                    refill_issue;
    logic                    memory_enable;
    logic                    memory_write;
    logic [ADDRESS_BITS-1:0] memory_address;
    logic [31:0]             memory_write_data;

    mre_handle_pool #(
      .BANK             (b),
      .RECYCLE_DEPTH    (RECYCLE_DEPTH),
      .OVERFLOW_DEPTH   (OVERFLOW_DEPTH),
      .OVERFLOW_RESERVE (OVERFLOW_RESERVE),
      .HIGH_LEVEL       (HIGH_LEVEL),
      .FIRST_FRESH      (FIRST_UNUSED)
    ) u_pool (
      .clk             (clk),
      .reset_n         (reset_n),
      .available       (allocate_ready[b]),
      .next_handle     (pool_next[b]),
      .take            (allocate_take[b]),
      .spare           (allocate_spare[b]),
      .plenty          (pool_plenty[b]),
      .release_valid   (free_valid_q && free_descriptor_q[BANK_BITS-1:0] == BANK_BITS'(b)),
      .release_address (free_descriptor_q[DESC_BITS-1:BANK_BITS]),
      .pressure        (pool_pressure[b]),
      .spill_request   (spill_request),
      .spill_address   (spill_address),
      .spill_link      (spill_link),
      .spill_issue     (spill_issue),
      .refill_request  (refill_request),
      .refill_address  (refill_address),
      .refill_issue    (refill_issue),
      .refill_link     (memory_read_data[b][BANK_BITS +: ADDRESS_BITS])
    );

    // Only the transmit read is late in the cycle, so it is kept to the last
    // mux level in front of the macro pins. The grants it decides are only
    // registered (queue_pop here, spill and refill in the pool), and the queue
    // and pool state moves one cycle later.
    assign read_here = read_valid && read_bank == BANK_BITS'(b);
    assign transmit_here = read_here && read_memory;
    assign queue_waiting = queue_count != LINK_COUNT_BITS'(queue_pop);
    assign queue_head_live = queue_pop ? queue_live[1] : queue_live[0];
    assign queue_request = queue_waiting && queue_head_live;
    assign queue_discard = queue_waiting && !queue_head_live;
    assign queue_head_address = queue_pop ? queue_address[1] : queue_address[0];
    assign queue_head_word = queue_pop ? queue_word[1] : queue_word[0];
    assign queue_issue = queue_request && !transmit_here;
    assign bank_free = free_valid_q && free_descriptor_q[BANK_BITS-1:0] == BANK_BITS'(b);
    assign spill_issue = spill_request && !queue_request && !transmit_here;
    assign refill_issue = refill_request && !spill_request && !queue_request && !transmit_here;
    assign queue_room[b] = queue_count <= LINK_COUNT_BITS'(LINK_DEPTH - 2);

    always_comb begin
      memory_enable = transmit_here || queue_request || spill_request || refill_request;
      memory_write = !transmit_here && (queue_request || spill_request);
      if (transmit_here) begin
        memory_address = read_descriptor[DESC_BITS-1:BANK_BITS];
      end else if (queue_request) begin
        memory_address = queue_head_address;
      end else if (spill_request) begin
        memory_address = spill_address;
      end else begin
        memory_address = refill_address;
      end
      memory_write_data = '0;
      if (queue_request) begin
        memory_write_data[WORD_BITS-1:0] = queue_head_word;
      end else begin
        memory_write_data[DESC_BITS-1:0] = {spill_link, BANK_BITS'(b)};
      end
    end

    mre_sram_1rw #(
      .DEPTH (256),
      .WIDTH (32)
    ) u_descriptor_ram (
      .clk        (clk),
      .enable     (memory_enable),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (memory_write_data),
      .read_data  (memory_read_data[b])
    );

    // link queue, oldest entry at slot 0
    // An entry written to the macro leaves the queue one cycle after its write.
    logic queue_clk;

    assign queue_slot = LINK_SLOT_BITS'(queue_count - LINK_COUNT_BITS'(queue_pop));

    mre_clock_gate u_queue_clock_gate (
      .clk         (clk),
      .enable      (queue_pop || link_enqueue[b] || bank_free),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    // Freeing a queued descriptor makes its entry dead. A dead entry is never
    // forwarded and leaves the queue without a write. The transmit has taken
    // the word on, and the successor map keeps every read off it until a new
    // link. A descriptor is linked once between its allocation and its free,
    // so at most one live entry matches a read.
    always_ff @(posedge queue_clk) begin
      if (queue_pop) begin
        for (int slot = 0; slot < LINK_DEPTH - 1; slot++) begin
          queue_address[slot] <= queue_address[slot + 1];
          queue_word[slot] <= queue_word[slot + 1];
          queue_live[slot] <= queue_live[slot + 1];
        end
      end
      if (bank_free) begin
        for (int slot = 0; slot < LINK_DEPTH; slot++) begin
          if (queue_address[slot] == free_descriptor_q[DESC_BITS-1:BANK_BITS] && slot >= int'(queue_pop)) begin
            queue_live[LINK_SLOT_BITS'(slot - int'(queue_pop))] <= 1'b0;
          end
        end
      end
      if (link_enqueue[b]) begin
        queue_address[queue_slot] <= link_descriptor[DESC_BITS-1:BANK_BITS];
        queue_word[queue_slot] <= link_word;
        queue_live[queue_slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_count <= '0;
        queue_pop <= 1'b0;
      end else begin
        queue_count <= queue_count + LINK_COUNT_BITS'(link_enqueue[b]) - LINK_COUNT_BITS'(queue_pop);
        queue_pop <= queue_issue || queue_discard;
      end
    end

    // Each bank keeps its own copy of the read address, which cuts the fan-out
    // of the compare below.
    always_ff @(posedge clk) begin
      if (read_here) begin
        read_address_q <= read_descriptor[DESC_BITS-1:BANK_BITS];
      end
    end

    // live queued link to the address read in the cycle before
    // A read that owned the bank let nothing leave the queue since, and the link
    // enqueued in the read cycle is in it now. A read without the macro leaves
    // the bank to the queue, but an entry written in that cycle leaves the queue
    // one cycle later, so it is still compared here. The compare then runs from
    // registers alongside the macro access instead of behind the read address.
    always_comb begin
      forward_word[b] = '0;
      for (int slot = 0; slot < LINK_DEPTH; slot++) begin
        queue_match[slot] = LINK_COUNT_BITS'(slot) < queue_count && queue_live[slot]
                            && queue_address[slot] == read_address_q;
        forward_word[b] = forward_word[b] | ({WORD_BITS{queue_match[slot]}} & queue_word[slot]);
      end
      forward_hit[b] = |queue_match;
    end

    always @(posedge clk) begin
      if (reset_n) begin
        assert (!(link_enqueue[b] && !queue_pop && queue_count == LINK_COUNT_BITS'(LINK_DEPTH)))
          else $error("descriptor bank %0d link queue overflow", b);
        assert ((queue_match & (queue_match - 1'b1)) == '0)
          else $error("descriptor bank %0d forwards from two links", b);
        for (int slot = 0; slot < LINK_DEPTH; slot++) begin
          assert (!(link_enqueue[b] && LINK_COUNT_BITS'(slot) < queue_count && queue_live[slot]
                    && queue_address[slot] == link_descriptor[DESC_BITS-1:BANK_BITS]))
            else $error("descriptor bank %0d linked into a descriptor whose link is queued", b);
        end
      end
    end
  end

  // transmit read, forwarded from a link still queued
  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  assign read_word = forward_hit[read_bank_q] ? forward_word[read_bank_q] : memory_read_data[read_bank_q][WORD_BITS-1:0];
  assign read_next = read_word[DESC_BITS-1:0];
  assign read_first = read_word[DESC_BITS +: HANDLE_BITS];
  assign read_last = read_word[DESC_BITS + HANDLE_BITS +: HANDLE_BITS];
  assign read_single = read_word[DESC_BITS + 2 * HANDLE_BITS];

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(allocate_valid && allocate_ready == '0))
        else $error("descriptor allocated with no bank ready");
    end
  end

endmodule
