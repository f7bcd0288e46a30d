// Sessions unit: arrival, group picker, visit and interface picker
//
// Notifications join their group's session queue and set its active bit. Each
// cycle the group picker takes one active group, the visit turns its queue
// into a batch and fetches its fan-out row, and the interface picker issues
// one copy command per interface of the row. Configuration requests borrow
// the session tables for one slot cycle.
module mre_sessions
  import hessle_mre_pkg::*;
#(
  parameter int GROUPS = 512
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  input  logic                                pb_ntf_valid,
  output logic                                pb_ntf_ready,
  input  logic [PTR_BITS-1:0]                 pb_ntf_ptr,
  input  logic [LEN_BITS-1:0]                 pb_ntf_len,
  input  logic [PORT_GROUP_BITS-1:0]          pb_ntf_group,
  input  logic                                arrival_hold,

  input  logic [BANKS-1:0]                    handle_available,
  input  logic [BANKS-1:0][HANDLE_BITS-1:0]   handle_next,
  output logic [BANKS-1:0]                    handle_take,
  input  logic [BANKS-1:0]                    record_busy,

  output logic                                record_valid,
  input  logic                                record_ready,
  output logic [HANDLE_BITS-1:0]              record_handle,
  output logic [PTR_BITS-1:0]                 record_ptr,
  output logic [LEN_BITS-1:0]                 record_len,
  output logic [FANOUT_BITS-1:0]              record_fanout,
  output logic                                record_link,
  output logic [HANDLE_BITS-1:0]              record_tail,

  output logic                                copy_valid,
  input  logic                                copy_ready,
  output logic [INTERFACE_BITS-1:0]           copy_interface,
  output logic [HANDLE_BITS-1:0]              copy_first,
  output logic [HANDLE_BITS-1:0]              copy_last,

  input  logic                                group_request_valid,
  output logic                                group_request_ready,
  input  logic [1:0]                          group_request_op,
  input  logic [PORT_GROUP_BITS-1:0]          group_request_group,
  input  logic                                group_request_enable,
  input  logic [WEIGHT_BITS-1:0]              group_request_weight,
  input  logic [INTERFACES-1:0]               group_request_row,
  input  logic [FANOUT_BITS-1:0]              group_request_fanout,
  input  logic [2:0]                          group_request_word,
  output logic                                group_response_valid,
  output logic                                group_response_refused,
  output logic [31:0]                         group_response_data,

  output logic                                drop_valid,
  output logic [PTR_BITS-1:0]                 drop_ptr,
  output logic                                arrival_event,
  output logic                                drop_event,
  output logic                                init_done
);

  // Session tables ports
  logic                       tail_read_enable;
  logic [PORT_GROUP_BITS-1:0] tail_read_group;
  logic [HANDLE_BITS-1:0]     tail_read_handle;
  logic [FANOUT_BITS-1:0]     tail_read_fanout;
  logic                       tail_read_group_enable;
  logic                       tail_write_enable;
  logic [PORT_GROUP_BITS-1:0] tail_write_group;
  logic                       head_read_enable;
  logic [PORT_GROUP_BITS-1:0] head_read_group;
  logic [HANDLE_BITS-1:0]     head_read_first;
  logic [HANDLE_BITS-1:0]     head_read_last;
  logic [WEIGHT_BITS-1:0]     head_read_weight;
  logic [FANOUT_BITS-1:0]     head_read_fanout;
  logic                       head_write_enable;
  logic [PORT_GROUP_BITS-1:0] head_write_group;
  logic                       bitmap_enable;
  logic                       bitmap_write;
  logic [PORT_GROUP_BITS-1:0] bitmap_group;
  logic [INTERFACES-1:0]      bitmap_read_row;

  // Arrival
  logic                       arrival_tail_read_enable;
  logic [PORT_GROUP_BITS-1:0] arrival_tail_read_group;
  logic [PORT_GROUP_BITS-1:0] arrival_lookup_group;
  logic [PORT_GROUP_BITS-1:0] lookup_group;
  logic                       lookup_active;
  logic                       commit_valid;
  logic [PORT_GROUP_BITS-1:0] commit_group;
  logic [HANDLE_BITS-1:0]     commit_handle;
  logic                       commit_linked;
  logic                       arrival_busy;

  // Picker and visit
  logic                       pick_enable;
  logic                       pick_valid;
  logic [PORT_GROUP_BITS-1:0] pick_group;
  logic                       pick_long;
  logic                       pick_stage_valid;
  logic [PORT_GROUP_BITS-1:0] pick_stage_group;
  logic                       feedback_valid;
  logic [PORT_GROUP_BITS-1:0] feedback_group;
  logic [WEIGHT_BITS-1:0]     feedback_weight;
  logic                       visit_head_read_enable;
  logic [PORT_GROUP_BITS-1:0] visit_head_read_group;
  logic                       visit_bitmap_read_enable;
  logic [PORT_GROUP_BITS-1:0] visit_bitmap_read_group;
  logic                       row_room;
  logic [3:0]                 row_backlog;
  logic                       landing_valid;
  logic [PORT_GROUP_BITS-1:0] landing_group;
  logic [HANDLE_BITS-1:0]     landing_first;
  logic [HANDLE_BITS-1:0]     landing_last;
  logic [FANOUT_BITS-1:0]     landing_fanout;
  logic                       visit_busy;
  logic                       interface_busy;

  // Configuration
  logic                       clear_enables;
  logic [6:0]                 clear_address;
  logic                       config_inhibit;
  logic                       config_slot;
  logic [PORT_GROUP_BITS-1:0] config_group;
  logic                       group_busy;
  logic                       config_tail_read_enable;
  logic                       config_tail_write_enable;
  logic                       config_set_fanout;
  logic [FANOUT_BITS-1:0]     config_fanout;
  logic                       config_set_group_enable;
  logic                       config_group_enable;
  logic                       config_head_read_enable;
  logic                       config_head_write_enable;
  logic                       config_set_weight;
  logic [WEIGHT_BITS-1:0]     config_weight;
  logic                       config_set_head_fanout;
  logic                       config_bitmap_enable;
  logic                       config_bitmap_write;

  mre_arrival #(
    .GROUPS (GROUPS)
  ) u_arrival (
    .clk                    (clk),
    .reset_n                (reset_n),
    .pb_ntf_valid           (pb_ntf_valid),
    .pb_ntf_ready           (pb_ntf_ready),
    .pb_ntf_ptr             (pb_ntf_ptr),
    .pb_ntf_len             (pb_ntf_len),
    .pb_ntf_group           (pb_ntf_group),
    .arrival_hold           (arrival_hold),
    .config_slot            (config_slot),
    .tail_read_enable       (arrival_tail_read_enable),
    .tail_read_group        (arrival_tail_read_group),
    .tail_read_handle       (tail_read_handle),
    .tail_read_fanout       (tail_read_fanout),
    .tail_read_group_enable (tail_read_group_enable),
    .lookup_group           (arrival_lookup_group),
    .lookup_active          (lookup_active),
    .pick_previous_valid    (pick_stage_valid),
    .pick_previous_group    (pick_stage_group),
    .handle_available       (handle_available),
    .handle_next            (handle_next),
    .handle_take            (handle_take),
    .record_busy            (record_busy),
    .record_valid           (record_valid),
    .record_ready           (record_ready),
    .record_handle          (record_handle),
    .record_ptr             (record_ptr),
    .record_len             (record_len),
    .record_fanout          (record_fanout),
    .record_link            (record_link),
    .record_tail            (record_tail),
    .commit_valid           (commit_valid),
    .commit_group           (commit_group),
    .commit_handle          (commit_handle),
    .commit_linked          (commit_linked),
    .drop_valid             (drop_valid),
    .drop_ptr               (drop_ptr),
    .arrival_event          (arrival_event),
    .drop_event             (drop_event),
    .query_group            (config_group),
    .query_busy             (arrival_busy)
  );

  mre_group_picker #(
    .GROUPS (GROUPS)
  ) u_group_picker (
    .clk             (clk),
    .reset_n         (reset_n),
    .set_valid       (commit_valid),
    .set_group       (commit_group),
    .set_was_active  (commit_linked),
    .pick_enable     (pick_enable),
    .pick_valid      (pick_valid),
    .pick_group      (pick_group),
    .pick_long       (pick_long),
    .feedback_valid  (feedback_valid),
    .feedback_group  (feedback_group),
    .feedback_weight (feedback_weight),
    .row_write_valid (config_head_write_enable & config_set_head_fanout),
    .row_write_group (config_group),
    .row_write_long  (config_fanout > FANOUT_BITS'(3)),
    .lookup_group    (lookup_group),
    .lookup_active   (lookup_active)
  );

  assign lookup_group = config_slot ? config_group : arrival_lookup_group;

  mre_visit u_visit (
    .clk                (clk),
    .reset_n            (reset_n),
    .config_inhibit     (config_inhibit),
    .config_slot        (config_slot),
    .pick_valid         (pick_valid),
    .pick_group         (pick_group),
    .pick_long          (pick_long),
    .pick_enable        (pick_enable),
    .pick_stage_valid   (pick_stage_valid),
    .pick_stage_group   (pick_stage_group),
    .head_read_enable   (visit_head_read_enable),
    .head_read_group    (visit_head_read_group),
    .head_read_first    (head_read_first),
    .head_read_last     (head_read_last),
    .head_read_weight   (head_read_weight),
    .head_read_fanout   (head_read_fanout),
    .bitmap_read_enable (visit_bitmap_read_enable),
    .bitmap_read_group  (visit_bitmap_read_group),
    .row_room           (row_room),
    .row_backlog        (row_backlog),
    .landing_valid      (landing_valid),
    .landing_group      (landing_group),
    .landing_first      (landing_first),
    .landing_last       (landing_last),
    .landing_fanout     (landing_fanout),
    .feedback_valid     (feedback_valid),
    .feedback_group     (feedback_group),
    .feedback_weight    (feedback_weight),
    .query_group        (config_group),
    .query_busy         (visit_busy)
  );

  mre_interface_picker u_interface_picker (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .landing_valid  (landing_valid),
    .landing_group  (landing_group),
    .landing_first  (landing_first),
    .landing_last   (landing_last),
    .landing_fanout (landing_fanout),
    .landing_row    (bitmap_read_row),
    .row_room       (row_room),
    .row_backlog    (row_backlog),
    .copy_valid     (copy_valid),
    .copy_ready     (copy_ready),
    .copy_interface (copy_interface),
    .copy_first     (copy_first),
    .copy_last      (copy_last),
    .query_group    (config_group),
    .query_busy     (interface_busy)
  );

  assign group_busy = lookup_active | arrival_busy | visit_busy | interface_busy;

  mre_group_config u_group_config (
    .clk                         (clk),
    .reset_n                     (reset_n),
    .group_request_valid         (group_request_valid),
    .group_request_ready         (group_request_ready),
    .group_request_op            (group_request_op),
    .group_request_group         (group_request_group),
    .group_request_enable        (group_request_enable),
    .group_request_weight        (group_request_weight),
    .group_request_fanout        (group_request_fanout),
    .group_request_word          (group_request_word),
    .group_response_valid        (group_response_valid),
    .group_response_refused      (group_response_refused),
    .group_response_data         (group_response_data),
    .init_done                   (init_done),
    .clear_enables               (clear_enables),
    .clear_address               (clear_address),
    .config_inhibit              (config_inhibit),
    .config_slot                 (config_slot),
    .config_group                (config_group),
    .group_busy                  (group_busy),
    .tail_read_enable            (config_tail_read_enable),
    .tail_read_fanout            (tail_read_fanout),
    .tail_read_group_enable      (tail_read_group_enable),
    .tail_write_enable           (config_tail_write_enable),
    .tail_write_set_fanout       (config_set_fanout),
    .tail_write_fanout           (config_fanout),
    .tail_write_set_group_enable (config_set_group_enable),
    .tail_write_group_enable     (config_group_enable),
    .head_read_enable            (config_head_read_enable),
    .head_read_weight            (head_read_weight),
    .head_write_enable           (config_head_write_enable),
    .head_write_set_weight       (config_set_weight),
    .head_write_weight           (config_weight),
    .head_write_set_fanout       (config_set_head_fanout),
    .bitmap_enable               (config_bitmap_enable),
    .bitmap_write                (config_bitmap_write),
    .bitmap_read_row             (bitmap_read_row)
  );

  // Table port sharing. The slot keeps the traffic clients off every port the
  // configuration access uses, so the configuration side simply wins. Field
  // masks do not depend on the record ready, only the write enables do.
  assign tail_read_enable = arrival_tail_read_enable | config_tail_read_enable;
  assign tail_read_group = config_slot ? config_group : arrival_tail_read_group;
  assign tail_write_enable = commit_valid | config_tail_write_enable;
  assign tail_write_group = config_slot ? config_group : commit_group;
  assign head_read_enable = visit_head_read_enable | config_head_read_enable;
  assign head_read_group = config_slot ? config_group : visit_head_read_group;
  assign head_write_enable = commit_valid | config_head_write_enable;
  assign head_write_group = config_slot ? config_group : commit_group;
  assign bitmap_enable = visit_bitmap_read_enable | config_bitmap_enable;
  assign bitmap_write = config_slot & config_bitmap_write;
  assign bitmap_group = config_slot ? config_group : visit_bitmap_read_group;

  mre_session_tables #(
    .GROUPS (GROUPS)
  ) u_session_tables (
    .clk                         (clk),
    .tail_read_enable            (tail_read_enable),
    .tail_read_group             (tail_read_group),
    .tail_read_handle            (tail_read_handle),
    .tail_read_fanout            (tail_read_fanout),
    .tail_read_group_enable      (tail_read_group_enable),
    .tail_write_enable           (tail_write_enable),
    .tail_write_group            (tail_write_group),
    .tail_write_set_handle       (~config_slot),
    .tail_write_handle           (commit_handle),
    .tail_write_set_fanout       (config_slot & config_set_fanout),
    .tail_write_fanout           (config_fanout),
    .tail_write_set_group_enable (config_slot & config_set_group_enable),
    .tail_write_group_enable     (config_group_enable),
    .clear_enables               (clear_enables),
    .clear_address               (clear_address),
    .head_read_enable            (head_read_enable),
    .head_read_group             (head_read_group),
    .head_read_first             (head_read_first),
    .head_read_last              (head_read_last),
    .head_read_weight            (head_read_weight),
    .head_read_fanout            (head_read_fanout),
    .head_write_enable           (head_write_enable),
    .head_write_group            (head_write_group),
    .head_write_set_first        (~config_slot & ~commit_linked),
    .head_write_first            (commit_handle),
    .head_write_set_last         (~config_slot),
    .head_write_last             (commit_handle),
    .head_write_set_weight       (config_slot & config_set_weight),
    .head_write_weight           (config_weight),
    .head_write_set_fanout       (config_slot & config_set_head_fanout),
    .head_write_fanout           (config_fanout),
    .bitmap_enable               (bitmap_enable),
    .bitmap_write                (bitmap_write),
    .bitmap_group                (bitmap_group),
    .bitmap_write_row            (group_request_row),
    .bitmap_read_row             (bitmap_read_row)
  );

  // Port sharing relies on the slot
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(config_slot && (arrival_tail_read_enable || commit_valid || visit_head_read_enable || visit_bitmap_read_enable)))
        else $error("sessions: traffic access during a configuration slot");
      assert (!(clear_enables && (commit_valid || config_tail_write_enable)))
        else $error("sessions: tail write during the enable clear");
    end
  end

endmodule
