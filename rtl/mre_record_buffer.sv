// Pending record writes and link read-modify-writes of one record bank
//
// A record entry holds a new record until the bank is free to take it. A link
// entry holds a next field for a record already in the bank, which we read and
// write back whole, in the next cycle or later from a shared body register. A
// link into a record still held here is merged into its entry and a freed
// handle's entries are dropped, so no address is held twice and the order of
// writes is free. Transmit reads take their fields from a matching entry.
module mre_record_buffer
  import hessle_mre_pkg::*;
#(
  parameter int RECORD_ENTRIES = 2,
  parameter int LINK_ENTRIES = 3,
  localparam int ADDRESS_BITS = HANDLE_BITS - BANK_BITS,
  localparam int BODY_BITS = PTR_BITS + LEN_BITS + FANOUT_BITS,
  localparam int RECORD_BITS = BODY_BITS + HANDLE_BITS
) (
  input  logic                    clk,
  input  logic                    reset_n,

  output logic                    record_room,
  output logic                    link_room,

  input  logic                    write_valid,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [BODY_BITS-1:0]    write_body,

  input  logic                    link_valid,
  input  logic [ADDRESS_BITS-1:0] link_address,
  input  logic [HANDLE_BITS-1:0]  link_next,

  input  logic                    release_valid,
  input  logic [ADDRESS_BITS-1:0] release_address,

  output logic                    bank_request,
  output logic                    bank_write,
  output logic [ADDRESS_BITS-1:0] bank_address,
  output logic [RECORD_BITS-1:0]  bank_write_data,
  input  logic                    bank_issue,
  input  logic [BODY_BITS-1:0]    bank_read_body,

  input  logic                    lookup_valid,
  input  logic [ADDRESS_BITS-1:0] lookup_address,
  output logic                    lookup_next_hit,
  output logic                    lookup_body_hit,
  output logic [RECORD_BITS-1:0]  lookup_word
);

  // record entries
  logic [RECORD_ENTRIES-1:0] record_valid;
  logic [ADDRESS_BITS-1:0]   record_address [RECORD_ENTRIES];
  logic [BODY_BITS-1:0]      record_body [RECORD_ENTRIES];
  logic [HANDLE_BITS-1:0]    record_next [RECORD_ENTRIES];

  // link entries
  logic [LINK_ENTRIES-1:0]   link_entry_valid;
  logic [LINK_ENTRIES-1:0]   link_pending;
  logic [LINK_ENTRIES-1:0]   link_captured;
  logic [BODY_BITS-1:0]      captured_body;
  logic [ADDRESS_BITS-1:0]   link_entry_address [LINK_ENTRIES];
  logic [HANDLE_BITS-1:0]    link_entry_next [LINK_ENTRIES];

  logic [RECORD_ENTRIES-1:0] record_slot;
  logic [RECORD_ENTRIES-1:0] record_link_match;
  logic [RECORD_ENTRIES-1:0] record_release_match;
  logic [RECORD_ENTRIES-1:0] record_lookup_match;
  logic [RECORD_ENTRIES-1:0] record_write_match;
  logic [RECORD_ENTRIES-1:0] record_chosen;

  logic [LINK_ENTRIES-1:0]   link_slot;
  logic [LINK_ENTRIES-1:0]   link_link_match;
  logic [LINK_ENTRIES-1:0]   link_release_match;
  logic [LINK_ENTRIES-1:0]   link_lookup_match;
  logic [LINK_ENTRIES-1:0]   link_write_chosen;
  logic [LINK_ENTRIES-1:0]   link_read_chosen;

  logic link_merge;

  assign record_room = !(&record_valid);
  assign link_room = !(&link_entry_valid);

  always_comb begin
    for (int e = 0; e < RECORD_ENTRIES; e++) begin
      record_link_match[e] = record_valid[e] && record_address[e] == link_address;
      record_release_match[e] = record_valid[e] && record_address[e] == release_address;
      record_lookup_match[e] = lookup_valid && record_valid[e] && record_address[e] == lookup_address;
      record_write_match[e] = record_valid[e] && record_address[e] == write_address;
    end
    for (int e = 0; e < LINK_ENTRIES; e++) begin
      link_link_match[e] = link_entry_valid[e] && link_entry_address[e] == link_address;
      link_release_match[e] = link_entry_valid[e] && link_entry_address[e] == release_address;
      link_lookup_match[e] = lookup_valid && link_entry_valid[e] && link_entry_address[e] == lookup_address;
    end
  end

  assign link_merge = |record_link_match || |link_link_match;

  // lowest free entry of each kind
  always_comb begin
    record_slot = '0;
    link_slot = '0;
    for (int e = RECORD_ENTRIES - 1; e >= 0; e--) begin
      if (!record_valid[e]) begin
        record_slot = '0;
        record_slot[e] = write_valid;
      end
    end
    for (int e = LINK_ENTRIES - 1; e >= 0; e--) begin
      if (!link_entry_valid[e]) begin
        link_slot = '0;
        link_slot[e] = link_valid && !link_merge;
      end
    end
  end

  // bank use: a link write whose read data is here, then a record write, then a link read
  always_comb begin
    record_chosen = '0;
    link_write_chosen = '0;
    link_read_chosen = '0;
    for (int e = LINK_ENTRIES - 1; e >= 0; e--) begin
      if (link_entry_valid[e] && !link_pending[e] && !link_captured[e]) begin
        link_read_chosen = '0;
        link_read_chosen[e] = 1'b1;
      end
    end
    for (int e = RECORD_ENTRIES - 1; e >= 0; e--) begin
      if (record_valid[e]) begin
        record_chosen = '0;
        record_chosen[e] = 1'b1;
      end
    end
    for (int e = LINK_ENTRIES - 1; e >= 0; e--) begin
      if (link_entry_valid[e] && (link_pending[e] || link_captured[e])) begin
        link_write_chosen = '0;
        link_write_chosen[e] = 1'b1;
      end
    end
    if (link_write_chosen != '0) begin
      record_chosen = '0;
    end
    if (link_write_chosen != '0 || record_chosen != '0 || |(link_pending | link_captured)) begin
      link_read_chosen = '0;
    end
  end

  always_comb begin
    bank_address = '0;
    bank_write_data = '0;
    for (int e = 0; e < RECORD_ENTRIES; e++) begin
      if (record_chosen[e]) begin
        bank_address = record_address[e];
        bank_write_data = {record_next[e], record_body[e]};
      end
    end
    for (int e = 0; e < LINK_ENTRIES; e++) begin
      if (link_write_chosen[e] || link_read_chosen[e]) begin
        bank_address = link_entry_address[e];
        bank_write_data = {link_entry_next[e], link_captured[e] ? captured_body : bank_read_body};
      end
    end
  end

  assign bank_request = |record_chosen || |link_write_chosen || |link_read_chosen;
  assign bank_write = link_read_chosen == '0;

  // record entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= '0;
    end else begin
      for (int e = 0; e < RECORD_ENTRIES; e++) begin
        if (release_valid && record_release_match[e]) begin
          record_valid[e] <= 1'b0;
        end else if (record_slot[e]) begin
          record_valid[e] <= 1'b1;
        end else if (bank_issue && record_chosen[e] && !(link_valid && record_link_match[e])) begin
          record_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RECORD_ENTRIES; e++) begin
      if (record_slot[e]) begin
        record_address[e] <= write_address;
        record_body[e] <= write_body;
        record_next[e] <= '0;
      end else if (link_valid && record_link_match[e]) begin
        record_next[e] <= link_next;
      end
    end
  end

  // link entry state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_entry_valid <= '0;
      link_pending <= '0;
      link_captured <= '0;
    end else begin
      for (int e = 0; e < LINK_ENTRIES; e++) begin
        link_pending[e] <= 1'b0;
        if (link_pending[e]) begin
          link_captured[e] <= 1'b1;
        end
        if (release_valid && link_release_match[e]) begin
          link_entry_valid[e] <= 1'b0;
          link_captured[e] <= 1'b0;
        end else if (link_slot[e]) begin
          link_entry_valid[e] <= 1'b1;
        end else if (bank_issue && link_write_chosen[e]) begin
          link_entry_valid[e] <= link_valid && link_link_match[e];
          link_captured[e] <= link_valid && link_link_match[e];
        end else if (bank_issue && link_read_chosen[e]) begin
          link_pending[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|link_pending) begin
      captured_body <= bank_read_body;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LINK_ENTRIES; e++) begin
      if (link_slot[e]) begin
        link_entry_address[e] <= link_address;
        link_entry_next[e] <= link_next;
      end else if (link_valid && link_link_match[e]) begin
        link_entry_next[e] <= link_next;
      end
    end
  end

  // transmit forwarding
  always_comb begin
    lookup_body_hit = |record_lookup_match;
    lookup_next_hit = |record_lookup_match || |link_lookup_match;
    // The address is held once at most, so the matches are one-hot.
    lookup_word = '0;
    for (int e = 0; e < RECORD_ENTRIES; e++) begin
      lookup_word = lookup_word | ({RECORD_BITS{record_lookup_match[e]}} & {record_next[e], record_body[e]});
    end
    for (int e = 0; e < LINK_ENTRIES; e++) begin
      lookup_word[BODY_BITS +: HANDLE_BITS] = lookup_word[BODY_BITS +: HANDLE_BITS]
                                              | ({HANDLE_BITS{link_lookup_match[e]}} & link_entry_next[e]);
    end
  end

  // checks
  logic [RECORD_ENTRIES+LINK_ENTRIES-1:0] lookup_match;

  assign lookup_match = {record_lookup_match, link_lookup_match};

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(write_valid && |(record_write_match & ~({RECORD_ENTRIES{release_valid}} & record_release_match))))
        else $error("record written while an older write of it is pending");
      assert ((lookup_match & (lookup_match - 1'b1)) == '0)
        else $error("record address held twice");
    end
  end

endmodule
