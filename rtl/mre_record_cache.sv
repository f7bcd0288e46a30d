// Record cache of the transmit, four entries filled in turn
//
// A lookup in the transmit's interface stage that hits keeps the read off the
// record banks, so one packet sent to many interfaces in a row leaves the banks
// to the arrivals. A handle's entry is dropped when the handle is released. The
// next field of a cached record may be stale only for the last packet of a batch,
// whose next field the transmit never uses.
module mre_record_cache
  import hessle_mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   lookup_valid,
  input  logic [HANDLE_BITS-1:0] lookup_handle,
  output logic                   lookup_match,

  input  logic [PTR_BITS-1:0]    store_ptr,
  input  logic [LEN_BITS-1:0]    store_len,
  input  logic [FANOUT_BITS-1:0] store_fanout,
  input  logic [HANDLE_BITS-1:0] store_next,

  output logic [PTR_BITS-1:0]    record_ptr,
  output logic [LEN_BITS-1:0]    record_len,
  output logic [FANOUT_BITS-1:0] record_fanout,
  output logic [HANDLE_BITS-1:0] record_next,

  input  logic                   invalidate_valid,
  input  logic [HANDLE_BITS-1:0] invalidate_handle
);

  localparam int ENTRIES = 4;
  localparam int SLOT_BITS = 2;

  logic [ENTRIES-1:0]     entry_valid;
  logic [HANDLE_BITS-1:0] entry_handle [ENTRIES];
  logic [PTR_BITS-1:0]    entry_ptr [ENTRIES];
  logic [LEN_BITS-1:0]    entry_len [ENTRIES];
  logic [FANOUT_BITS-1:0] entry_fanout [ENTRIES];
  logic [HANDLE_BITS-1:0] entry_next [ENTRIES];

  logic [SLOT_BITS-1:0]   fill_pointer;
  logic                   fill;
  logic [ENTRIES-1:0]     entry_match;
  logic                   fill_match;
  logic                   lookup_hit;
  logic [SLOT_BITS-1:0]   hit_slot;

  logic                   finish_lookup;
  logic                   finish_hit;
  logic [SLOT_BITS-1:0]   finish_slot;
  logic [HANDLE_BITS-1:0] finish_handle;

  // A miss in the finish stage fills the entry at the fill pointer this cycle,
  // so that entry's old contents no longer count and its new handle does.
  assign fill = finish_lookup && !finish_hit;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      entry_match[slot] = entry_valid[slot] && entry_handle[slot] == lookup_handle
                          && !(fill && fill_pointer == SLOT_BITS'(slot));
    end
  end

  assign fill_match = fill && finish_handle == lookup_handle;
  assign lookup_match = fill_match || entry_match != '0;
  assign lookup_hit = lookup_valid && lookup_match;

  always_comb begin
    hit_slot = fill_pointer;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (entry_match[slot]) begin
        hit_slot = SLOT_BITS'(slot);
      end
    end
    if (fill_match) begin
      hit_slot = fill_pointer;
    end
  end

  // finish stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finish_lookup <= 1'b0;
    end else begin
      finish_lookup <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    finish_hit <= lookup_hit;
    finish_slot <= hit_slot;
    finish_handle <= lookup_handle;
  end

  assign record_ptr = finish_hit ? entry_ptr[finish_slot] : store_ptr;
  assign record_len = finish_hit ? entry_len[finish_slot] : store_len;
  assign record_fanout = finish_hit ? entry_fanout[finish_slot] : store_fanout;
  assign record_next = finish_hit ? entry_next[finish_slot] : store_next;

  // entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_pointer <= '0;
      entry_valid <= '0;
    end else begin
      if (fill) begin
        fill_pointer <= fill_pointer + 1'b1;
      end
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (fill && fill_pointer == SLOT_BITS'(slot)) begin
          entry_valid[slot] <= 1'b1;
        end else if (invalidate_valid && entry_handle[slot] == invalidate_handle) begin
          entry_valid[slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic gated_clk;

    mre_clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (fill && fill_pointer == SLOT_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [HANDLE_BITS-1:0] handle;
    logic [PTR_BITS-1:0]    ptr;
    logic [LEN_BITS-1:0]    len;
    logic [FANOUT_BITS-1:0] fanout;
    logic [HANDLE_BITS-1:0] next;

    always_ff @(posedge gated_clk) begin
      handle <= finish_handle;
      ptr <= store_ptr;
      len <= store_len;
      fanout <= store_fanout;
      next <= store_next;
    end

    assign entry_handle[slot] = handle;
    assign entry_ptr[slot] = ptr;
    assign entry_len[slot] = len;
    assign entry_fanout[slot] = fanout;
    assign entry_next[slot] = next;
  end

endmodule
