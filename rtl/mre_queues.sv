// Interface queues: copy and transmit loops, descriptors, records and counts
//
// The copy links each batch behind its interface's tail descriptor and the
// transmit walks the queue from the head descriptor, one packet per request.
// Both meet in the interface state (heads, tails, successor map, non-empty flags);
// the records, the record cache and the reference counts serve the transmit.
module mre_queues
  import hessle_mre_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  input  logic                                eg_req_valid,
  output logic                                eg_req_ready,
  input  logic [INTERFACE_BITS-1:0]           eg_req_interface,
  input  logic                                transmit_hold,

  output logic                                eg_rsp_valid,
  output logic [INTERFACE_BITS-1:0]           eg_rsp_interface,
  output logic [PTR_BITS-1:0]                 eg_rsp_ptr,
  output logic [LEN_BITS-1:0]                 eg_rsp_len,
  output logic                                eg_rsp_last,
  output logic                                eg_rsp_empty,

  output logic                                eg_act_valid,
  output logic [INTERFACE_BITS-1:0]           eg_act_interface,

  output logic [BANKS-1:0]                    handle_available,
  output logic [BANKS-1:0][HANDLE_BITS-1:0]   handle_next,
  input  logic [BANKS-1:0]                    handle_take,
  output logic [BANKS-1:0]                    record_busy,

  input  logic                                record_valid,
  output logic                                record_ready,
  input  logic [HANDLE_BITS-1:0]              record_handle,
  input  logic [PTR_BITS-1:0]                 record_ptr,
  input  logic [LEN_BITS-1:0]                 record_len,
  input  logic [FANOUT_BITS-1:0]              record_fanout,
  input  logic                                record_link,
  input  logic [HANDLE_BITS-1:0]              record_tail,

  input  logic                                copy_valid,
  output logic                                copy_ready,
  input  logic [INTERFACE_BITS-1:0]           copy_interface,
  input  logic [HANDLE_BITS-1:0]              copy_first,
  input  logic [HANDLE_BITS-1:0]              copy_last,

  output logic                                free_valid,
  output logic [PTR_BITS-1:0]                 free_ptr,

  output logic                                copy_event,
  output logic                                transmit_event,
  output logic                                empty_event,

  output logic                                init_done
);

  // initialization
  logic                      init_valid;
  logic [6:0]                init_index;

  // interface state
  logic                      head_read_valid;
  logic [INTERFACE_BITS-1:0] head_read_interface;
  logic [DESC_BITS-1:0]      head_descriptor;
  logic [HANDLE_BITS-1:0]    head_handle;
  logic [HANDLE_BITS-1:0]    head_last;
  logic                      head_exhausted;
  logic                      head_write_valid;
  logic [INTERFACE_BITS-1:0] head_write_interface;
  logic [DESC_BITS-1:0]      head_write_descriptor;
  logic [HANDLE_BITS-1:0]    head_write_handle;
  logic [HANDLE_BITS-1:0]    head_write_last;
  logic                      head_write_exhausted;
  logic                      tail_read_valid;
  logic [INTERFACE_BITS-1:0] tail_read_interface;
  logic [DESC_BITS-1:0]      tail_descriptor;
  logic                      tail_write_valid;
  logic [INTERFACE_BITS-1:0] tail_write_interface;
  logic [DESC_BITS-1:0]      tail_write_descriptor;
  logic [DESC_BITS-1:0]      successor_query_entry;
  logic                      successor_entry;
  logic [DESC_BITS-1:0]      successor_query_finish;
  logic                      successor_finish;
  logic                      successor_set_valid;
  logic [DESC_BITS-1:0]      successor_set_descriptor;
  logic                      successor_clear_valid;
  logic [DESC_BITS-1:0]      successor_clear_descriptor;
  logic [INTERFACE_BITS-1:0] nonempty_query_interface;
  logic                      nonempty_query;
  logic [INTERFACE_BITS-1:0] nonempty_head_interface;
  logic                      nonempty_head;
  logic                      nonempty_set_valid;
  logic [INTERFACE_BITS-1:0] nonempty_set_interface;
  logic                      clear_valid;
  logic [INTERFACE_BITS-1:0] clear_interface;

  // descriptors
  logic                      descriptor_read_valid;
  logic                      descriptor_read_memory;
  logic [DESC_BITS-1:0]      descriptor_read_descriptor;
  logic [DESC_BITS-1:0]      descriptor_next;
  logic [HANDLE_BITS-1:0]    descriptor_first;
  logic [HANDLE_BITS-1:0]    descriptor_last;
  logic                      descriptor_single;
  logic                      link_valid;
  logic [DESC_BITS-1:0]      link_descriptor;
  logic [DESC_BITS-1:0]      link_next;
  logic [HANDLE_BITS-1:0]    link_first;
  logic [HANDLE_BITS-1:0]    link_last;
  logic                      link_room;
  logic                      descriptor_free_valid;
  logic [DESC_BITS-1:0]      descriptor_free;
  logic                      descriptor_free_room;
  logic [BANKS-1:0]          allocate_ready;
  logic [BANKS-1:0]          allocate_spare;
  logic                      allocate_valid;
  logic [BANK_BITS-1:0]      allocate_avoid_bank;
  logic [DESC_BITS-1:0]      allocate_descriptor;

  // records and counts
  logic                      send_valid;
  logic [HANDLE_BITS-1:0]    send_handle;
  logic                      cache_lookup_valid;
  logic [HANDLE_BITS-1:0]    cache_lookup_handle;
  logic                      cache_match;
  logic                      record_read_valid;
  logic [PTR_BITS-1:0]       store_ptr;
  logic [LEN_BITS-1:0]       store_len;
  logic [FANOUT_BITS-1:0]    store_fanout;
  logic [HANDLE_BITS-1:0]    store_next;
  logic [PTR_BITS-1:0]       sent_ptr;
  logic [LEN_BITS-1:0]       sent_len;
  logic [FANOUT_BITS-1:0]    sent_fanout;
  logic [HANDLE_BITS-1:0]    sent_next;
  logic                      last_copy;
  logic                      release_valid;
  logic [HANDLE_BITS-1:0]    release_handle;
  logic                      release_pressure;
  logic                      request_room;

  mre_queue_init u_init (
    .clk        (clk),
    .reset_n    (reset_n),
    .init_valid (init_valid),
    .init_index (init_index),
    .init_done  (init_done)
  );

  mre_interface_state u_interface_state (
    .clk                        (clk),
    .reset_n                    (reset_n),
    .scan_en                    (scan_en),
    .init_valid                 (init_valid),
    .init_index                 (init_index),
    .head_read_valid            (head_read_valid),
    .head_read_interface        (head_read_interface),
    .head_descriptor            (head_descriptor),
    .head_handle                (head_handle),
    .head_last                  (head_last),
    .head_exhausted             (head_exhausted),
    .head_write_valid           (head_write_valid),
    .head_write_interface       (head_write_interface),
    .head_write_descriptor      (head_write_descriptor),
    .head_write_handle          (head_write_handle),
    .head_write_last            (head_write_last),
    .head_write_exhausted       (head_write_exhausted),
    .tail_read_valid            (tail_read_valid),
    .tail_read_interface        (tail_read_interface),
    .tail_descriptor            (tail_descriptor),
    .tail_write_valid           (tail_write_valid),
    .tail_write_interface       (tail_write_interface),
    .tail_write_descriptor      (tail_write_descriptor),
    .successor_query_entry      (successor_query_entry),
    .successor_entry            (successor_entry),
    .successor_query_finish     (successor_query_finish),
    .successor_finish           (successor_finish),
    .successor_set_valid        (successor_set_valid),
    .successor_set_descriptor   (successor_set_descriptor),
    .successor_clear_valid      (successor_clear_valid),
    .successor_clear_descriptor (successor_clear_descriptor),
    .nonempty_query_interface   (nonempty_query_interface),
    .nonempty_query             (nonempty_query),
    .nonempty_head_interface    (nonempty_head_interface),
    .nonempty_head              (nonempty_head),
    .nonempty_set_valid         (nonempty_set_valid),
    .nonempty_set_interface     (nonempty_set_interface),
    .nonempty_clear_valid       (clear_valid),
    .nonempty_clear_interface   (clear_interface)
  );

  mre_descriptor_store u_descriptor_store (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .read_valid          (descriptor_read_valid),
    .read_memory         (descriptor_read_memory),
    .read_descriptor     (descriptor_read_descriptor),
    .read_next           (descriptor_next),
    .read_first          (descriptor_first),
    .read_last           (descriptor_last),
    .read_single         (descriptor_single),
    .link_valid          (link_valid),
    .link_descriptor     (link_descriptor),
    .link_next           (link_next),
    .link_first          (link_first),
    .link_last           (link_last),
    .link_room           (link_room),
    .free_valid          (descriptor_free_valid),
    .free_descriptor     (descriptor_free),
    .free_room           (descriptor_free_room),
    .allocate_ready      (allocate_ready),
    .allocate_spare      (allocate_spare),
    .allocate_valid      (allocate_valid),
    .allocate_avoid_bank (allocate_avoid_bank),
    .allocate_descriptor (allocate_descriptor)
  );

  mre_copy u_copy (
    .clk                        (clk),
    .reset_n                    (reset_n),
    .init_done                  (init_done),
    .copy_valid                 (copy_valid),
    .copy_ready                 (copy_ready),
    .copy_interface             (copy_interface),
    .copy_first                 (copy_first),
    .copy_last                  (copy_last),
    .tail_read_valid            (tail_read_valid),
    .tail_read_interface        (tail_read_interface),
    .tail_descriptor            (tail_descriptor),
    .tail_write_valid           (tail_write_valid),
    .tail_write_interface       (tail_write_interface),
    .tail_write_descriptor      (tail_write_descriptor),
    .allocate_ready             (allocate_ready),
    .allocate_spare             (allocate_spare),
    .allocate_valid             (allocate_valid),
    .allocate_avoid_bank        (allocate_avoid_bank),
    .allocate_descriptor        (allocate_descriptor),
    .link_room                  (link_room),
    .link_valid                 (link_valid),
    .link_descriptor            (link_descriptor),
    .link_next                  (link_next),
    .link_first                 (link_first),
    .link_last                  (link_last),
    .successor_set_valid        (successor_set_valid),
    .successor_set_descriptor   (successor_set_descriptor),
    .successor_clear_valid      (successor_clear_valid),
    .successor_clear_descriptor (successor_clear_descriptor),
    .nonempty_query_interface   (nonempty_query_interface),
    .nonempty_query             (nonempty_query),
    .nonempty_set_valid         (nonempty_set_valid),
    .nonempty_set_interface     (nonempty_set_interface),
    .transmit_clear_valid       (clear_valid),
    .transmit_clear_interface   (clear_interface),
    .eg_act_valid               (eg_act_valid),
    .eg_act_interface           (eg_act_interface),
    .copy_event                 (copy_event)
  );

  // Requests stop while frees could still overrun an overflow queue of the
  // descriptor or handle pools.
  assign request_room = descriptor_free_room && !release_pressure;

  mre_transmit u_transmit (
    .clk                        (clk),
    .reset_n                    (reset_n),
    .init_done                  (init_done),
    .eg_req_valid               (eg_req_valid),
    .eg_req_ready               (eg_req_ready),
    .eg_req_interface           (eg_req_interface),
    .transmit_hold              (transmit_hold),
    .request_room               (request_room),
    .eg_rsp_valid               (eg_rsp_valid),
    .eg_rsp_interface           (eg_rsp_interface),
    .eg_rsp_ptr                 (eg_rsp_ptr),
    .eg_rsp_len                 (eg_rsp_len),
    .eg_rsp_last                (eg_rsp_last),
    .eg_rsp_empty               (eg_rsp_empty),
    .head_read_valid            (head_read_valid),
    .head_read_interface        (head_read_interface),
    .head_descriptor            (head_descriptor),
    .head_handle                (head_handle),
    .head_last                  (head_last),
    .head_exhausted             (head_exhausted),
    .head_write_valid           (head_write_valid),
    .head_write_interface       (head_write_interface),
    .head_write_descriptor      (head_write_descriptor),
    .head_write_handle          (head_write_handle),
    .head_write_last            (head_write_last),
    .head_write_exhausted       (head_write_exhausted),
    .successor_query_entry      (successor_query_entry),
    .successor_entry            (successor_entry),
    .successor_query_finish     (successor_query_finish),
    .successor_finish           (successor_finish),
    .clear_valid                (clear_valid),
    .clear_interface            (clear_interface),
    .nonempty_head_interface    (nonempty_head_interface),
    .nonempty_head              (nonempty_head),
    .descriptor_read_valid      (descriptor_read_valid),
    .descriptor_read_memory     (descriptor_read_memory),
    .descriptor_read_descriptor (descriptor_read_descriptor),
    .descriptor_next            (descriptor_next),
    .descriptor_first           (descriptor_first),
    .descriptor_last            (descriptor_last),
    .descriptor_single          (descriptor_single),
    .descriptor_free_valid      (descriptor_free_valid),
    .descriptor_free            (descriptor_free),
    .send_valid                 (send_valid),
    .send_handle                (send_handle),
    .cache_lookup_valid         (cache_lookup_valid),
    .cache_lookup_handle        (cache_lookup_handle),
    .cache_match                (cache_match),
    .record_read_valid          (record_read_valid),
    .record_ptr                 (sent_ptr),
    .record_len                 (sent_len),
    .record_next                (sent_next),
    .last_copy                  (last_copy),
    .release_valid              (release_valid),
    .release_handle             (release_handle),
    .free_valid                 (free_valid),
    .free_ptr                   (free_ptr),
    .transmit_event             (transmit_event),
    .empty_event                (empty_event)
  );

  mre_record_store u_record_store (
    .clk              (clk),
    .reset_n          (reset_n),
    .handle_available (handle_available),
    .handle_next      (handle_next),
    .handle_take      (handle_take),
    .record_busy      (record_busy),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_handle    (record_handle),
    .record_ptr       (record_ptr),
    .record_len       (record_len),
    .record_fanout    (record_fanout),
    .record_link      (record_link),
    .record_tail      (record_tail),
    .read_valid       (record_read_valid),
    .read_handle      (send_handle),
    .read_ptr         (store_ptr),
    .read_len         (store_len),
    .read_fanout      (store_fanout),
    .read_next        (store_next),
    .release_valid    (release_valid),
    .release_handle   (release_handle),
    .release_pressure (release_pressure)
  );

  mre_record_cache u_record_cache (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .lookup_valid      (cache_lookup_valid),
    .lookup_handle     (cache_lookup_handle),
    .lookup_match      (cache_match),
    .store_ptr         (store_ptr),
    .store_len         (store_len),
    .store_fanout      (store_fanout),
    .store_next        (store_next),
    .record_ptr        (sent_ptr),
    .record_len        (sent_len),
    .record_fanout     (sent_fanout),
    .record_next       (sent_next),
    .invalidate_valid  (release_valid),
    .invalidate_handle (release_handle)
  );

  mre_refcount u_refcount (
    .clk         (clk),
    .reset_n     (reset_n),
    .init_valid  (init_valid),
    .init_index  (init_index),
    .read_valid  (send_valid),
    .read_handle (send_handle),
    .fanout      (sent_fanout),
    .last_copy   (last_copy)
  );

endmodule
