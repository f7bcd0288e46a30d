// Transmit loop: sends one packet of an interface queue per request
//
// Every request takes the same five cycles: request register, head read, head
// stage, interface stage, finish stage, then the response register. The head stage
// merges the head word with the transmits still ahead on the same interface and
// asks for the descriptor word whenever the head is exhausted, so the word is there
// for the interface stage even at a batch boundary. The bank itself is read only
// while the interface's non-empty flag is set. The interface stage samples
// the successor bit to move to the next batch or answer empty, picks the handle
// (head, record of the transmit just ahead, or descriptor word) and reads the
// record and count; the finish stage decides eg_rsp_last, writes the new head and
// releases the packet after its last copy.
module mre_transmit
  import hessle_mre_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      init_done,

  input  logic                      eg_req_valid,
  output logic                      eg_req_ready,
  input  logic [INTERFACE_BITS-1:0] eg_req_interface,
  input  logic                      transmit_hold,
  input  logic                      request_room,

  output logic                      eg_rsp_valid,
  output logic [INTERFACE_BITS-1:0] eg_rsp_interface,
  output logic [PTR_BITS-1:0]       eg_rsp_ptr,
  output logic [LEN_BITS-1:0]       eg_rsp_len,
  output logic                      eg_rsp_last,
  output logic                      eg_rsp_empty,

  output logic                      head_read_valid,
  output logic [INTERFACE_BITS-1:0] head_read_interface,
  input  logic [DESC_BITS-1:0]      head_descriptor,
  input  logic [HANDLE_BITS-1:0]    head_handle,
  input  logic [HANDLE_BITS-1:0]    head_last,
  input  logic                      head_exhausted,

  output logic                      head_write_valid,
  output logic [INTERFACE_BITS-1:0] head_write_interface,
  output logic [DESC_BITS-1:0]      head_write_descriptor,
  output logic [HANDLE_BITS-1:0]    head_write_handle,
  output logic [HANDLE_BITS-1:0]    head_write_last,
  output logic                      head_write_exhausted,

  output logic [DESC_BITS-1:0]      successor_query_entry,
  input  logic                      successor_entry,
  output logic [DESC_BITS-1:0]      successor_query_finish,
  input  logic                      successor_finish,

  output logic                      clear_valid,
  output logic [INTERFACE_BITS-1:0] clear_interface,

  output logic [INTERFACE_BITS-1:0] nonempty_head_interface,
  input  logic                      nonempty_head,

  output logic                      descriptor_read_valid,
  output logic                      descriptor_read_memory,
  output logic [DESC_BITS-1:0]      descriptor_read_descriptor,
  input  logic [DESC_BITS-1:0]      descriptor_next,
  input  logic [HANDLE_BITS-1:0]    descriptor_first,
  input  logic [HANDLE_BITS-1:0]    descriptor_last,
  input  logic                      descriptor_single,
  output logic                      descriptor_free_valid,
  output logic [DESC_BITS-1:0]      descriptor_free,

  output logic                      send_valid,
  output logic [HANDLE_BITS-1:0]    send_handle,
  output logic                      cache_lookup_valid,
  output logic [HANDLE_BITS-1:0]    cache_lookup_handle,
  input  logic                      cache_match,
  output logic                      record_read_valid,

  input  logic [PTR_BITS-1:0]       record_ptr,
  input  logic [LEN_BITS-1:0]       record_len,
  input  logic [HANDLE_BITS-1:0]    record_next,
  input  logic                      last_copy,

  output logic                      release_valid,
  output logic [HANDLE_BITS-1:0]    release_handle,
  output logic                      free_valid,
  output logic [PTR_BITS-1:0]       free_ptr,

  output logic                      transmit_event,
  output logic                      empty_event
);

  logic                      accept;

  // request register
  logic                      request_valid;
  logic [INTERFACE_BITS-1:0] request_interface;
  logic                      request_ahead1;
  logic                      request_ahead2;
  logic                      request_ahead3;

  // head stage
  logic                      head_valid;
  logic [INTERFACE_BITS-1:0] head_interface;
  logic                      head_ahead1;
  logic                      head_ahead2;
  logic                      head_ahead3;
  logic [DESC_BITS-1:0]      base_descriptor;
  logic [HANDLE_BITS-1:0]    base_handle;
  logic [HANDLE_BITS-1:0]    base_last;
  logic                      base_exhausted;
  logic [DESC_BITS-1:0]      entry_descriptor;
  logic [HANDLE_BITS-1:0]    entry_last;
  logic                      entry_exhausted;

  // interface stage
  logic                      decide_valid;
  logic [INTERFACE_BITS-1:0] decide_interface;
  logic                      decide_chained;
  logic [DESC_BITS-1:0]      decide_descriptor;
  logic [HANDLE_BITS-1:0]    decide_handle;
  logic [HANDLE_BITS-1:0]    decide_last;
  logic                      decide_exhausted;
  logic                      advance;
  logic                      empty;
  logic                      send;
  logic [HANDLE_BITS-1:0]    send_last;
  logic [DESC_BITS-1:0]      send_descriptor;
  logic                      batch_end;
  logic                      post_exhausted;

  // finish stage
  logic                      finish_valid;
  logic [INTERFACE_BITS-1:0] finish_interface;
  logic                      finish_send;
  logic [HANDLE_BITS-1:0]    finish_handle;
  logic                      finish_empty;
  logic                      queue_end;
  logic [DESC_BITS-1:0]      finish_descriptor;
  logic [HANDLE_BITS-1:0]    finish_last;
  logic                      finish_exhausted;

  // the head written by the finish stage one cycle earlier
  logic [DESC_BITS-1:0]      history_descriptor;
  logic [HANDLE_BITS-1:0]    history_handle;
  logic [HANDLE_BITS-1:0]    history_last;
  logic                      history_exhausted;

  // request register
  assign eg_req_ready = init_done && !transmit_hold && request_room;
  assign accept = eg_req_valid && eg_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    request_interface <= eg_req_interface;
  end

  // head read and same-interface matches with the three stages ahead
  assign head_read_valid = request_valid;
  assign head_read_interface = request_interface;

  assign request_ahead1 = request_valid && head_valid && head_interface == request_interface;
  assign request_ahead2 = request_valid && decide_valid && decide_interface == request_interface;
  assign request_ahead3 = request_valid && finish_valid && finish_interface == request_interface;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_interface <= request_interface;
    head_ahead1 <= request_ahead1;
    head_ahead2 <= request_ahead2;
    head_ahead3 <= request_ahead3;
  end

  // head stage
  // The head read missed the writes of the transmit now in the finish stage and
  // of the one before it (history register). The transmit now in the interface
  // stage is merged through entry_* and, for the handle, in the interface stage.
  always_comb begin
    if (head_ahead2) begin
      base_descriptor = finish_descriptor;
      base_handle = record_next;
      base_last = finish_last;
      base_exhausted = finish_exhausted;
    end else if (head_ahead3) begin
      base_descriptor = history_descriptor;
      base_handle = history_handle;
      base_last = history_last;
      base_exhausted = history_exhausted;
    end else begin
      base_descriptor = head_descriptor;
      base_handle = head_handle;
      base_last = head_last;
      base_exhausted = head_exhausted;
    end
  end

  assign entry_descriptor = head_ahead1 ? send_descriptor : base_descriptor;
  assign entry_last = head_ahead1 ? send_last : base_last;
  assign entry_exhausted = head_ahead1 ? post_exhausted : base_exhausted;

  // An exhausted head asks for its descriptor word now whether or not the successor
  // bit is set yet; the word is used only if the bit is set in the interface stage.
  // The bank is read only while the flag of the interface is set. A clear flag
  // means that no copy has linked behind the head before this cycle, and a link
  // made in this cycle is still queued when the interface stage takes the word,
  // so it comes through the queue's forward. The flag is selected by the head
  // stage's interface register, so the lookup runs beside the head read.
  assign nonempty_head_interface = head_interface;
  assign descriptor_read_valid = head_valid && entry_exhausted;
  assign descriptor_read_memory = nonempty_head;
  assign descriptor_read_descriptor = entry_descriptor;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_interface <= head_interface;
    decide_chained <= head_ahead1;
    decide_descriptor <= entry_descriptor;
    decide_handle <= base_handle;
    decide_last <= entry_last;
    decide_exhausted <= entry_exhausted;
  end

  // interface stage
  assign successor_query_entry = decide_descriptor;

  assign advance = decide_exhausted && successor_entry;
  assign empty = decide_exhausted && !successor_entry;
  assign send = decide_valid && !empty;

  always_comb begin
    if (decide_exhausted) begin
      send_handle = descriptor_first;
    end else if (decide_chained) begin
      send_handle = record_next;
    end else begin
      send_handle = decide_handle;
    end
  end

  assign send_last = decide_exhausted ? descriptor_last : decide_last;
  assign send_descriptor = advance ? descriptor_next : decide_descriptor;
  assign batch_end = decide_exhausted ? descriptor_single : send_handle == send_last;
  assign post_exhausted = empty || batch_end;

  assign descriptor_free_valid = decide_valid && advance;
  assign descriptor_free = decide_descriptor;

  // A handle taken from the record just read for the transmit ahead arrives too
  // late for a cache lookup, and it is a different packet from that one, so it
  // always reads its bank.
  assign cache_lookup_valid = send && !decide_chained;
  assign cache_lookup_handle = decide_exhausted ? descriptor_first : decide_handle;

  // The cache compare runs alongside the successor test and meets it only here.
  assign send_valid = send;
  assign record_read_valid = send && (decide_chained || !cache_match);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    finish_interface <= decide_interface;
    finish_send <= send;
    finish_handle <= send_handle;
    finish_empty <= empty;
    finish_descriptor <= send_descriptor;
    finish_last <= send_last;
    finish_exhausted <= post_exhausted;
  end

  // finish stage
  // A sent packet that ends its batch samples the successor bit of its descriptor
  // here and clears the non-empty flag if there is none. An empty response needs
  // no clear, because the transmit that sent the interface's last packet has
  // cleared the flag in this cycle or before.
  assign successor_query_finish = finish_descriptor;
  assign queue_end = finish_valid && finish_send && finish_exhausted && !successor_finish;
  assign clear_valid = queue_end;
  assign clear_interface = finish_interface;

  assign head_write_valid = finish_valid;
  assign head_write_interface = finish_interface;
  assign head_write_descriptor = finish_descriptor;
  assign head_write_handle = record_next;
  assign head_write_last = finish_last;
  assign head_write_exhausted = finish_exhausted;

  always_ff @(posedge clk) begin
    history_descriptor <= finish_descriptor;
    history_handle <= record_next;
    history_last <= finish_last;
    history_exhausted <= finish_exhausted;
  end

  // response and release registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eg_rsp_valid <= 1'b0;
      eg_rsp_last <= 1'b0;
      eg_rsp_empty <= 1'b0;
      transmit_event <= 1'b0;
      empty_event <= 1'b0;
      release_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      eg_rsp_valid <= finish_valid;
      eg_rsp_last <= queue_end;
      eg_rsp_empty <= finish_valid && finish_empty;
      transmit_event <= finish_valid && finish_send;
      empty_event <= finish_valid && finish_empty;
      release_valid <= finish_valid && finish_send && last_copy;
      free_valid <= finish_valid && finish_send && last_copy;
    end
  end

  always_ff @(posedge clk) begin
    eg_rsp_interface <= finish_interface;
    eg_rsp_ptr <= finish_send ? record_ptr : '0;
    eg_rsp_len <= finish_send ? record_len : '0;
    release_handle <= finish_handle;
    free_ptr <= record_ptr;
  end

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(decide_valid && decide_chained) || (finish_valid && finish_interface == decide_interface))
        else $error("chained transmit without its predecessor in the finish stage");
      assert (!(decide_valid && decide_chained && !decide_exhausted) || (finish_send && !finish_exhausted))
        else $error("chained transmit follows a finished batch");
    end
  end

endmodule
