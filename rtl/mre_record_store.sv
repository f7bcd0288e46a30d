// Packet record banks and the handle allocator
//
// Handle h lives in bank h[1:0] at address h[9:2]. The transmit read owns its
// bank in the cycle it is issued, and every other access waits in the bank's
// record buffer or handle pool for a cycle that the transmit leaves free. An
// arrival is accepted once its banks have buffer room, and its fields are
// forwarded to transmit reads until they reach the bank.
module mre_record_store
  import hessle_mre_pkg::*;
#(
  parameter int RECORD_ENTRIES = 2,
  parameter int LINK_ENTRIES = 3,
  parameter int RECYCLE_DEPTH = 8,
  parameter int OVERFLOW_DEPTH = 16,
  parameter int OVERFLOW_RESERVE = TRANSMIT_RELEASE_STAGES + 2
) (
  input  logic                                 clk,
  input  logic                                 reset_n,

  output logic [BANKS-1:0]                     handle_available,
  output logic [BANKS-1:0][HANDLE_BITS-1:0]    handle_next,
  input  logic [BANKS-1:0]                     handle_take,
  output logic [BANKS-1:0]                     record_busy,

  input  logic                                 record_valid,
  output logic                                 record_ready,
  input  logic [HANDLE_BITS-1:0]               record_handle,
  input  logic [PTR_BITS-1:0]                  record_ptr,
  input  logic [LEN_BITS-1:0]                  record_len,
  input  logic [FANOUT_BITS-1:0]               record_fanout,
  input  logic                                 record_link,
  input  logic [HANDLE_BITS-1:0]               record_tail,

  input  logic                                 read_valid,
  input  logic [HANDLE_BITS-1:0]               read_handle,
  output logic [PTR_BITS-1:0]                  read_ptr,
  output logic [LEN_BITS-1:0]                  read_len,
  output logic [FANOUT_BITS-1:0]               read_fanout,
  output logic [HANDLE_BITS-1:0]               read_next,

  input  logic                                 release_valid,
  input  logic [HANDLE_BITS-1:0]               release_handle,
  output logic                                 release_pressure
);

  localparam int ADDRESS_BITS = HANDLE_BITS - BANK_BITS;
  localparam int LEN_LSB = PTR_BITS;
  localparam int FANOUT_LSB = LEN_LSB + LEN_BITS;
  localparam int NEXT_LSB = FANOUT_LSB + FANOUT_BITS;
  localparam int RECORD_BITS = NEXT_LSB + HANDLE_BITS;

  logic [BANK_BITS-1:0] handle_bank;
  logic [BANK_BITS-1:0] tail_bank;
  logic [BANK_BITS-1:0] release_bank;
  logic [BANK_BITS-1:0] read_bank;
  logic                 record_accept;
  logic                 running;

  logic [BANKS-1:0]     record_room;
  // The sessions unit picks handle banks by availability alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0]     pool_spare;
  logic [BANKS-1:0]     pool_plenty;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0]     bank_pressure;
  logic [BANKS-1:0]     link_room;
  logic [BANKS-1:0]     lookup_next_hit;
  logic [BANKS-1:0]     lookup_body_hit;
  logic [RECORD_BITS-1:0] lookup_word [BANKS];
  logic [63:0]          memory_word [BANKS];

  logic                    read_valid_q;
  logic [BANK_BITS-1:0]    read_bank_q;
  logic                    forward_next;
  logic                    forward_body;
  logic [RECORD_BITS-1:0]  forward_word;

  assign handle_bank = record_handle[BANK_BITS-1:0];
  assign tail_bank = record_tail[BANK_BITS-1:0];
  assign release_bank = release_handle[BANK_BITS-1:0];
  assign read_bank = read_handle[BANK_BITS-1:0];

  // arrival acceptance
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign record_ready = running && record_room[handle_bank] && (!record_link || link_room[tail_bank]);

  assign record_accept = record_valid && record_ready;

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                    read_hit;
    logic [ADDRESS_BITS-1:0] read_address_q;
    logic                    bank_release;
    logic                    spill_request;
    logic [ADDRESS_BITS-1:0] spill_address;
    logic [ADDRESS_BITS-1:0] spill_link;
    logic                    spill_issue;
    logic                    refill_request;
    logic [ADDRESS_BITS-1:0] refill_address;
    logic                    refill_issue;
    logic                    buffer_request;
    logic                    buffer_write;
    logic [ADDRESS_BITS-1:0] buffer_address;
    logic [RECORD_BITS-1:0]  buffer_write_data;
    logic                    buffer_issue;
    logic [63:0]             spill_word;
    logic                    memory_enable;
    logic                    memory_write;
    logic [ADDRESS_BITS-1:0] memory_address;
    logic [63:0]             memory_write_data;

    assign read_hit = read_valid && read_bank == BANK_BITS'(b);
    assign bank_release = release_valid && release_bank == BANK_BITS'(b);

    mre_handle_pool #(
      .BANK           (b),
      .RECYCLE_DEPTH  (RECYCLE_DEPTH),
      .OVERFLOW_DEPTH   (OVERFLOW_DEPTH),
      .OVERFLOW_RESERVE (OVERFLOW_RESERVE)
    ) u_handle_pool (
      .clk             (clk),
      .reset_n         (reset_n),
      .available       (handle_available[b]),
      .next_handle     (handle_next[b]),
      .take            (handle_take[b]),
      .spare           (pool_spare[b]),
      .plenty          (pool_plenty[b]),
      .release_valid   (bank_release),
      .release_address (release_handle[HANDLE_BITS-1:BANK_BITS]),
      .pressure        (bank_pressure[b]),
      .spill_request   (spill_request),
      .spill_address   (spill_address),
      .spill_link      (spill_link),
      .spill_issue     (spill_issue),
      .refill_request  (refill_request),
      .refill_address  (refill_address),
      .refill_issue    (refill_issue),
      .refill_link     (memory_word[b][NEXT_LSB+BANK_BITS +: ADDRESS_BITS])
    );

    mre_record_buffer #(
      .RECORD_ENTRIES (RECORD_ENTRIES),
      .LINK_ENTRIES   (LINK_ENTRIES)
    ) u_record_buffer (
      .clk             (clk),
      .reset_n         (reset_n),
      .record_room     (record_room[b]),
      .link_room       (link_room[b]),
      .write_valid     (record_accept && handle_bank == BANK_BITS'(b)),
      .write_address   (record_handle[HANDLE_BITS-1:BANK_BITS]),
      .write_body      ({record_fanout, record_len, record_ptr}),
      .link_valid      (record_accept && record_link && tail_bank == BANK_BITS'(b)),
      .link_address    (record_tail[HANDLE_BITS-1:BANK_BITS]),
      .link_next       (record_handle),
      .release_valid   (bank_release),
      .release_address (release_handle[HANDLE_BITS-1:BANK_BITS]),
      .bank_request    (buffer_request),
      .bank_write      (buffer_write),
      .bank_address    (buffer_address),
      .bank_write_data (buffer_write_data),
      .bank_issue      (buffer_issue),
      .bank_read_body  (memory_word[b][NEXT_LSB-1:0]),
      .lookup_valid    (read_valid_q),
      .lookup_address  (read_address_q),
      .lookup_next_hit (lookup_next_hit[b]),
      .lookup_body_hit (lookup_body_hit[b]),
      .lookup_word     (lookup_word[b])
    );

    // own copy of the read address for the buffer lookup
    always_ff @(posedge clk) begin
      if (read_hit) begin
        read_address_q <= read_handle[HANDLE_BITS-1:BANK_BITS];
      end
    end

    // Only the transmit hit is late in the cycle, so it is kept to the last
    // mux level in front of the macro pins.
    assign spill_issue = spill_request && !read_hit;
    assign refill_issue = refill_request && !spill_request && !read_hit;
    assign buffer_issue = buffer_request && !spill_request && !refill_request && !read_hit;

    always_comb begin
      spill_word = '0;
      spill_word[NEXT_LSB +: HANDLE_BITS] = {spill_link, BANK_BITS'(b)};
    end

    always_comb begin
      memory_enable = read_hit || spill_request || refill_request || buffer_request;
      memory_write = !read_hit && (spill_request || (!refill_request && buffer_request && buffer_write));
      if (read_hit) begin
        memory_address = read_handle[HANDLE_BITS-1:BANK_BITS];
      end else if (spill_request) begin
        memory_address = spill_address;
      end else if (refill_request) begin
        memory_address = refill_address;
      end else begin
        memory_address = buffer_address;
      end
      memory_write_data = spill_request ? spill_word : {{(64 - RECORD_BITS){1'b0}}, buffer_write_data};
    end

    // A word read for the pool or the buffer must have been written since reset.
    logic other_read_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        other_read_q <= 1'b0;
      end else begin
        other_read_q <= memory_enable && !memory_write && !read_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (!other_read_q || memory_word[b][63:RECORD_BITS] == '0)
          else $error("bank %0d read a record word that was never written", b);
      end
    end

    mre_sram_1rw #(
      .DEPTH (256),
      .WIDTH (64)
    ) u_record_ram (
      .clk        (clk),
      .enable     (memory_enable),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (memory_write_data),
      .read_data  (memory_word[b])
    );
  end

  // transmit read data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  // Transmit load per bank, a saturating count up on each read and down on each
  // cycle without one, taken from the registered read so that the late read
  // handle drives nothing more. A bank read in more than half of the recent
  // cycles is busy, and the arrival keeps new records out of it.
  for (genvar b = 0; b < BANKS; b++) begin : g_load
    logic [1:0] load_count;
    logic       loaded;

    assign loaded = read_valid_q && read_bank_q == BANK_BITS'(b);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        load_count <= '0;
      end else if (loaded && load_count != 2'd3) begin
        load_count <= load_count + 1'b1;
      end else if (!loaded && load_count != 2'd0) begin
        load_count <= load_count - 1'b1;
      end
    end

    assign record_busy[b] = load_count[1];
  end

  // The buffer is searched in the cycle after the read, from registers and
  // alongside the macro access, so the late read handle only drives the macro
  // address. The read owned its bank, so no entry of that bank went to the
  // macro in between, and an entry made in the read cycle is a link, whose
  // newer next field the read may return.
  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  assign forward_next = read_valid_q && lookup_next_hit[read_bank_q];
  assign forward_body = read_valid_q && lookup_body_hit[read_bank_q];
  assign forward_word = lookup_word[read_bank_q];

  logic [63:0] selected_memory;

  assign selected_memory = memory_word[read_bank_q];

  assign read_ptr = forward_body ? forward_word[0 +: PTR_BITS] : selected_memory[0 +: PTR_BITS];
  assign read_len = forward_body ? forward_word[LEN_LSB +: LEN_BITS] : selected_memory[LEN_LSB +: LEN_BITS];
  assign read_fanout = forward_body ? forward_word[FANOUT_LSB +: FANOUT_BITS]
                                      : selected_memory[FANOUT_LSB +: FANOUT_BITS];
  assign read_next = forward_next ? forward_word[NEXT_LSB +: HANDLE_BITS]
                                    : selected_memory[NEXT_LSB +: HANDLE_BITS];

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((handle_take & (handle_take - 1'b1)) == '0)
        else $error("more than one handle taken in a cycle");
      assert (!(record_accept && record_link && record_tail == record_handle))
        else $error("record %0d linked behind itself", record_handle);
      // A release drops the handle's pending entries, so the last read must come first.
      assert (!(release_valid && read_valid && release_handle == read_handle))
        else $error("handle %0d freed in the cycle it is read", release_handle);
      assert (!(read_valid_q && !forward_body) || selected_memory[63:RECORD_BITS] == '0)
        else $error("transmit read of a record word that was never written");
    end
  end

  // The transmit stops taking requests while a bank's overflow queue is nearly full.
  assign release_pressure = |bank_pressure;

endmodule
