// Batch descriptor banks and the descriptor allocator
//
// Descriptor d lives in bank d[1:0] at address d[9:2]; its word holds the next
// descriptor and the first and last handle of the batch behind d. The transmit
// read owns its bank in the cycle it is issued, so link writes from the copy wait
// in a small queue per bank and are forwarded to transmit reads until they reach
// the macro. Each bank keeps its free descriptors in its own pool (recycle FIFO,
// never-used counter, free list threaded through the next fields), so a bank
// that the transmit keeps busy holds up only its own list traffic.
module mre_descriptor_store
  import hessle_mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   read_valid,
  input  logic [DESC_BITS-1:0]   read_descriptor,
  output logic [DESC_BITS-1:0]   read_next,
  output logic [HANDLE_BITS-1:0] read_first,
  output logic [HANDLE_BITS-1:0] read_last,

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
  localparam int WORD_BITS = DESC_BITS + 2 * HANDLE_BITS;
  localparam int LINK_DEPTH = 8;
  localparam int LINK_COUNT_BITS = $clog2(LINK_DEPTH + 1);
  localparam int LINK_SLOT_BITS = $clog2(LINK_DEPTH);
  localparam int RECYCLE_DEPTH = 16;
  localparam int HIGH_LEVEL = RECYCLE_DEPTH - 4;
  localparam int OVERFLOW_DEPTH = 16;
  // Frees still arriving after free_room falls: the transmits between the
  // request register and the interface stage, plus one for the registered flag.
  localparam int OVERFLOW_RESERVE = 4;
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

  logic                    read_link_hit;
  logic                    read_forward_hit;
  logic [WORD_BITS-1:0]    read_forward_word;
  logic [BANK_BITS-1:0]    read_bank;
  logic [BANK_BITS-1:0]    read_bank_q;
  logic                    read_forward_hit_q;
  logic [WORD_BITS-1:0]    read_forward_word_q;
  logic [WORD_BITS-1:0]    read_word;

  logic [BANK_BITS-1:0]    rotate_pointer;
  logic [BANK_BITS-1:0]    choice [BANKS];
  logic [BANK_BITS-1:0]    chosen_bank;

  assign link_word = {link_last, link_first, link_next};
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

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ADDRESS_BITS-1:0] queue_address [LINK_DEPTH];
    logic [WORD_BITS-1:0]    queue_word [LINK_DEPTH];
    logic [LINK_COUNT_BITS-1:0] queue_count;
    logic [LINK_SLOT_BITS-1:0]  queue_slot;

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
      .release_valid   (free_valid && free_descriptor[BANK_BITS-1:0] == BANK_BITS'(b)),
      .release_address (free_descriptor[DESC_BITS-1:BANK_BITS]),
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
    // mux level in front of the macro pins.
    assign transmit_here = read_valid && read_bank == BANK_BITS'(b);
    assign queue_request = queue_count != '0;
    assign queue_issue = queue_request && !transmit_here;
    assign spill_issue = spill_request && !queue_request && !transmit_here;
    assign refill_issue = refill_request && !spill_request && !queue_request && !transmit_here;
    assign queue_room[b] = queue_count <= LINK_COUNT_BITS'(LINK_DEPTH - 2);

    always_comb begin
      memory_enable = transmit_here || queue_request || spill_request || refill_request;
      memory_write = !transmit_here && (queue_request || spill_request);
      if (transmit_here) begin
        memory_address = read_descriptor[DESC_BITS-1:BANK_BITS];
      end else if (queue_request) begin
        memory_address = queue_address[0];
      end else if (spill_request) begin
        memory_address = spill_address;
      end else begin
        memory_address = refill_address;
      end
      memory_write_data = '0;
      if (queue_request) begin
        memory_write_data[WORD_BITS-1:0] = queue_word[0];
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
    logic queue_clk;

    assign queue_slot = LINK_SLOT_BITS'(queue_issue ? queue_count - 1'b1 : queue_count);

    mre_clock_gate u_queue_clock_gate (
      .clk         (clk),
      .enable      (queue_issue || link_enqueue[b]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (queue_issue) begin
        for (int slot = 0; slot < LINK_DEPTH - 1; slot++) begin
          queue_address[slot] <= queue_address[slot + 1];
          queue_word[slot] <= queue_word[slot + 1];
        end
      end
      if (link_enqueue[b]) begin
        queue_address[queue_slot] <= link_descriptor[DESC_BITS-1:BANK_BITS];
        queue_word[queue_slot] <= link_word;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_count <= '0;
      end else begin
        queue_count <= queue_count + LINK_COUNT_BITS'(link_enqueue[b]) - LINK_COUNT_BITS'(queue_issue);
      end
    end

    // youngest queued link to the address being read
    always_comb begin
      forward_hit[b] = 1'b0;
      forward_word[b] = queue_word[0];
      for (int slot = 0; slot < LINK_DEPTH; slot++) begin
        if (LINK_COUNT_BITS'(slot) < queue_count && queue_address[slot] == read_descriptor[DESC_BITS-1:BANK_BITS]) begin
          forward_hit[b] = 1'b1;
          forward_word[b] = queue_word[slot];
        end
      end
    end

    always @(posedge clk) begin
      if (reset_n) begin
        assert (!(link_enqueue[b] && !queue_issue && queue_count == LINK_COUNT_BITS'(LINK_DEPTH)))
          else $error("descriptor bank %0d link queue overflow", b);
      end
    end
  end

  // transmit read, forwarded from a link still queued or linked this cycle
  assign read_link_hit = link_valid && link_descriptor == read_descriptor;
  assign read_forward_hit = read_link_hit || forward_hit[read_bank];
  assign read_forward_word = read_link_hit ? link_word : forward_word[read_bank];

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
    read_forward_hit_q <= read_forward_hit;
    read_forward_word_q <= read_forward_word;
  end

  assign read_word = read_forward_hit_q ? read_forward_word_q : memory_read_data[read_bank_q][WORD_BITS-1:0];
  assign read_next = read_word[DESC_BITS-1:0];
  assign read_first = read_word[DESC_BITS +: HANDLE_BITS];
  assign read_last = read_word[DESC_BITS + HANDLE_BITS +: HANDLE_BITS];

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(allocate_valid && allocate_ready == '0))
        else $error("descriptor allocated with no bank ready");
    end
  end

endmodule
