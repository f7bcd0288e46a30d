// Batch descriptor banks and the descriptor allocator
//
// Descriptor d lives in bank d[1:0] at address d[9:2]; its word holds the next
// descriptor and the first and last handle of the batch behind d. The transmit
// read owns its bank in the cycle it is issued, so link writes from the copy wait
// in a small queue per bank and are forwarded to transmit reads until they reach
// the macro. Free descriptors come from a recycle FIFO per bank, then a counter of
// never-used descriptors, then a free list threaded through the next fields.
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
  input  logic                   allocate_valid,
  input  logic [BANK_BITS-1:0]   allocate_avoid_bank,
  output logic [DESC_BITS-1:0]   allocate_descriptor
);

  localparam int ADDRESS_BITS = DESC_BITS - BANK_BITS;
  localparam int WORD_BITS = DESC_BITS + 2 * HANDLE_BITS;
  localparam int LINK_DEPTH = 4;
  localparam int RECYCLE_DEPTH = 8;
  localparam int SPILL_DEPTH = 8;
  // Frees still arriving after free_room falls: the transmits between the
  // request register and the decide stage, plus the one accepted that cycle.
  localparam int SPILL_RESERVE = 4;
  // Descriptors 0 to 255 start as interface sentinels and fill addresses 0 to 63.
  localparam int FIRST_UNUSED = INTERFACES / BANKS;

  logic [WORD_BITS-1:0]    link_word;
  logic [BANKS-1:0]        link_enqueue;
  logic [BANKS-1:0]        queue_room;
  logic [BANKS-1:0]        forward_hit;
  logic [WORD_BITS-1:0]    forward_word [BANKS];
  logic [31:0]             memory_read_data [BANKS];
  logic [BANKS-1:0]        recycle_full;
  logic [BANKS-1:0]        spill_issue;
  logic [BANKS-1:0]        allocate_take;
  logic [ADDRESS_BITS-1:0] ready_address [BANKS];

  logic                    read_link_hit;
  logic                    read_forward_hit;
  logic [WORD_BITS-1:0]    read_forward_word;
  logic [BANK_BITS-1:0]    read_bank;
  logic [BANK_BITS-1:0]    read_bank_q;
  logic                    read_forward_hit_q;
  logic [WORD_BITS-1:0]    read_forward_word_q;
  logic [WORD_BITS-1:0]    read_word;

  logic [DESC_BITS-1:0]    spill_entry [SPILL_DEPTH];
  logic [2:0]              spill_read_pointer;
  logic [2:0]              spill_write_pointer;
  logic [3:0]              spill_count;
  logic                    spill_push;
  logic                    spill_pop;
  logic [DESC_BITS-1:0]    spill_head;

  logic [BANKS-1:0]        allocate_candidates;
  logic [BANK_BITS-1:0]    rotate_pointer;
  logic [BANK_BITS-1:0]    chosen_bank;

  assign link_word = {link_last, link_first, link_next};
  assign read_bank = read_descriptor[BANK_BITS-1:0];

  // bank choice for the copy, away from the bank of the tail it links behind
  always_comb begin
    allocate_candidates = allocate_ready;
    allocate_candidates[allocate_avoid_bank] = 1'b0;
    if (allocate_candidates == '0) begin
      allocate_candidates = allocate_ready;
    end
  end

  always_comb begin
    logic [BANK_BITS-1:0] probe_bank;
    chosen_bank = rotate_pointer;
    for (int step = BANKS - 1; step >= 0; step--) begin
      probe_bank = rotate_pointer + BANK_BITS'(step);
      if (allocate_candidates[probe_bank]) begin
        chosen_bank = probe_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotate_pointer <= '0;
    end else if (allocate_valid) begin
      rotate_pointer <= chosen_bank + 1'b1;
    end
  end

  assign allocate_descriptor = {ready_address[chosen_bank], chosen_bank};

  for (genvar b = 0; b < BANKS; b++) begin : g_take
    assign allocate_take[b] = allocate_valid && chosen_bank == BANK_BITS'(b);
    assign link_enqueue[b] = link_valid && link_descriptor[BANK_BITS-1:0] == BANK_BITS'(b);
  end

  assign link_room = &queue_room;

  // spill FIFO for frees that find their recycle FIFO full
  assign spill_push = free_valid && recycle_full[free_descriptor[BANK_BITS-1:0]];
  assign spill_pop = |spill_issue;
  assign spill_head = spill_entry[spill_read_pointer];
  assign free_room = spill_count <= 4'(SPILL_DEPTH - SPILL_RESERVE);

  always_ff @(posedge clk) begin
    if (spill_push) begin
      spill_entry[spill_write_pointer] <= free_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spill_read_pointer <= '0;
      spill_write_pointer <= '0;
      spill_count <= '0;
    end else begin
      if (spill_push) begin
        spill_write_pointer <= spill_write_pointer + 1'b1;
      end
      if (spill_pop) begin
        spill_read_pointer <= spill_read_pointer + 1'b1;
      end
      spill_count <= spill_count + 4'(spill_push) - 4'(spill_pop);
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ADDRESS_BITS-1:0] queue_address [LINK_DEPTH];
    logic [WORD_BITS-1:0]    queue_word [LINK_DEPTH];
    logic [2:0]              queue_count;
    logic [1:0]              queue_slot;

    logic [ADDRESS_BITS-1:0] recycle_entry [RECYCLE_DEPTH];
    logic [2:0]              recycle_read_pointer;
    logic [2:0]              recycle_write_pointer;
    logic [3:0]              recycle_count;
    logic                    recycle_push;
    logic                    recycle_pop;

    logic [ADDRESS_BITS:0]   unused_address;
    logic                    unused_done;
    logic [ADDRESS_BITS-1:0] list_head;
    logic [ADDRESS_BITS:0]   list_count;
    logic                    pop_pending;

    logic                    ready_valid;
    logic [ADDRESS_BITS-1:0] ready_slot;

    logic                    transmit_here;
    logic                    queue_request;
    logic                    queue_issue;
    logic                    spill_request;
    logic                    pop_request;
    logic                    memory_enable;
    logic                    memory_write;
    logic [ADDRESS_BITS-1:0] memory_address;
    logic [31:0]             memory_write_data;
    logic [DESC_BITS-1:0]    list_link;

    assign transmit_here = read_valid && read_bank == BANK_BITS'(b);
    assign queue_request = queue_count != '0;
    assign spill_request = spill_count != '0 && spill_head[BANK_BITS-1:0] == BANK_BITS'(b) && !queue_request && !pop_pending;
    assign pop_request = !ready_valid && recycle_count == '0 && unused_done && list_count != '0 && !pop_pending
                         && spill_count == '0 && !queue_request;
    assign queue_issue = queue_request && !transmit_here;
    assign spill_issue[b] = spill_request && !transmit_here;
    assign queue_room[b] = queue_count <= 3'(LINK_DEPTH - 2);
    assign list_link = {list_head, BANK_BITS'(b)};

    // Only the transmit read is late in the cycle, so it is kept to the last
    // mux level in front of the macro pins.
    always_comb begin
      memory_enable = transmit_here || queue_request || spill_request || pop_request;
      memory_write = !transmit_here && (queue_request || spill_request);
      if (transmit_here) begin
        memory_address = read_descriptor[DESC_BITS-1:BANK_BITS];
      end else if (queue_request) begin
        memory_address = queue_address[0];
      end else if (spill_request) begin
        memory_address = spill_head[DESC_BITS-1:BANK_BITS];
      end else begin
        memory_address = list_head;
      end
      memory_write_data = '0;
      if (queue_request) begin
        memory_write_data[WORD_BITS-1:0] = queue_word[0];
      end else begin
        memory_write_data[DESC_BITS-1:0] = list_link;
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

    assign queue_slot = 2'(queue_issue ? queue_count - 1'b1 : queue_count);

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
        queue_count <= queue_count + 3'(link_enqueue[b]) - 3'(queue_issue);
      end
    end

    // youngest queued link to the address being read
    always_comb begin
      forward_hit[b] = 1'b0;
      forward_word[b] = queue_word[0];
      for (int slot = 0; slot < LINK_DEPTH; slot++) begin
        if (3'(slot) < queue_count && queue_address[slot] == read_descriptor[DESC_BITS-1:BANK_BITS]) begin
          forward_hit[b] = 1'b1;
          forward_word[b] = queue_word[slot];
        end
      end
    end

    // recycle FIFO
    assign recycle_full[b] = recycle_count == 4'(RECYCLE_DEPTH);
    assign recycle_push = free_valid && free_descriptor[BANK_BITS-1:0] == BANK_BITS'(b) && !recycle_full[b];

    always_ff @(posedge clk) begin
      if (recycle_push) begin
        recycle_entry[recycle_write_pointer] <= free_descriptor[DESC_BITS-1:BANK_BITS];
      end
    end

    // ready descriptor, refilled from the recycle FIFO, the counter, then the list
    always_comb begin
      recycle_pop = 1'b0;
      if (!pop_pending && (!ready_valid || allocate_take[b]) && recycle_count != '0) begin
        recycle_pop = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        recycle_read_pointer <= '0;
        recycle_write_pointer <= '0;
        recycle_count <= '0;
        unused_address <= (ADDRESS_BITS + 1)'(FIRST_UNUSED);
        list_count <= '0;
        pop_pending <= 1'b0;
        ready_valid <= 1'b0;
      end else begin
        if (recycle_push) begin
          recycle_write_pointer <= recycle_write_pointer + 1'b1;
        end
        if (recycle_pop) begin
          recycle_read_pointer <= recycle_read_pointer + 1'b1;
        end
        recycle_count <= recycle_count + 4'(recycle_push) - 4'(recycle_pop);

        pop_pending <= pop_request && !transmit_here;

        if (pop_pending) begin
          ready_valid <= 1'b1;
          list_count <= list_count - 1'b1;
        end else if (!ready_valid || allocate_take[b]) begin
          if (recycle_count != '0) begin
            ready_valid <= 1'b1;
          end else if (!unused_done) begin
            ready_valid <= 1'b1;
            unused_address <= unused_address + 1'b1;
          end else begin
            ready_valid <= 1'b0;
          end
        end

        if (spill_issue[b]) begin
          list_count <= list_count + 1'b1;
        end
      end
    end

    // data registers
    always_ff @(posedge clk) begin
      if (pop_pending) begin
        ready_slot <= list_head;
        list_head <= memory_read_data[b][BANK_BITS +: ADDRESS_BITS];
      end else begin
        if ((!ready_valid || allocate_take[b]) && recycle_count != '0) begin
          ready_slot <= recycle_entry[recycle_read_pointer];
        end else if ((!ready_valid || allocate_take[b]) && !unused_done) begin
          ready_slot <= unused_address[ADDRESS_BITS-1:0];
        end
        if (spill_issue[b]) begin
          list_head <= spill_head[DESC_BITS-1:BANK_BITS];
        end
      end
    end

    assign unused_done = unused_address[ADDRESS_BITS];
    assign allocate_ready[b] = ready_valid;
    assign ready_address[b] = ready_slot;

    always @(posedge clk) begin
      if (reset_n) begin
        assert (!(link_enqueue[b] && !queue_issue && queue_count == 3'(LINK_DEPTH)))
          else $error("descriptor bank %0d link queue overflow", b);
        assert (!(pop_pending && spill_issue[b]))
          else $error("descriptor bank %0d free list pushed during a pop", b);
        assert (!(allocate_take[b] && !ready_valid))
          else $error("descriptor bank %0d allocated with nothing ready", b);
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
      assert (!(spill_push && !spill_pop && spill_count == 4'(SPILL_DEPTH)))
        else $error("descriptor spill FIFO overflow");
      assert (!(allocate_valid && allocate_ready == '0))
        else $error("descriptor allocated with no bank ready");
    end
  end

endmodule
