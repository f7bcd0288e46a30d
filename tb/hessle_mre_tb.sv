`timescale 1ns/1ps

// Self-checking top-level testbench of hessle_mre
module hessle_mre_tb;

  // figures of the interface specification
  localparam int INTERFACES = 256;
  localparam int PORT_GROUPS = 1024;
  localparam int HANDLES = 1024;
  // accepted notifications that may wait for a handle (interface spec, Notifications)
  localparam int HELD_NOTIFICATIONS = 3;
  localparam int RELEASE_DEPTH = 32;
  localparam int RELEASE_RESERVE = 10;
  localparam int RESPONSE_LIMIT = 9;
  localparam int INIT_LIMIT = 140;
  // performance limits, cycles per 1,000 events and cycles
  localparam real COPY_LIMIT = 1000.0;
  localparam real TRANSMIT_LIMIT = 1000.0;
  localparam real ARRIVAL_LIMIT = 1500.0;
  localparam int ARRIVAL_LATENCY_LIMIT = 13;
  localparam logic [31:0] ID_VALUE = 32'h4D52_4501;

  // register offsets
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_GROUPS = 16'h0004;
  localparam logic [15:0] REG_CONTROL = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_GROUP_SELECT = 16'h0010;
  localparam logic [15:0] REG_GROUP_CONFIG = 16'h0014;
  localparam logic [15:0] REG_ROW_COMMIT = 16'h0018;
  localparam logic [15:0] REG_ROW_STAGE = 16'h0020;
  localparam logic [15:0] REG_ROW_READ = 16'h0040;
  localparam logic [15:0] REG_ARRIVAL_COUNT = 16'h0080;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0084;
  localparam logic [15:0] REG_COPY_COUNT = 16'h0088;
  localparam logic [15:0] REG_TRANSMIT_COUNT = 16'h008C;
  localparam logic [15:0] REG_EMPTY_COUNT = 16'h0090;
  localparam logic [15:0] REG_RELEASE_COUNT = 16'h0094;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // bench limits
  localparam int WINDOW_EVENTS = 2400;
  localparam int COPY_WINDOW_CYCLES = 2400;
  localparam int MAX_PACKETS = 1 << 17;
  localparam int MAX_ERRORS = 20;
  localparam int AXI_TIMEOUT = 600;

  // packet states
  localparam int PACKET_NONE = 0;
  localparam int PACKET_QUEUED = 1;
  localparam int PACKET_DROPPED = 2;
  localparam int PACKET_EITHER = 3;
  localparam int PACKET_FORGOTTEN = 4;

  // request kinds, fixed when the request is offered
  localparam int REQUEST_PACKET = 0;
  localparam int REQUEST_EMPTY = 1;
  localparam int REQUEST_STALE = 2;
  localparam int REQUEST_SPECULATIVE = 3;

  // scheduler modes
  localparam int SCHEDULE_OFF = 0;
  localparam int SCHEDULE_TRACKED = 1;
  localparam int SCHEDULE_SAME = 2;
  localparam int SCHEDULE_DIRECTED = 3;
  localparam int SCHEDULE_HELD = 4;
  localparam int SCHEDULE_HOG = 5;

  // release port modes
  localparam int RELEASE_READY = 0;
  localparam int RELEASE_RANDOM = 1;
  localparam int RELEASE_HELD = 2;

  // register writes whose effect the scoreboard follows
  localparam int EFFECT_GROUP = 1;
  localparam int EFFECT_COMMIT = 2;
  localparam int EFFECT_ENGINE = 3;

  // ports
  logic clk;
  logic rst_n;
  logic rst_axi_n;
  logic clk_axi_en;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic pb_ntf_valid;
  logic pb_ntf_ready;
  logic [23:0] pb_ntf_ptr;
  logic [13:0] pb_ntf_len;
  logic [9:0] pb_ntf_group;
  logic pb_rel_valid;
  logic pb_rel_ready;
  logic [23:0] pb_rel_ptr;
  logic eg_req_valid;
  logic eg_req_ready;
  logic [7:0] eg_req_interface;
  logic eg_rsp_valid;
  logic [7:0] eg_rsp_interface;
  logic [23:0] eg_rsp_ptr;
  logic [13:0] eg_rsp_len;
  logic eg_rsp_last;
  logic eg_rsp_empty;
  logic eg_act_valid;
  logic [7:0] eg_act_interface;
  logic eg_reset;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  hessle_mre dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_axi_n        (rst_axi_n),
    .clk_axi_en       (clk_axi_en),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pb_ntf_valid     (pb_ntf_valid),
    .pb_ntf_ready     (pb_ntf_ready),
    .pb_ntf_ptr       (pb_ntf_ptr),
    .pb_ntf_len       (pb_ntf_len),
    .pb_ntf_group     (pb_ntf_group),
    .pb_rel_valid     (pb_rel_valid),
    .pb_rel_ready     (pb_rel_ready),
    .pb_rel_ptr       (pb_rel_ptr),
    .eg_req_valid     (eg_req_valid),
    .eg_req_ready     (eg_req_ready),
    .eg_req_interface (eg_req_interface),
    .eg_rsp_valid     (eg_rsp_valid),
    .eg_rsp_interface (eg_rsp_interface),
    .eg_rsp_ptr       (eg_rsp_ptr),
    .eg_rsp_len       (eg_rsp_len),
    .eg_rsp_last      (eg_rsp_last),
    .eg_rsp_empty     (eg_rsp_empty),
    .eg_act_valid     (eg_act_valid),
    .eg_act_interface (eg_act_interface),
    .eg_reset         (eg_reset),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp)
  );

  // run control
  string test_name;
  string run_names[15] = '{"workload", "latency", "fanout1", "fanout256", "same_interface", "bank", "drops", "exhaust",
                            "backpressure", "config", "reset_core", "reset_axi", "old_heads", "visits", "reset_edge"};
  int run_index;
  bit run_started;
  bit run_finished;
  int seed;
  int watchdog_cycles;
  int debug_level;
  int error_count;
  int cycle;
  real period_ns;
  longint unsigned random_state;

  // configuration model
  int groups_built;
  bit group_used[PORT_GROUPS];
  bit group_enable[PORT_GROUPS];
  int group_weight[PORT_GROUPS];
  int group_fanout[PORT_GROUPS];
  bit [255:0] group_row[PORT_GROUPS];
  bit group_locked[PORT_GROUPS];
  int group_accepts[PORT_GROUPS];
  bit engine_enabled;
  int selected_group;
  bit [31:0] stage_words[8];
  bit stage_known;
  int class_groups[8][$];

  // pending register effect, closed by the monitor at the first edge with s_axi_bvalid
  bit effect_open;
  int effect_kind;
  int effect_group;
  bit effect_enable;
  int effect_weight;
  bit [255:0] effect_row;
  bit effect_engine;
  int effect_closed_cycle;

  // packets by serial number, whose pointer is the serial plus a random base
  logic [23:0] pointer_base;
  int next_serial;
  int packet_state[];
  int packet_group[];
  int packet_length[];
  int packet_copies_left[];
  int packet_copies_sent[];
  int packet_next_in_group[];
  int packet_accept_cycle[];
  bit packet_released[];
  bit [255:0] packet_row[];
  bit [255:0] packet_sent[];
  int group_first[PORT_GROUPS];
  int group_last[PORT_GROUPS];
  int last_delivered[INTERFACES][PORT_GROUPS];
  int unresolved_packets;
  int definite_handles;
  int owed_releases;

  // scheduler view of the interfaces
  bit tracked[INTERFACES];
  bit stale[INTERFACES];
  int inflight[INTERFACES];
  int speculative_inflight[INTERFACES];
  int relaxed_until[INTERFACES];
  int pending[INTERFACES];
  int last_act_cycle[INTERFACES];
  int request_interface[$];
  int request_cycle[$];
  int request_kind[$];

  // counts since the last core reset, compared with the counters
  int model_arrivals;
  int model_drops;
  int model_transmits;
  int model_empties;
  int model_releases;
  int model_activations;
  int total_notifications;
  int total_transmits;
  int total_releases;

  // notification source
  int notify_percent;
  int drop_percent;
  int traffic_groups[$];
  int drop_groups[$];
  int directed_groups[$];
  bit notification_taken;
  int notification_serial;
  bit notification_directed;
  int directed_launched;
  int directed_accepted;
  int last_directed_cycle;
  // notifications at a fixed spacing, one entry per group
  int spaced_groups[$];
  int spaced_every[$];
  int spaced_next[$];

  // egress scheduler
  int schedule_mode;
  int schedule_pointer;
  bit schedule_random_start;
  int request_percent;
  int empty_probe_percent;
  int same_interface;
  int recent_same_accepts[$];
  int directed_requests[$];
  int directed_first;
  bit request_taken;
  int offered_kind;
  bit offered_sure;

  // release port
  int release_mode;
  int release_percent;
  int release_held_since;
  int owed_full_since;
  int owed_peak;
  bit overflow_reported;
  int last_transfer_cycle;

  // resets
  int core_phase;
  int core_low_edges;
  int core_rise_edges;
  int core_reset_rise_cycle;
  bit core_judging;
  bit core_ever_released;
  bit core_quiet_reported;
  int axi_low_edges;
  bit axi_quiet_reported;
  bit axi_abort;
  int axi_reset_transfers;
  int axi_last_read_cycle;
  bit axi_request_valid;
  int axi_request_kind;
  logic [15:0] axi_request_address;
  logic [31:0] axi_request_data;
  logic [3:0] axi_request_strobe;
  bit axi_request_immediate;
  bit axi_request_check;
  string axi_request_what;
  logic [31:0] axi_expected_data;
  logic [31:0] axi_expected_mask;
  logic [1:0] axi_expected_response;
  bit axi_result_done;
  logic [1:0] axi_result_response;
  logic [1:0] axi_result_read_response;
  logic [31:0] axi_result_data;
  int last_packet_response_cycle;
  int last_request_cycle;
  int handles_before_edge;

  // measurements
  bit arrival_meter_on;
  int arrival_window_start;
  int arrival_window_events;
  int arrival_windows;
  real arrival_worst;
  bit transmit_meter_on;
  int transmit_streak_start;
  int transmit_window_start;
  int transmit_window_events;
  int transmit_windows;
  real transmit_worst;
  int copy_windows;
  real copy_worst;
  string copy_misses;
  bit old_heads_meter;
  int old_heads_cycles;
  int old_heads_offered;
  int old_heads_accepted;
  int old_heads_packets;
  int old_heads_empties;
  bit latency_probe;
  int probe_transmit_latency;
  int probe_arrival_latency;
  int response_latency_worst;
  int refused_commits;

  // scheduler that follows eg_act, eg_rsp_last, eg_rsp_empty and eg_reset alone
  bit held[INTERFACES];
  int held_depth;
  bit held_exact;
  bit held_drain;
  int held_pointer;
  int priority_interfaces[$];
  int priority_threshold;
  int priority_pointer;
  bit directed_held_only;
  int directed_skipped;
  // A scheduler written before eg_reset existed keeps its view across a core reset.
  bit legacy_view;

  // eg_reset and the requests it cuts off
  bit eg_reset_high;
  bit eg_reset_reported;
  int eg_reset_rise_cycle;
  int eg_reset_fall_cycle;
  bit ledger_on;
  int ledger_interface[$];
  int ledger_cycle[$];
  int ledger_answered;
  int ledger_dropped;

  // events on one interface during an ordering trial
  int order_interface;
  bit order_recording;
  int order_request_cycles[$];
  int order_response_cycles[$];
  int order_response_kinds[$];
  int order_act_cycles[$];
  int order_misses;
  string order_hits;

  // eg_act and packet responses seen during a visits case
  bit visit_recording;
  int visit_act_cycles[$];
  int visit_act_interfaces[$];
  int visit_packet_cycles[$];
  int visit_packet_interfaces[$];
  int visit_packet_serials[$];

  // notifications offered at set cycles
  int timed_groups[$];
  int timed_cycles[$];

  // transfers taken while the core was in reset, and the readies at the first edges
  int reset_taken_notifications;
  int reset_taken_requests;
  int reset_edge_misses;
  string reset_notification_readies;
  string reset_request_readies;

  // bank_hog placement, stream, drain and measuring window
  bit hog_stream;
  bit hog_park_drain;
  int hog_pointer;
  int hog_group;
  int hog_park_group;
  int hog_park_interface;
  int hog_single_groups[$];
  int hog_single_next;
  int hog_drop_group;
  int hog_offered;
  int hog_single_interface;
  int hog_stream_start;
  int hog_credit;
  int hog_sent_on[INTERFACES];
  int hog_packets;
  bit hog_drain;
  bit hog_idle_share;
  bit group_hog[PORT_GROUPS];
  int hog_interfaces[$];
  int hog_window_state;
  int hog_window_start;
  int hog_window_end;
  int hog_window_arrivals;
  int hog_window_reads;
  int hog_window_unoffered;
  int hog_window_peak;

  // The directed case under way, its step and the packets it is built on. The
  // bench only sets these. The probe build (tb/hessle_mre_probes.sv) reads them
  // to confirm from inside the engine that each step reached its case.
  string case_name;
  string case_step;
  int case_first;
  int case_second;
  int case_serials[$];

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ------------------------------------------------------------------
  // reporting and random numbers

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void fail_now(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // ------------------------------------------------------------------
  // packets and scoreboard

  function automatic logic [23:0] pointer_of(int serial);
    return pointer_base + 24'(serial);
  endfunction

  function automatic int serial_of(logic [23:0] pointer);
    logic [23:0] offset;
    offset = pointer - pointer_base;
    if (int'(offset) >= next_serial) begin
      return -1;
    end
    return int'(offset);
  endfunction

  function automatic void add_pending(bit [255:0] row, int delta);
    for (int i = 0; i < INTERFACES; i++) begin
      if (row[i]) begin
        pending[i] += delta;
      end
    end
  endfunction

  function automatic bit is_relaxed(int iface);
    return speculative_inflight[iface] > 0 || cycle < relaxed_until[iface];
  endfunction

  function automatic void accept_notification(int serial, int group);
    bit queue_before;
    bit queue_after;
    int state;
    if (!engine_enabled && !(effect_open && effect_kind == EFFECT_ENGINE)) begin
      report_error("notification accepted while CONTROL.ENGINE_ENABLE is 0");
    end
    // a handle can only come free through a request taken shortly before
    if (definite_handles >= HANDLES + HELD_NOTIFICATIONS && cycle - last_request_cycle > RESPONSE_LIMIT + 4) begin
      report_error("notification accepted with all 1,024 handles in use and the arrival pipeline full");
    end
    if (serial < 0 || packet_state[serial] != PACKET_NONE) begin
      report_error("bench lost track of the offered notification");
      return;
    end
    if (group >= groups_built) begin
      state = PACKET_DROPPED;
    end else begin
      queue_before = group_enable[group] && group_fanout[group] > 0;
      queue_after = queue_before;
      if (effect_open && effect_kind == EFFECT_GROUP && effect_group == group) begin
        queue_after = effect_enable && group_fanout[group] > 0;
      end
      if (effect_open && effect_kind == EFFECT_COMMIT && effect_group == group) begin
        report_error($sformatf("bench offered group %0d while committing its row", group));
      end
      // accepted while a GROUP_CONFIG write is in flight, so either outcome counts
      if (queue_before != queue_after) begin
        state = PACKET_EITHER;
      end else begin
        state = queue_before ? PACKET_QUEUED : PACKET_DROPPED;
      end
    end
    packet_state[serial] = state;
    packet_accept_cycle[serial] = cycle;
    group_accepts[group]++;
    total_notifications++;
    if (notification_directed) begin
      directed_accepted++;
      last_directed_cycle = cycle;
    end
    if (state == PACKET_DROPPED) begin
      model_drops++;
      owed_releases++;
      return;
    end
    packet_row[serial] = group_row[group];
    packet_copies_left[serial] = group_fanout[group];
    packet_next_in_group[serial] = -1;
    if (group_last[group] >= 0) begin
      packet_next_in_group[group_last[group]] = serial;
    end else begin
      group_first[group] = serial;
    end
    group_last[group] = serial;
    add_pending(packet_row[serial], 1);
    if (same_interface >= 0 && packet_row[serial][same_interface]) begin
      recent_same_accepts.push_back(cycle);
    end
    unresolved_packets++;
    if (state == PACKET_QUEUED) begin
      model_arrivals++;
      definite_handles++;
    end
  endfunction

  function automatic void resolve_dropped(int serial);
    packet_state[serial] = PACKET_DROPPED;
    add_pending(packet_row[serial], -1);
    unresolved_packets--;
    model_drops++;
  endfunction

  function automatic void deliver(int iface, logic [23:0] pointer, logic [13:0] length);
    int serial;
    int group;
    int candidate;
    serial = serial_of(pointer);
    if (serial < 0 || packet_state[serial] == PACKET_NONE) begin
      report_error($sformatf("interface %0d sent pointer %h, which was never accepted", iface, pointer));
      return;
    end
    group = packet_group[serial];
    if (packet_state[serial] == PACKET_DROPPED) begin
      report_error($sformatf("interface %0d sent packet %0d of group %0d, which was dropped", iface, serial, group));
      return;
    end
    if (packet_state[serial] == PACKET_FORGOTTEN) begin
      report_error($sformatf("interface %0d sent packet %0d, discarded by a core reset", iface, serial));
      return;
    end
    if (packet_released[serial]) begin
      report_error($sformatf("interface %0d sent packet %0d after its pointer was released", iface, serial));
      return;
    end
    if (!packet_row[serial][iface]) begin
      report_error($sformatf("interface %0d sent packet %0d of group %0d, not in the row it was accepted with", iface, serial, group));
      return;
    end
    if (packet_sent[serial][iface]) begin
      report_error($sformatf("interface %0d sent packet %0d a second time", iface, serial));
      return;
    end
    if (int'(length) != packet_length[serial]) begin
      report_error($sformatf("packet %0d sent with length %0d, accepted with %0d", serial, length, packet_length[serial]));
    end

    // per interface and group, packets leave in acceptance order
    if (last_delivered[iface][group] < 0) begin
      candidate = group_first[group];
    end else begin
      candidate = packet_next_in_group[last_delivered[iface][group]];
    end
    while (candidate >= 0 && candidate != serial) begin
      if (packet_row[candidate][iface] && !packet_sent[candidate][iface]) begin
        if (packet_state[candidate] == PACKET_EITHER) begin
          resolve_dropped(candidate);
          owed_releases++;
        end else if (packet_state[candidate] == PACKET_QUEUED) begin
          report_error($sformatf("interface %0d sent packet %0d of group %0d ahead of packet %0d", iface, serial, group, candidate));
        end
      end
      candidate = packet_next_in_group[candidate];
    end
    if (candidate < 0) begin
      report_error($sformatf("interface %0d sent packet %0d of group %0d out of order", iface, serial, group));
      return;
    end
    last_delivered[iface][group] = serial;

    if (packet_state[serial] == PACKET_EITHER) begin
      packet_state[serial] = PACKET_QUEUED;
      model_arrivals++;
      definite_handles++;
    end
    packet_sent[serial][iface] = 1'b1;
    packet_copies_left[serial]--;
    packet_copies_sent[serial]++;
    pending[iface]--;
    if (packet_copies_left[serial] == 0) begin
      unresolved_packets--;
      definite_handles--;
      owed_releases++;
    end
  endfunction

  function automatic void release_pointer(logic [23:0] pointer);
    int serial;
    serial = serial_of(pointer);
    model_releases++;
    total_releases++;
    if (serial < 0 || packet_state[serial] == PACKET_NONE) begin
      report_error($sformatf("pointer %h released, never accepted", pointer));
      return;
    end
    if (packet_released[serial]) begin
      report_error($sformatf("pointer %h (packet %0d) released twice", pointer, serial));
      return;
    end
    packet_released[serial] = 1'b1;
    case (packet_state[serial])
      PACKET_FORGOTTEN: begin
        report_error($sformatf("pointer %h released after a core reset discarded it", pointer));
      end
      PACKET_DROPPED: begin
        owed_releases--;
      end
      PACKET_EITHER: begin
        resolve_dropped(serial);
      end
      default: begin
        // the release may share the edge of the last response, never precede it
        if (packet_copies_left[serial] != 0) begin
          report_error($sformatf("pointer %h (packet %0d, group %0d) released with %0d copies still to send",
                                 pointer, serial, packet_group[serial], packet_copies_left[serial]));
        end else begin
          owed_releases--;
        end
      end
    endcase
  endfunction

  // the scheduler keeps its view; everything else of the core is gone
  function automatic void forget_core_state();
    for (int serial = 0; serial < next_serial; serial++) begin
      if (packet_state[serial] != PACKET_NONE && packet_state[serial] != PACKET_FORGOTTEN && !packet_released[serial]) begin
        packet_state[serial] = PACKET_FORGOTTEN;
      end
    end
    for (int i = 0; i < INTERFACES; i++) begin
      pending[i] = 0;
      inflight[i] = 0;
      speculative_inflight[i] = 0;
      relaxed_until[i] = 0;
      stale[i] = tracked[i];
      for (int g = 0; g < PORT_GROUPS; g++) begin
        last_delivered[i][g] = -1;
      end
    end
    for (int g = 0; g < PORT_GROUPS; g++) begin
      group_first[g] = -1;
      group_last[g] = -1;
      group_enable[g] = 1'b0;
    end
    request_interface.delete();
    request_cycle.delete();
    request_kind.delete();
    recent_same_accepts.delete();
    unresolved_packets = 0;
    definite_handles = 0;
    owed_releases = 0;
    model_arrivals = 0;
    model_drops = 0;
    model_transmits = 0;
    model_empties = 0;
    model_releases = 0;
    model_activations = 0;
    engine_enabled = 1'b0;
    if (effect_open) begin
      report_error("bench left a register write open across a core reset");
      effect_open = 1'b0;
    end
    if (eg_req_valid) begin
      classify_request(int'(eg_req_interface));
    end
    arrival_window_start = -1;
    transmit_streak_start = -1;
    transmit_window_start = -1;
  endfunction

  // ------------------------------------------------------------------
  // egress side

  function automatic void classify_request(int iface);
    offered_sure = 1'b0;
    if (stale[iface]) begin
      offered_kind = pending[iface] == 0 ? REQUEST_STALE : REQUEST_SPECULATIVE;
    end else if (tracked[iface] && inflight[iface] == 0) begin
      offered_kind = REQUEST_PACKET;
      offered_sure = 1'b1;
    end else if (!tracked[iface] && inflight[iface] == 0 && pending[iface] == 0) begin
      offered_kind = REQUEST_EMPTY;
    end else begin
      offered_kind = REQUEST_SPECULATIVE;
    end
  endfunction

  function automatic void push_request();
    int iface;
    int kind;
    iface = int'(eg_req_interface);
    kind = offered_kind;
    if (kind == REQUEST_EMPTY && pending[iface] != 0) begin
      kind = REQUEST_SPECULATIVE;
    end
    request_interface.push_back(iface);
    request_cycle.push_back(cycle);
    request_kind.push_back(kind);
    inflight[iface]++;
    last_request_cycle = cycle;
    if (kind == REQUEST_SPECULATIVE) begin
      speculative_inflight[iface]++;
    end
  endfunction

  function automatic void take_response(output bit packet_response);
    int iface;
    int accepted;
    int kind;
    int latency;
    int serial;
    packet_response = 1'b0;
    if (request_interface.size() == 0) begin
      report_error("eg_rsp_valid without an outstanding request");
      return;
    end
    iface = request_interface.pop_front();
    accepted = request_cycle.pop_front();
    kind = request_kind.pop_front();
    // edges from the one that took the request to the one that sees the response
    latency = cycle - accepted;
    if (latency > RESPONSE_LIMIT) begin
      report_error($sformatf("response for interface %0d came %0d cycles after the request", iface, latency));
    end
    if (latency > response_latency_worst) begin
      response_latency_worst = latency;
    end
    if (latency_probe && latency > probe_transmit_latency) begin
      probe_transmit_latency = latency;
    end
    if (int'(eg_rsp_interface) != iface) begin
      report_error($sformatf("response names interface %0d, the oldest request was for %0d", eg_rsp_interface, iface));
    end
    inflight[iface]--;
    if (kind == REQUEST_SPECULATIVE) begin
      speculative_inflight[iface]--;
      relaxed_until[iface] = cycle + 32;
    end

    if (eg_rsp_empty) begin
      model_empties++;
      if (eg_rsp_last || eg_rsp_ptr != '0 || eg_rsp_len != '0) begin
        report_error($sformatf("empty response for interface %0d with last, pointer or length set", iface));
      end
      if (kind == REQUEST_PACKET && !is_relaxed(iface)) begin
        report_error($sformatf("interface %0d was tracked non-empty but answered empty", iface));
      end
      stale[iface] = 1'b0;
      tracked[iface] = 1'b0;
      return;
    end

    packet_response = 1'b1;
    model_transmits++;
    total_transmits++;
    last_packet_response_cycle = cycle;
    if (kind == REQUEST_EMPTY || kind == REQUEST_STALE) begin
      serial = serial_of(eg_rsp_ptr);
      if (serial >= 0 && packet_state[serial] != PACKET_NONE && packet_accept_cycle[serial] >= accepted) begin
        relaxed_until[iface] = cycle + 32;
      end else if (kind == REQUEST_STALE) begin
        report_error($sformatf("interface %0d, emptied by the core reset, answered with a packet", iface));
      end else begin
        report_error($sformatf("interface %0d answered with a packet although none was pending", iface));
      end
    end else if (!tracked[iface] && !is_relaxed(iface)) begin
      report_error($sformatf("interface %0d sent a packet while tracked empty (no eg_act)", iface));
    end
    deliver(iface, eg_rsp_ptr, eg_rsp_len);
    if (eg_rsp_last) begin
      tracked[iface] = 1'b0;
      stale[iface] = 1'b0;
    end
  endfunction

  function automatic void take_activation();
    int iface;
    iface = int'(eg_act_interface);
    model_activations++;
    last_act_cycle[iface] = cycle;
    if (stale[iface]) begin
      stale[iface] = 1'b0;
    end else if (tracked[iface] && !is_relaxed(iface)) begin
      report_error($sformatf("eg_act for interface %0d, which is already tracked non-empty", iface));
    end
    if (pending[iface] == 0 && !is_relaxed(iface)) begin
      report_error($sformatf("eg_act for interface %0d, which has no packet to come", iface));
    end
    tracked[iface] = 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // throughput windows

  function automatic void update_meters(bit notification_transfer, bit packet_response);
    bit arrival_offered;
    bit transmit_offered;
    real value;

    arrival_offered = arrival_meter_on && pb_ntf_valid && engine_enabled && unresolved_packets < HANDLES - 64 &&
                      owed_releases < 8 && pb_rel_ready;
    if (debug_level > 1 && arrival_window_start >= 0 && !arrival_offered) begin
      $display("DEBUG arrival window restarted at cycle %0d: valid %0d, unresolved %0d, releases owed %0d", cycle,
               pb_ntf_valid, unresolved_packets, owed_releases);
    end
    if (!arrival_offered) begin
      arrival_window_start = -1;
    end else if (notification_transfer) begin
      if (arrival_window_start < 0) begin
        arrival_window_start = cycle;
        arrival_window_events = 0;
      end else begin
        arrival_window_events++;
        if (arrival_window_events == WINDOW_EVENTS) begin
          value = real'(cycle - arrival_window_start) * 1000.0 / real'(WINDOW_EVENTS);
          $display("INFO arrival window ending at cycle %0d: %0.1f cycles per 1,000", cycle, value);
          arrival_windows++;
          if (value > arrival_worst) begin
            arrival_worst = value;
          end
          arrival_window_start = cycle;
          arrival_window_events = 0;
        end
      end
    end

    transmit_offered = transmit_meter_on && eg_req_valid && offered_sure && owed_releases < 8 && pb_rel_ready;
    if (debug_level > 0 && transmit_window_start >= 0 && transmit_offered && eg_req_ready !== 1'b1) begin
      $display("DEBUG offered request for interface %0d not taken at cycle %0d", eg_req_interface, cycle);
    end
    if (debug_level > 0 && transmit_window_start >= 0 && transmit_offered && !packet_response) begin
      $display("DEBUG no packet response at cycle %0d", cycle);
    end
    if (!transmit_offered) begin
      transmit_streak_start = -1;
      transmit_window_start = -1;
    end else begin
      if (transmit_streak_start < 0) begin
        transmit_streak_start = cycle;
      end
      if (packet_response && cycle - transmit_streak_start > RESPONSE_LIMIT + 2) begin
        if (transmit_window_start < 0) begin
          transmit_window_start = cycle;
          transmit_window_events = 0;
        end else begin
          transmit_window_events++;
          if (transmit_window_events == WINDOW_EVENTS) begin
            value = real'(cycle - transmit_window_start) * 1000.0 / real'(WINDOW_EVENTS);
            $display("INFO transmit window ending at cycle %0d: %0.1f cycles per 1,000", cycle, value);
            transmit_windows++;
            if (value > transmit_worst) begin
              transmit_worst = value;
            end
            transmit_window_start = cycle;
            transmit_window_events = 0;
          end
        end
      end
    end
  endfunction

  // the worst window of each figure against the limits of the specification
  function automatic void check_figures();
    if (arrival_windows > 0 && arrival_worst > ARRIVAL_LIMIT) begin
      report_error($sformatf("arrivals took %0.1f cycles per 1,000, above the limit of %0.0f", arrival_worst,
                             ARRIVAL_LIMIT));
    end
    if (transmit_windows > 0 && transmit_worst > TRANSMIT_LIMIT) begin
      report_error($sformatf("transmits took %0.1f cycles per 1,000, above the limit of %0.0f", transmit_worst,
                             TRANSMIT_LIMIT));
    end
    if (copy_windows > 0 && copy_worst > COPY_LIMIT) begin
      report_error($sformatf("copies took %0.1f cycles per 1,000, above the limit of %0.0f (%s)", copy_worst, COPY_LIMIT,
                             copy_misses));
    end
    if (probe_arrival_latency > ARRIVAL_LATENCY_LIMIT) begin
      report_error($sformatf("arrival latency of %0d cycles, above the limit of %0d", probe_arrival_latency,
                             ARRIVAL_LATENCY_LIMIT));
    end
  endfunction

  // ------------------------------------------------------------------
  // monitor, sampling every rising edge

  function automatic void check_core_quiet();
    if (core_quiet_reported) begin
      return;
    end
    if (pb_ntf_ready !== 1'b0 || eg_req_ready !== 1'b0 || pb_rel_valid !== 1'b0 || eg_rsp_valid !== 1'b0 ||
        eg_act_valid !== 1'b0) begin
      report_error("a ready or valid of the core ports is high during the core reset");
      core_quiet_reported = 1'b1;
    end
  endfunction

  // Both readies must be low at the edge at which the core reset acts, because
  // whatever that edge transfers is cleared by the same edge. Only the first
  // core reset of a test reports it, and the others are counted.
  function automatic void check_reset_edge();
    string taken;
    if (pb_ntf_ready === 1'b0 && eg_req_ready === 1'b0) begin
      return;
    end
    reset_edge_misses++;
    if (reset_edge_misses > 1) begin
      return;
    end
    taken = "";
    if (pb_ntf_valid === 1'b1 && pb_ntf_ready === 1'b1) begin
      taken = ", and a notification was taken there";
    end
    if (eg_req_valid === 1'b1 && eg_req_ready === 1'b1) begin
      taken = taken == "" ? ", and a request was taken there" : ", and a notification and a request were taken there";
    end
    report_error($sformatf("pb_ntf_ready is %b and eg_req_ready %b at the third edge after rst_n fell, at which the core reset acts%s",
                           pb_ntf_ready, eg_req_ready, taken));
  endfunction

  // rst_n acts two edges after it changes, so events at those two edges are still
  // judged. The third edge, at which the reset acts, is judged only for the
  // readies, and the outputs are quiet from the fourth.
  function automatic void track_core_reset();
    if (!rst_n) begin
      if (core_phase != 1) begin
        core_phase = 1;
        core_low_edges = 0;
        core_quiet_reported = 1'b0;
        reset_notification_readies = "";
        reset_request_readies = "";
      end
      core_low_edges++;
      if (core_low_edges <= 4) begin
        reset_notification_readies = {reset_notification_readies, $sformatf("%b", pb_ntf_ready)};
        reset_request_readies = {reset_request_readies, $sformatf("%b", eg_req_ready)};
      end
      if (core_low_edges == 3) begin
        if (core_ever_released) begin
          check_reset_edge();
        end
        forget_core_state();
      end
      if (core_low_edges >= 4) begin
        check_core_quiet();
      end
      core_judging = core_ever_released && core_low_edges <= 2;
    end else if (core_phase != 0) begin
      if (core_phase == 1) begin
        core_phase = 2;
        core_rise_edges = 0;
        core_reset_rise_cycle = cycle;
      end
      core_rise_edges++;
      if (core_rise_edges <= 2) begin
        check_core_quiet();
      end
      if (core_rise_edges >= 2) begin
        core_phase = 0;
        core_judging = 1'b1;
        core_ever_released = 1'b1;
      end else begin
        core_judging = 1'b0;
      end
    end
  endfunction

  function automatic void apply_effect(logic [1:0] response);
    if (response == OKAY) begin
      case (effect_kind)
        EFFECT_GROUP: begin
          group_enable[effect_group] = effect_enable;
          group_weight[effect_group] = effect_weight;
        end
        EFFECT_COMMIT: begin
          group_row[effect_group] = effect_row;
          group_fanout[effect_group] = $countones(effect_row);
        end
        default: begin
          engine_enabled = effect_engine;
        end
      endcase
    end
    effect_open = 1'b0;
    effect_closed_cycle = cycle;
  endfunction

  function automatic void track_axi_edge();
    if (!rst_axi_n) begin
      axi_low_edges++;
      if (axi_low_edges >= 4 && !axi_quiet_reported &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
           s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        report_error("an AXI ready or valid is high during the AXI reset");
        axi_quiet_reported = 1'b1;
      end
      return;
    end
    axi_low_edges = 0;
    axi_quiet_reported = 1'b0;
    if (effect_open && s_axi_bvalid === 1'b1) begin
      apply_effect(s_axi_bresp);
    end
  endfunction

  function automatic void check_readies();
    bit engine_pending;
    engine_pending = effect_open && effect_kind == EFFECT_ENGINE;
    if (!engine_enabled && !engine_pending && pb_ntf_ready === 1'b1) begin
      report_error("pb_ntf_ready is high while CONTROL.ENGINE_ENABLE is 0");
    end
    if (handles_before_edge >= HANDLES + HELD_NOTIFICATIONS && cycle - last_request_cycle > RESPONSE_LIMIT + 4
        && pb_ntf_ready === 1'b1) begin
      report_error("pb_ntf_ready is high with all 1,024 handles in use and the arrival pipeline full");
    end

    if (owed_releases > owed_peak) begin
      owed_peak = owed_releases;
    end

    // a held release port fills the queue, and the readies must then stay low
    if (release_mode == RELEASE_HELD && owed_releases >= RELEASE_DEPTH - RELEASE_RESERVE) begin
      if (owed_full_since < 0) begin
        owed_full_since = cycle;
      end
    end else begin
      owed_full_since = -1;
    end
    if (owed_full_since >= 0 && cycle - owed_full_since > 64 &&
        ((pb_ntf_valid && pb_ntf_ready) || (eg_req_valid && eg_req_ready))) begin
      report_error($sformatf("a transfer was accepted with %0d releases waiting behind a held pb_rel_ready", owed_releases));
    end
    if (release_mode == RELEASE_HELD && cycle - last_transfer_cycle > 64 && owed_releases > RELEASE_DEPTH &&
        !overflow_reported) begin
      report_error($sformatf("%0d releases owed behind a held pb_rel_ready, more than the queue holds", owed_releases));
      overflow_reported = 1'b1;
    end
  endfunction

  // the scheduler's own view: a clear is applied before a set of the same cycle
  function automatic void update_held();
    if (eg_rsp_valid === 1'b1 && (eg_rsp_last === 1'b1 || eg_rsp_empty === 1'b1)) begin
      held[eg_rsp_interface] = 1'b0;
    end
    if (eg_act_valid === 1'b1) begin
      held[eg_act_interface] = 1'b1;
    end
  endfunction

  // At eg_reset the scheduler drops its requests and forgets every interface.
  function automatic void scheduler_reset();
    if (ledger_on) begin
      ledger_dropped += ledger_interface.size();
      ledger_interface.delete();
      ledger_cycle.delete();
    end
    if (legacy_view) begin
      return;
    end
    for (int i = 0; i < INTERFACES; i++) begin
      held[i] = 1'b0;
      tracked[i] = 1'b0;
      stale[i] = 1'b0;
      inflight[i] = 0;
      speculative_inflight[i] = 0;
      relaxed_until[i] = 0;
    end
    request_interface.delete();
    request_cycle.delete();
    request_kind.delete();
  endfunction

  // eg_reset rises on the edge at which the core reset acts (sampled at the fourth
  // edge with rst_n low) and keeps the egress outputs quiet until it falls
  function automatic void track_eg_reset();
    if (!core_ever_released && !(core_phase == 1 && core_low_edges >= 4)) begin
      return;
    end
    if (eg_reset !== 1'b0 && eg_reset !== 1'b1) begin
      if (!eg_reset_reported) begin
        report_error("eg_reset is unknown");
        eg_reset_reported = 1'b1;
      end
      return;
    end
    if (core_phase == 1 && core_low_edges >= 4 && eg_reset !== 1'b1 && !eg_reset_reported) begin
      report_error($sformatf("eg_reset is 0 at the edge %0d after rst_n fell", core_low_edges));
      eg_reset_reported = 1'b1;
    end
    if (core_phase == 1 && core_low_edges <= 2 && eg_reset === 1'b1 && !eg_reset_high && !eg_reset_reported) begin
      report_error("eg_reset rose before the core reset took effect");
      eg_reset_reported = 1'b1;
    end
    if (eg_reset === 1'b1) begin
      if ((eg_rsp_valid !== 1'b0 || eg_act_valid !== 1'b0 || eg_req_ready !== 1'b0) && !eg_reset_reported) begin
        report_error($sformatf("eg_reset is 1 with eg_rsp_valid %b, eg_act_valid %b, eg_req_ready %b", eg_rsp_valid,
                               eg_act_valid, eg_req_ready));
        eg_reset_reported = 1'b1;
      end
      if (!eg_reset_high) begin
        eg_reset_high = 1'b1;
        eg_reset_rise_cycle = cycle;
        eg_reset_fall_cycle = -1;
        scheduler_reset();
      end
    end else if (eg_reset_high) begin
      eg_reset_high = 1'b0;
      eg_reset_fall_cycle = cycle;
      eg_reset_reported = 1'b0;
      if (core_phase == 1) begin
        report_error("eg_reset fell while rst_n was low");
      end
    end
  endfunction

  // requests accepted since the last eg_reset, each answered once in order
  function automatic void track_ledger(bit request_transfer);
    int iface;
    int accepted;
    if (eg_rsp_valid === 1'b1) begin
      if (ledger_interface.size() == 0) begin
        report_error($sformatf("response for interface %0d with no request outstanding since eg_reset", eg_rsp_interface));
      end else begin
        iface = ledger_interface.pop_front();
        accepted = ledger_cycle.pop_front();
        ledger_answered++;
        if (int'(eg_rsp_interface) != iface) begin
          report_error($sformatf("response names interface %0d, the oldest request since eg_reset was for %0d",
                                 eg_rsp_interface, iface));
        end
        if (cycle - accepted > RESPONSE_LIMIT) begin
          report_error($sformatf("response for interface %0d came %0d cycles after its request", iface, cycle - accepted));
        end
      end
    end
    if (request_transfer && eg_reset === 1'b0) begin
      ledger_interface.push_back(int'(eg_req_interface));
      ledger_cycle.push_back(cycle);
    end
  endfunction

  function automatic void record_visit_events(bit packet_response);
    if (eg_act_valid === 1'b1) begin
      visit_act_cycles.push_back(cycle);
      visit_act_interfaces.push_back(int'(eg_act_interface));
    end
    if (packet_response) begin
      visit_packet_cycles.push_back(cycle);
      visit_packet_interfaces.push_back(int'(eg_rsp_interface));
      visit_packet_serials.push_back(serial_of(eg_rsp_ptr));
    end
  endfunction

  function automatic void record_order_events(bit request_transfer);
    if (request_transfer && int'(eg_req_interface) == order_interface) begin
      order_request_cycles.push_back(cycle);
    end
    if (eg_rsp_valid === 1'b1 && int'(eg_rsp_interface) == order_interface) begin
      order_response_cycles.push_back(cycle);
      order_response_kinds.push_back(eg_rsp_empty === 1'b1 ? 2 : (eg_rsp_last === 1'b1 ? 1 : 0));
    end
    if (eg_act_valid === 1'b1 && int'(eg_act_interface) == order_interface) begin
      order_act_cycles.push_back(cycle);
    end
  endfunction

  always @(posedge clk) begin : monitor
    bit notification_transfer;
    bit request_transfer;
    bit release_transfer;
    bit packet_response;
    notification_transfer = pb_ntf_valid === 1'b1 && pb_ntf_ready === 1'b1;
    request_transfer = eg_req_valid === 1'b1 && eg_req_ready === 1'b1;
    release_transfer = pb_rel_valid === 1'b1 && pb_rel_ready === 1'b1;
    packet_response = 1'b0;

    track_core_reset();
    if (core_ever_released && !core_judging) begin
      reset_taken_notifications += int'(notification_transfer);
      reset_taken_requests += int'(request_transfer);
    end
    if (ledger_on) begin
      track_ledger(request_transfer);
    end
    if (order_recording) begin
      record_order_events(request_transfer);
    end
    if (core_ever_released) begin
      update_held();
    end
    track_eg_reset();
    handles_before_edge = definite_handles;
    if (core_judging) begin
      if (notification_transfer) begin
        accept_notification(notification_serial, int'(pb_ntf_group));
      end
      if (request_transfer) begin
        push_request();
      end
      if (eg_rsp_valid !== 1'b0) begin
        if (eg_rsp_valid !== 1'b1) begin
          report_error("eg_rsp_valid is unknown");
        end
        take_response(packet_response);
      end
      if (eg_act_valid !== 1'b0) begin
        if (eg_act_valid !== 1'b1) begin
          report_error("eg_act_valid is unknown");
        end
        take_activation();
      end
      if (visit_recording) begin
        record_visit_events(packet_response);
      end
      if (pb_rel_valid === 1'bx || pb_ntf_ready === 1'bx || eg_req_ready === 1'bx) begin
        report_error("a valid or ready of the core ports is unknown");
      end
      if (release_transfer) begin
        release_pointer(pb_rel_ptr);
      end
      if (notification_transfer || request_transfer) begin
        last_transfer_cycle = cycle;
      end
      if (!rst_axi_n && notification_transfer) begin
        axi_reset_transfers++;
      end
      check_readies();
      update_meters(notification_transfer, packet_response);
      update_hog_window(notification_transfer, packet_response);
      if (old_heads_meter) begin
        old_heads_cycles++;
        old_heads_offered += int'(eg_req_valid === 1'b1);
        old_heads_accepted += int'(request_transfer);
        old_heads_packets += int'(packet_response);
        old_heads_empties += int'(eg_rsp_valid === 1'b1 && eg_rsp_empty === 1'b1);
      end
    end
    notification_taken = notification_transfer;
    request_taken = request_transfer;
    if (clk_axi_en) begin
      track_axi_edge();
    end
  end

  // ------------------------------------------------------------------
  // drivers, changing inputs on falling edges

  function automatic int pick_traffic_group();
    int group;
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (drop_groups.size() > 0 && random_percent(drop_percent)) begin
        group = drop_groups[random_below(drop_groups.size())];
      end else if (traffic_groups.size() > 0) begin
        group = traffic_groups[random_below(traffic_groups.size())];
      end else begin
        return -1;
      end
      if (!group_locked[group]) begin
        return group;
      end
    end
    return -1;
  endfunction

  function automatic int spaced_group();
    for (int k = 0; k < spaced_groups.size(); k++) begin
      if (cycle >= spaced_next[k]) begin
        spaced_next[k] = cycle + spaced_every[k];
        return spaced_groups[k];
      end
    end
    return -1;
  endfunction

  function automatic void drive_notification();
    int group;
    bit directed;
    if (pb_ntf_valid && !notification_taken) begin
      return;
    end
    pb_ntf_valid = 1'b0;
    group = -1;
    directed = 1'b0;
    if (directed_groups.size() > 0) begin
      if (!group_locked[directed_groups[0]]) begin
        group = directed_groups.pop_front();
        directed = 1'b1;
      end
    end else if (timed_groups.size() > 0) begin
      if (cycle >= timed_cycles[0]) begin
        group = timed_groups.pop_front();
        void'(timed_cycles.pop_front());
        directed = 1'b1;
      end
    end else if (spaced_groups.size() > 0) begin
      group = spaced_group();
    end else if (hog_stream) begin
      group = hog_stream_group();
    end else if (notify_percent > 0 && random_percent(notify_percent)) begin
      group = pick_traffic_group();
    end
    if (group < 0) begin
      return;
    end
    if (next_serial >= MAX_PACKETS) begin
      fail_now("bench packet table is full");
    end
    notification_serial = next_serial;
    next_serial++;
    packet_state[notification_serial] = PACKET_NONE;
    packet_group[notification_serial] = group;
    packet_length[notification_serial] = 60 + random_below(9600);
    packet_copies_left[notification_serial] = 0;
    packet_copies_sent[notification_serial] = 0;
    packet_next_in_group[notification_serial] = -1;
    packet_released[notification_serial] = 1'b0;
    packet_row[notification_serial] = '0;
    packet_sent[notification_serial] = '0;
    notification_directed = directed;
    if (directed) begin
      directed_launched++;
    end
    pb_ntf_valid = 1'b1;
    pb_ntf_ptr = pointer_of(notification_serial);
    pb_ntf_len = 14'(packet_length[notification_serial]);
    pb_ntf_group = 10'(group);
  endfunction

  function automatic void offer_request(int iface);
    classify_request(iface);
    eg_req_valid = 1'b1;
    eg_req_interface = 8'(iface);
  endfunction

  function automatic void choose_tracked();
    int start;
    int iface;
    if (empty_probe_percent > 0 && random_percent(empty_probe_percent)) begin
      iface = random_below(INTERFACES);
      if (!tracked[iface] && inflight[iface] == 0 && pending[iface] == 0) begin
        offer_request(iface);
        return;
      end
    end
    start = schedule_random_start ? random_below(INTERFACES) : schedule_pointer;
    for (int k = 0; k < INTERFACES; k++) begin
      iface = (start + k) % INTERFACES;
      if (tracked[iface] && inflight[iface] == 0) begin
        offer_request(iface);
        schedule_pointer = (iface + 1) % INTERFACES;
        return;
      end
    end
  endfunction

  // Back-to-back requests to one interface. A request counts as offered while
  // enough of its packets were accepted long enough ago to be linked.
  function automatic void choose_same();
    int aged;
    while (recent_same_accepts.size() > 0 && cycle - recent_same_accepts[0] > 64) begin
      void'(recent_same_accepts.pop_front());
    end
    if (pending[same_interface] <= inflight[same_interface]) begin
      return;
    end
    aged = pending[same_interface] - recent_same_accepts.size();
    offer_request(same_interface);
    offered_kind = REQUEST_SPECULATIVE;
    offered_sure = aged > inflight[same_interface];
  endfunction

  function automatic bit held_eligible(int iface);
    return held[iface] && inflight[iface] < held_depth && (!held_exact || inflight[iface] < pending[iface]);
  endfunction

  // Requests only for interfaces held set. The priority interfaces go first while
  // the bench holds more than priority_threshold unresolved packets; in drain
  // mode the pointer stays on one interface for as long as it qualifies.
  function automatic void choose_held();
    int iface;
    int count;
    count = priority_interfaces.size();
    if (count > 0 && unresolved_packets > priority_threshold) begin
      for (int k = 0; k < count; k++) begin
        iface = priority_interfaces[(priority_pointer + k) % count];
        if (held_eligible(iface)) begin
          offer_request(iface);
          priority_pointer = (priority_pointer + k + 1) % count;
          return;
        end
      end
    end
    for (int k = 0; k < INTERFACES; k++) begin
      iface = (held_pointer + k) % INTERFACES;
      if (held_eligible(iface)) begin
        offer_request(iface);
        held_pointer = held_drain ? iface : (iface + 1) % INTERFACES;
        return;
      end
    end
  endfunction

  function automatic void drive_request();
    int iface;
    // a request still offered when eg_reset rises is withdrawn with the others
    if (eg_reset_high && !legacy_view) begin
      eg_req_valid = 1'b0;
      offered_sure = 1'b0;
      return;
    end
    if (eg_req_valid && !request_taken) begin
      return;
    end
    eg_req_valid = 1'b0;
    offered_sure = 1'b0;
    // Directed requests come from the list, where a negative entry leaves its
    // cycle empty. directed_first goes ahead of the list once eg_act has set it.
    if (schedule_mode == SCHEDULE_DIRECTED) begin
      if (directed_first >= 0 && tracked[directed_first] && inflight[directed_first] == 0) begin
        offer_request(directed_first);
        directed_first = -1;
      end else if (directed_requests.size() > 0) begin
        iface = directed_requests.pop_front();
        if (iface >= 0 && directed_held_only && !held[iface]) begin
          directed_skipped++;
        end else if (iface >= 0) begin
          offer_request(iface);
        end
      end
      return;
    end
    if (schedule_mode == SCHEDULE_HELD) begin
      choose_held();
      return;
    end
    if (schedule_mode == SCHEDULE_HOG) begin
      choose_hog();
      return;
    end
    if (schedule_mode == SCHEDULE_OFF || !random_percent(request_percent)) begin
      return;
    end
    if (schedule_mode == SCHEDULE_SAME) begin
      choose_same();
    end else begin
      choose_tracked();
    end
  endfunction

  function automatic void drive_release();
    case (release_mode)
      RELEASE_READY: pb_rel_ready = 1'b1;
      RELEASE_RANDOM: pb_rel_ready = random_percent(release_percent);
      default: pb_rel_ready = 1'b0;
    endcase
  endfunction

  always @(negedge clk) begin : drivers
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail_now($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    end
    clk_axi_en = ~clk_axi_en;
    drive_notification();
    drive_request();
    drive_release();
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master on the edges of the gated clock

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_axi_edge();
    @(posedge clk);
    while (!clk_axi_en) begin
      @(posedge clk);
    end
  endtask

  function automatic void clear_axi_master();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  // One process drives the master, so its code exists once; callers post a
  // request and wait for it. An immediate request starts on the falling edge
  // on which it is posted, which must follow an AXI edge.
  task automatic serve_write();
    int order;
    int waited;
    bit address_done;
    bit data_done;
    bit response_done;
    order = random_below(4);
    s_axi_awaddr = axi_request_address;
    s_axi_wdata = axi_request_data;
    s_axi_wstrb = axi_request_strobe;
    s_axi_awvalid = order != 3;
    s_axi_wvalid = order != 2;
    s_axi_bready = random_percent(70);
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    waited = 0;
    while (!response_done) begin
      wait_axi_edge();
      if (axi_abort) begin
        return;
      end
      if (s_axi_bvalid === 1'b1 && !(address_done && data_done)) begin
        report_error($sformatf("s_axi_bvalid before the write to %h was taken", axi_request_address));
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        axi_result_response = s_axi_bresp;
        response_done = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail_now($sformatf("AXI write to %h got no response", axi_request_address));
      end
      @(negedge clk);
      if (axi_abort) begin
        return;
      end
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      s_axi_bready = !response_done && (random_percent(70) || waited > 6);
    end
    axi_result_done = 1'b1;
  endtask

  task automatic serve_read();
    int waited;
    bit address_done;
    bit data_done;
    s_axi_araddr = axi_request_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = random_percent(70);
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!data_done) begin
      wait_axi_edge();
      if (axi_abort) begin
        return;
      end
      if (s_axi_rvalid === 1'b1 && !address_done) begin
        report_error($sformatf("s_axi_rvalid before the read of %h was taken", axi_request_address));
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        axi_last_read_cycle = cycle;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        axi_result_data = s_axi_rdata;
        axi_result_response = s_axi_rresp;
        data_done = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail_now($sformatf("AXI read of %h got no response", axi_request_address));
      end
      @(negedge clk);
      if (axi_abort) begin
        return;
      end
      s_axi_arvalid = !address_done;
      s_axi_rready = !data_done && (random_percent(70) || waited > 6);
    end
    axi_result_done = 1'b1;
  endtask

  // AW, W and AR presented in one AXI cycle; the read result is in axi_result_data
  task automatic serve_write_and_read();
    bit address_done;
    bit data_done;
    bit read_address_done;
    bit write_done;
    bit read_done;
    s_axi_awaddr = axi_request_address;
    s_axi_wdata = axi_request_data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = axi_request_address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_address_done = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    for (int k = 0; k < AXI_TIMEOUT && !(write_done && read_done); k++) begin
      wait_axi_edge();
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_address_done = 1'b1;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        axi_result_response = s_axi_bresp;
        write_done = 1'b1;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        axi_result_data = s_axi_rdata;
        axi_result_read_response = s_axi_rresp;
        read_done = 1'b1;
      end
      @(negedge clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      s_axi_arvalid = !read_address_done;
      s_axi_bready = !write_done;
      s_axi_rready = !read_done;
    end
    if (!(write_done && read_done)) begin
      fail_now("write and read presented together were not both answered");
    end
    axi_result_done = 1'b1;
  endtask

  initial begin : axi_master
    forever begin
      wait (axi_request_valid);
      axi_result_done = 1'b0;
      axi_result_response = 2'b01;
      axi_result_read_response = 2'b01;
      axi_result_data = '0;
      if (!axi_request_immediate) begin
        wait_axi_edge();
        @(negedge clk);
      end
      if (!axi_abort) begin
        case (axi_request_kind)
          0: serve_write();
          1: serve_read();
          default: serve_write_and_read();
        endcase
      end
      clear_axi_master();
      if (axi_request_check && axi_result_done) begin
        if (axi_result_response !== axi_expected_response) begin
          report_error($sformatf("%s: %s %h answered %0d, expected %0d", axi_request_what,
                                 axi_request_kind == 0 ? "write to" : "read of", axi_request_address,
                                 axi_result_response, axi_expected_response));
        end else if (axi_request_kind == 1 && (axi_result_data & axi_expected_mask) !== (axi_expected_data & axi_expected_mask)) begin
          report_error($sformatf("%s: read of %h gave %h, expected %h (mask %h)", axi_request_what, axi_request_address,
                                 axi_result_data, axi_expected_data, axi_expected_mask));
        end
      end
      axi_request_check = 1'b0;
      axi_request_valid = 1'b0;
    axi_request_check = 1'b0;
    end
  end

  task automatic axi_call(input int kind, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input bit immediate);
    axi_request_kind = kind;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request_immediate = immediate;
    axi_request_valid = 1'b1;
    wait (!axi_request_valid);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit immediate, output logic [1:0] response, output bit done);
    axi_call(0, address, data, strobe, immediate);
    response = axi_result_response;
    done = axi_result_done;
  endtask

  task automatic axi_read(input logic [15:0] address, input bit immediate,
                          output logic [31:0] data, output logic [1:0] response, output bit done);
    axi_call(1, address, '0, 4'hF, immediate);
    data = axi_result_data;
    response = axi_result_response;
    done = axi_result_done;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                                input string what);
    axi_request_check = 1'b1;
    axi_expected_response = expected;
    axi_request_what = what;
    axi_call(0, address, data, 4'hF, 1'b0);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_call(1, address, '0, 4'hF, 1'b0);
    data = axi_result_data;
    response = axi_result_response;
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response, input string what);
    axi_request_check = 1'b1;
    axi_expected_data = expected;
    axi_expected_mask = mask;
    axi_expected_response = expected_response;
    axi_request_what = what;
    axi_call(1, address, '0, 4'hF, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // configuration through the registers

  function automatic logic [31:0] group_config_word(bit enable, int weight);
    logic [31:0] word;
    word = '0;
    word[0] = enable;
    word[9:8] = 2'(weight - 1);
    return word;
  endfunction

  task automatic select_group(int group);
    if (selected_group == group) begin
      return;
    end
    write_register(REG_GROUP_SELECT, 32'(group), OKAY, "GROUP_SELECT");
    selected_group = group;
  endtask

  task automatic stage_row(bit [255:0] row);
    for (int k = 0; k < 8; k++) begin
      if (!stage_known || stage_words[k] != row[32 * k +: 32]) begin
        write_register(REG_ROW_STAGE + 16'(4 * k), row[32 * k +: 32], OKAY, "ROW_STAGE");
        stage_words[k] = row[32 * k +: 32];
      end
    end
    stage_known = 1'b1;
  endtask

  task automatic close_effect(bit done, input string what);
    if (effect_open) begin
      if (done) begin
        report_error($sformatf("bench: %s completed without the monitor seeing s_axi_bvalid", what));
      end
      effect_open = 1'b0;
    end
  endtask

  task automatic commit_row(int group, bit [255:0] row, output logic [1:0] response);
    bit done;
    select_group(group);
    stage_row(row);
    effect_kind = EFFECT_COMMIT;
    effect_group = group;
    effect_row = row;
    effect_open = 1'b1;
    axi_write(REG_ROW_COMMIT, 32'h1, 4'hF, 1'b0, response, done);
    close_effect(done, "ROW_COMMIT");
    if (done && response === SLVERR) begin
      refused_commits++;
    end
  endtask

  task automatic set_group(int group, bit enable, int weight);
    logic [1:0] response;
    bit done;
    select_group(group);
    effect_kind = EFFECT_GROUP;
    effect_group = group;
    effect_enable = enable;
    effect_weight = weight;
    effect_open = 1'b1;
    axi_write(REG_GROUP_CONFIG, group_config_word(enable, weight), 4'hF, 1'b0, response, done);
    close_effect(done, "GROUP_CONFIG");
    if (done && response !== OKAY) begin
      report_error($sformatf("GROUP_CONFIG write to group %0d answered %0d", group, response));
    end
  endtask

  task automatic set_engine(bit enable);
    logic [1:0] response;
    bit done;
    effect_kind = EFFECT_ENGINE;
    effect_engine = enable;
    effect_open = 1'b1;
    axi_write(REG_CONTROL, 32'(enable), 4'hF, 1'b0, response, done);
    close_effect(done, "CONTROL");
    if (done && response !== OKAY) begin
      report_error($sformatf("CONTROL write answered %0d", response));
    end
  endtask

  task automatic configure_group(int group, bit [255:0] row, int weight, bit enable);
    logic [1:0] response;
    commit_row(group, row, response);
    if (response !== OKAY) begin
      report_error($sformatf("commit to idle group %0d answered %0d", group, response));
    end
    set_group(group, enable, weight);
    group_used[group] = 1'b1;
  endtask

  task automatic check_group_config(int group);
    logic [31:0] value;
    logic [1:0] response;
    select_group(group);
    read_register(REG_GROUP_CONFIG, value, response);
    if (response !== OKAY) begin
      report_error($sformatf("GROUP_CONFIG read of group %0d answered %0d", group, response));
      return;
    end
    if (value[0] !== group_enable[group] || int'(value[9:8]) + 1 != group_weight[group] ||
        int'(value[24:16]) != group_fanout[group] || value[7:1] !== '0 || value[15:10] !== '0 || value[30:25] !== '0) begin
      report_error($sformatf("GROUP_CONFIG of group %0d reads %h; expected enable %0d, weight %0d, fan-out %0d",
                             group, value, group_enable[group], group_weight[group], group_fanout[group]));
    end
  endtask

  task automatic check_row(int group);
    select_group(group);
    for (int k = 0; k < 8; k++) begin
      read_expect(REG_ROW_READ + 16'(4 * k), group_row[group][32 * k +: 32], '1, OKAY, $sformatf("ROW_READ of group %0d", group));
    end
  endtask

  task automatic read_group_idle(int group, output bit idle);
    logic [31:0] value;
    logic [1:0] response;
    select_group(group);
    read_register(REG_GROUP_CONFIG, value, response);
    if (response !== OKAY) begin
      report_error($sformatf("GROUP_CONFIG read of group %0d answered %0d", group, response));
    end
    idle = value[31];
  endtask

  // ------------------------------------------------------------------
  // group sets and rows

  function automatic bit [255:0] random_row(int fanout);
    bit [255:0] row;
    int placed;
    int iface;
    row = '0;
    if (fanout >= INTERFACES) begin
      return '1;
    end
    placed = 0;
    while (placed < fanout) begin
      iface = random_below(INTERFACES);
      if (!row[iface]) begin
        row[iface] = 1'b1;
        placed++;
      end
    end
    return row;
  endfunction

  function automatic bit [255:0] random_row_within(bit [255:0] allowed, int fanout);
    bit [255:0] row;
    int placed;
    int iface;
    row = '0;
    if (fanout >= $countones(allowed)) begin
      return allowed;
    end
    placed = 0;
    while (placed < fanout) begin
      iface = random_below(INTERFACES);
      if (allowed[iface] && !row[iface]) begin
        row[iface] = 1'b1;
        placed++;
      end
    end
    return row;
  endfunction

  function automatic int pick_unused_group();
    int group;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      group = random_below(groups_built);
      if (!group_used[group]) begin
        group_used[group] = 1'b1;
        return group;
      end
    end
    fail_now("bench ran out of unused groups");
    return 0;
  endfunction

  // count unused groups numbered one after another, the first returned
  function automatic int pick_unused_run(int count);
    int first;
    bit unused;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      first = random_below(groups_built - count + 1);
      unused = 1'b1;
      for (int k = 0; k < count; k++) begin
        unused &= !group_used[first + k];
      end
      if (unused) begin
        for (int k = 0; k < count; k++) begin
          group_used[first + k] = 1'b1;
        end
        return first;
      end
    end
    fail_now("bench ran out of unused groups");
    return 0;
  endfunction

  // groups_per_row groups share one row, so the staging row is written once for them
  task automatic configure_class(int class_index, int count, int fanout_low, int fanout_high, int groups_per_row);
    bit [255:0] row;
    int group;
    row = '0;
    for (int k = 0; k < count; k++) begin
      if (k % groups_per_row == 0) begin
        row = random_row(fanout_low + random_below(fanout_high - fanout_low + 1));
      end
      group = pick_unused_group();
      configure_group(group, row, 1 + random_below(4), 1'b1);
      class_groups[class_index].push_back(group);
    end
  endtask

  function automatic void use_traffic(int first_class, int last_class);
    traffic_groups.delete();
    for (int k = first_class; k <= last_class; k++) begin
      for (int j = 0; j < class_groups[k].size(); j++) begin
        traffic_groups.push_back(class_groups[k][j]);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // common steps

  task automatic release_axi_reset();
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    wait_axi_edge();
    @(negedge clk);
    rst_axi_n = 1'b1;
    axi_abort = 1'b0;
    selected_group = -1;
    stage_known = 1'b0;

    // first access in the first AXI cycle after the reset ends
    axi_read(REG_ID, 1'b1, value, response, done);
    if (response !== OKAY || value !== ID_VALUE) begin
      report_error($sformatf("first access after the AXI reset: ID read answered %0d with %h", response, value));
    end
  endtask

  // the first access may still meet the core in its synchronizer, so SLVERR is taken there
  task automatic release_core_reset();
    logic [31:0] value;
    logic [31:0] status_after;
    logic [1:0] response;
    logic [1:0] group_response;
    bit done;
    wait_axi_edge();
    @(negedge clk);
    rst_n = 1'b1;
    selected_group = -1;
    stage_known = 1'b0;
    if (!rst_axi_n) begin
      return;
    end

    // first access in the first AXI cycle after the reset ends
    axi_read(REG_STATUS, 1'b1, value, response, done);
    if (response === OKAY && value[0] !== 1'b0) begin
      report_error("STATUS.READY reads 1 right after the core reset");
    end else if (response !== OKAY && response !== SLVERR) begin
      report_error($sformatf("first access after the core reset answered %0d", response));
    end

    // group registers are refused until the initialization ends
    read_register(REG_GROUP_CONFIG, value, group_response);
    read_register(REG_STATUS, status_after, response);
    if (response === OKAY && status_after[0] === 1'b0 && group_response !== SLVERR) begin
      report_error($sformatf("GROUP_CONFIG read during the core initialization answered %0d", group_response));
    end
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    logic [1:0] response;
    bit ready;
    bit late;
    int start;
    ready = 1'b0;
    late = 1'b0;
    start = cycle;
    while (!ready) begin
      // 140 cycles, plus the synchronizer and the register path
      read_register(REG_STATUS, value, response);
      if (response === OKAY && value[0] === 1'b1) begin
        ready = 1'b1;
      end else if (axi_last_read_cycle - core_reset_rise_cycle > INIT_LIMIT + 12 && !late) begin
        report_error($sformatf("STATUS.READY still 0 %0d cycles after rst_n rose",
                               axi_last_read_cycle - core_reset_rise_cycle));
        late = 1'b1;
      end
      if (cycle - start > 4000) begin
        fail_now("STATUS.READY never read 1");
      end
    end
    for (int k = 0; k < 16 && eg_req_ready !== 1'b1; k++) begin
      @(posedge clk);
    end
    if (eg_req_ready !== 1'b1) begin
      report_error("eg_req_ready stays low after STATUS.READY");
    end
  endtask

  task automatic power_up(bit core_first);
    logic [31:0] value;
    logic [1:0] response;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (12) @(negedge clk);
    if (core_first) begin
      release_core_reset();
      wait_cycles(4);
      release_axi_reset();
    end else begin
      release_axi_reset();
      wait_cycles(4);
      release_core_reset();
    end
    wait_ready();
    read_register(REG_GROUPS, value, response);
    groups_built = int'(value);
    if (response !== OKAY || !(groups_built == 256 || groups_built == 512 || groups_built == 768 || groups_built == 1024)) begin
      fail_now($sformatf("GROUPS reads %0d (response %0d)", groups_built, response));
    end
    $display("INFO GROUPS = %0d", groups_built);
  endtask

  function automatic bit engine_drained();
    int count;
    count = 0;
    for (int i = 0; i < INTERFACES; i++) begin
      count += tracked[i];
    end
    return !pb_ntf_valid && directed_groups.size() == 0 && unresolved_packets == 0 && owed_releases == 0 && count == 0 &&
           request_interface.size() == 0 && !eg_req_valid;
  endfunction

  function automatic void report_leftovers();
    int shown;
    shown = 0;
    $display("INFO unresolved %0d, owed releases %0d, requests in flight %0d", unresolved_packets, owed_releases,
             request_interface.size());
    for (int serial = 0; serial < next_serial && shown < 8; serial++) begin
      if ((packet_state[serial] == PACKET_QUEUED && packet_copies_left[serial] > 0) || packet_state[serial] == PACKET_EITHER ||
          ((packet_state[serial] == PACKET_QUEUED || packet_state[serial] == PACKET_DROPPED) && !packet_released[serial])) begin
        for (int i = 0; i < INTERFACES; i++) begin
          if (packet_row[serial][i] && !packet_sent[serial][i]) begin
            $display("INFO packet %0d group %0d state %0d accepted at %0d, %0d copies left, first unsent interface %0d (tracked %0d)",
                     serial, packet_group[serial], packet_state[serial], packet_accept_cycle[serial],
                     packet_copies_left[serial], i, tracked[i]);
            break;
          end
        end
        if (packet_copies_left[serial] == 0) begin
          $display("INFO packet %0d group %0d state %0d accepted at %0d waits for its release",
                   serial, packet_group[serial], packet_state[serial], packet_accept_cycle[serial]);
        end
        shown++;
      end
    end
  endfunction

  // every accepted packet leaves and every pointer comes back
  task automatic drain(int limit);
    int start;
    int progress_cycle;
    notify_percent = 0;
    schedule_mode = SCHEDULE_TRACKED;
    request_percent = 100;
    empty_probe_percent = 0;
    release_mode = RELEASE_READY;
    start = cycle;
    progress_cycle = cycle;
    while (!engine_drained()) begin
      @(posedge clk);
      if (eg_rsp_valid === 1'b1 || eg_act_valid === 1'b1 || pb_rel_valid === 1'b1 || pb_ntf_ready === 1'b1) begin
        progress_cycle = cycle;
      end
      if (cycle - start > limit || cycle - progress_cycle > 3000) begin
        report_leftovers();
        fail_now($sformatf("engine did not drain within %0d cycles (packet left behind or pointer lost)", limit));
      end
    end
    wait_cycles(40);
    if (!engine_drained()) begin
      report_error("activity after the engine had drained");
    end
  endtask

  // every interface, tracked empty, answers a request with eg_rsp_empty
  task automatic sweep_empty();
    int start;
    schedule_mode = SCHEDULE_DIRECTED;
    for (int i = 0; i < INTERFACES; i++) begin
      directed_requests.push_back(i);
    end
    start = cycle;
    while (directed_requests.size() > 0 || eg_req_valid || request_interface.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail_now("sweep of empty interfaces did not finish");
      end
    end
    schedule_mode = SCHEDULE_TRACKED;
  endtask

  task automatic check_counters(int exact_copies);
    logic [31:0] value;
    logic [1:0] response;
    wait_cycles(24);
    read_expect(REG_ARRIVAL_COUNT, 32'(model_arrivals), '1, OKAY, "ARRIVAL_COUNT");
    read_expect(REG_DROP_COUNT, 32'(model_drops), '1, OKAY, "DROP_COUNT");
    read_expect(REG_TRANSMIT_COUNT, 32'(model_transmits), '1, OKAY, "TRANSMIT_COUNT");
    read_expect(REG_EMPTY_COUNT, 32'(model_empties), '1, OKAY, "EMPTY_COUNT");
    read_expect(REG_RELEASE_COUNT, 32'(model_releases), '1, OKAY, "RELEASE_COUNT");
    read_register(REG_COPY_COUNT, value, response);
    if (response !== OKAY) begin
      report_error($sformatf("COPY_COUNT read answered %0d", response));
    end else if (exact_copies >= 0 && int'(value) != exact_copies) begin
      report_error($sformatf("COPY_COUNT reads %0d, expected %0d", value, exact_copies));
    end else if (int'(value) < model_activations || int'(value) > model_transmits) begin
      report_error($sformatf("COPY_COUNT reads %0d, outside %0d (activations) to %0d (packets sent)",
                             value, model_activations, model_transmits));
    end
    $display("INFO counters: arrivals %0d, drops %0d, copies %0d, transmits %0d, empties %0d, releases %0d",
             model_arrivals, model_drops, value, model_transmits, model_empties, model_releases);
  endtask

  task automatic finish_run(int exact_copies);
    drain(40000);
    sweep_empty();
    check_counters(exact_copies);
  endtask

  task automatic send_directed(int group);
    int start;
    directed_groups.push_back(group);
    start = cycle;
    while (directed_groups.size() > 0 || directed_accepted != directed_launched) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail_now($sformatf("notification for group %0d never accepted", group));
      end
    end
  endtask

  task automatic wait_directed();
    int start;
    start = cycle;
    while (directed_groups.size() > 0 || directed_accepted != directed_launched) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        fail_now("directed notifications never accepted");
      end
    end
  endtask

  // no notification for the group is offered until unlock
  task automatic lock_group(int group);
    int start;
    group_locked[group] = 1'b1;
    start = cycle;
    while (pb_ntf_valid && int'(pb_ntf_group) == group) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail_now($sformatf("held notification for group %0d never accepted", group));
      end
    end
    wait_cycles(2);
  endtask

  // copies counted by COPY_COUNT between two reads; the reads meet an idle slave,
  // so the distance between their address handshakes is the window
  logic [31:0] copy_first_count;
  int copy_first_cycle;
  int copy_first_activations;

  task automatic open_copy_window();
    logic [1:0] response;
    read_register(REG_COPY_COUNT, copy_first_count, response);
    copy_first_cycle = axi_last_read_cycle;
    copy_first_activations = model_activations;
  endtask

  task automatic close_copy_window(int backlog_copies, int backlog_start, int idle_activation_cycles, string window);
    logic [31:0] last_count;
    logic [1:0] response;
    int last_cycle;
    real value;
    while (cycle < copy_first_cycle + COPY_WINDOW_CYCLES - 8) begin
      @(posedge clk);
    end
    read_register(REG_COPY_COUNT, last_count, response);
    last_cycle = axi_last_read_cycle;
    $display("INFO copy window: %0d eg_act, %0d cycles without one", model_activations - copy_first_activations,
             idle_activation_cycles);
    if (last_count == copy_first_count) begin
      report_error("COPY_COUNT did not move in the copy window");
      return;
    end
    value = real'(last_cycle - copy_first_cycle) * 1000.0 / real'(last_count - copy_first_count);
    $display("INFO copy window %s, cycles %0d to %0d: %0d copies, %0.1f cycles per 1,000", window, copy_first_cycle,
             last_cycle, last_count - copy_first_count, value);
    if (last_cycle - backlog_start > backlog_copies) begin
      $display("INFO copy window outlasted its backlog of %0d copies, not used", backlog_copies);
      return;
    end
    copy_windows++;
    if (value > copy_worst) begin
      copy_worst = value;
    end
    if (value > COPY_LIMIT) begin
      copy_misses = {copy_misses, copy_misses == "" ? "" : ", ", $sformatf("%s window %0.1f", window, value)};
    end
  endtask

  task automatic measure_copies(int backlog_copies, int backlog_start);
    int idle_activation_cycles;
    open_copy_window();
    idle_activation_cycles = 0;
    while (cycle < copy_first_cycle + COPY_WINDOW_CYCLES - 8) begin
      @(posedge clk);
      if (eg_act_valid !== 1'b1) begin
        idle_activation_cycles++;
        if (debug_level > 0) $display("DEBUG no eg_act at cycle %0d", cycle);
      end
    end
    close_copy_window(backlog_copies, backlog_start, idle_activation_cycles, test_name);
  endtask

  // One notification to each broadcast group queues more copies than the window
  // needs, so the copy unit stays backlogged while the fillers add picks of
  // single-copy groups between the broadcast visits.
  task automatic copy_window(int broadcast_class, int filler_class, int filler_count);
    int backlog;
    int start;
    backlog = 0;
    schedule_mode = SCHEDULE_TRACKED;
    schedule_random_start = 1'b0;
    release_mode = RELEASE_READY;
    notify_percent = 0;
    for (int k = 0; k < class_groups[broadcast_class].size(); k++) begin
      directed_groups.push_back(class_groups[broadcast_class][k]);
      backlog += group_fanout[class_groups[broadcast_class][k]];
    end
    for (int k = 0; k < filler_count && k < class_groups[filler_class].size(); k++) begin
      directed_groups.push_back(class_groups[filler_class][k]);
    end
    wait_cycles(2);
    start = cycle;
    wait_cycles(30);
    transmit_meter_on = 1'b1;
    measure_copies(backlog, start);
    transmit_meter_on = 1'b0;
    wait_directed();
  endtask

  task automatic request_one(int iface);
    int start;
    directed_requests.push_back(iface);
    start = cycle;
    while (directed_requests.size() > 0 || eg_req_valid || request_interface.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        fail_now($sformatf("request for interface %0d was not answered", iface));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // runs

  // Sustained workload and power activity: a mixed phase over every class, then
  // one phase per figure, each with its unit at the limit (review R5: well past
  // 1,024 allocations, so handles come from the recycled lists).
  task automatic run_workload();
    configure_class(0, 40, 1, 1, 1);
    configure_class(1, 16, 2, 2, 2);
    configure_class(2, 24, 3, 6, 4);
    configure_class(3, 12, 8, 24, 4);
    configure_class(4, 10, 256, 256, 10);
    configure_class(5, 4, 1, 8, 2);
    for (int k = 0; k < class_groups[5].size(); k++) begin
      set_group(class_groups[5][k], 1'b0, 1);
      drop_groups.push_back(class_groups[5][k]);
    end
    if (groups_built < PORT_GROUPS) begin
      drop_groups.push_back(groups_built + random_below(PORT_GROUPS - groups_built));
    end
    set_engine(1'b1);

    // mixed traffic at full rate
    use_traffic(0, 3);
    traffic_groups.push_back(class_groups[4][0]);
    drop_percent = 3;
    notify_percent = 100;
    schedule_mode = SCHEDULE_TRACKED;
    schedule_random_start = 1'b1;
    empty_probe_percent = 2;
    release_mode = RELEASE_RANDOM;
    release_percent = 95;
    wait_cycles(3000);
    drain(40000);

    // arrivals offered every cycle to groups of fan-out 1 and 2
    use_traffic(0, 1);
    drop_percent = 0;
    notify_percent = 100;
    schedule_random_start = 1'b0;
    arrival_meter_on = 1'b1;
    for (int k = 0; k < 8000 && arrival_windows == 0; k++) begin
      @(posedge clk);
    end
    arrival_meter_on = 1'b0;

    // transmits backlogged behind a stalled scheduler
    use_traffic(2, 2);
    schedule_mode = SCHEDULE_OFF;
    wait_cycles(600);
    schedule_mode = SCHEDULE_TRACKED;
    transmit_meter_on = 1'b1;
    for (int k = 0; k < 6000 && transmit_windows == 0; k++) begin
      @(posedge clk);
    end
    transmit_meter_on = 1'b0;
    drain(40000);

    // copies backlogged behind broadcast visits (review R1: every batch lands on an empty interface)
    copy_window(4, 0, 40);
    finish_run(-1);
  endtask

  // Idle-engine latency, register map and AXI ordering; every batch is one packet,
  // so COPY_COUNT is known exactly (review R2: each batch linked to a fresh
  // interface reads only descriptor words that a link wrote).
  task automatic run_latency();
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] read_response;
    bit done;
    int probe_groups[$];
    int group;
    int first_interface;
    int latency;
    int expected_copies;
    bit [255:0] row;

    // registers after reset
    read_expect(REG_ID, ID_VALUE, '1, OKAY, "ID");
    read_expect(REG_CONTROL, 32'h0, 32'h1, OKAY, "CONTROL after reset");
    read_expect(REG_STATUS, 32'h1, 32'h1, OKAY, "STATUS");
    read_expect(REG_GROUP_SELECT, 32'h0, 32'h3FF, OKAY, "GROUP_SELECT after reset");
    for (int k = 0; k < 8; k++) begin
      read_expect(REG_ROW_STAGE + 16'(4 * k), 32'h0, '1, OKAY, "ROW_STAGE after reset");
    end
    read_expect(REG_ARRIVAL_COUNT, 32'h0, '1, OKAY, "ARRIVAL_COUNT after reset");
    read_expect(REG_RELEASE_COUNT, 32'h0, '1, OKAY, "RELEASE_COUNT after reset");
    read_expect(REG_ROW_COMMIT, 32'h0, '1, OKAY, "ROW_COMMIT read");

    // refused writes change nothing
    write_register(REG_ID, 32'h1234_5678, SLVERR, "write to ID");
    write_register(REG_STATUS, 32'h0, SLVERR, "write to STATUS");
    write_register(REG_COPY_COUNT, 32'h55, SLVERR, "write to COPY_COUNT");
    write_register(REG_ROW_READ + 16'h4, 32'h55, SLVERR, "write to ROW_READ1");
    axi_write(REG_CONTROL, 32'h1, 4'h1, 1'b0, response, done);
    if (response !== SLVERR) begin
      report_error($sformatf("CONTROL write with partial strobes answered %0d", response));
    end
    axi_write(REG_ROW_STAGE, 32'hFFFF_FFFF, 4'b0111, 1'b0, response, done);
    if (response !== SLVERR) begin
      report_error($sformatf("ROW_STAGE0 write with partial strobes answered %0d", response));
    end
    read_expect(REG_CONTROL, 32'h0, 32'h1, OKAY, "CONTROL after refused write");
    read_expect(REG_ROW_STAGE, 32'h0, '1, OKAY, "ROW_STAGE0 after refused write");
    read_expect(16'h001C, 32'h0, '1, DECERR, "read of 0x01C");
    read_expect(16'h0098, 32'h0, '1, DECERR, "read of 0x098");
    read_expect(16'h0400, 32'h0, '1, DECERR, "read of 0x400");
    read_expect(16'hFFFC, 32'h0, '1, DECERR, "read of 0xFFFC");
    write_register(16'h0060, 32'hFFFF_FFFF, DECERR, "write to 0x060");
    write_register(16'h00FC, 32'h1, DECERR, "write to 0x0FC");
    read_expect(REG_CONTROL, 32'h0, 32'h1, OKAY, "CONTROL after unmapped write");

    // group registers refuse a group that was not built
    if (groups_built < PORT_GROUPS) begin
      write_register(REG_GROUP_SELECT, 32'(groups_built), OKAY, "GROUP_SELECT out of range");
      selected_group = groups_built;
      read_expect(REG_GROUP_SELECT, 32'(groups_built), 32'h3FF, OKAY, "GROUP_SELECT read back");
      read_expect(REG_GROUP_CONFIG, 32'h0, 32'h0, SLVERR, "GROUP_CONFIG of a group not built");
      write_register(REG_GROUP_CONFIG, 32'h1, SLVERR, "GROUP_CONFIG write to a group not built");
      write_register(REG_ROW_COMMIT, 32'h1, SLVERR, "ROW_COMMIT to a group not built");
      read_expect(REG_ROW_READ, 32'h0, 32'h0, SLVERR, "ROW_READ of a group not built");
      write_register(REG_GROUP_SELECT, 32'h3FF, OKAY, "GROUP_SELECT 1023");
      selected_group = 1023;
      read_expect(REG_GROUP_CONFIG, 32'h0, 32'h0, SLVERR, "GROUP_CONFIG of group 1023");
    end

    // staging register and read-after-write order
    stage_known = 1'b0;
    stage_row(random_row(90));
    for (int k = 0; k < 8; k++) begin
      read_expect(REG_ROW_STAGE + 16'(4 * k), stage_words[k], '1, OKAY, "ROW_STAGE read back");
    end
    axi_call(2, REG_ROW_STAGE + 16'h8, 32'hA5C3_0F1E, 4'hF, 1'b0);
    response = axi_result_response;
    read_response = axi_result_read_response;
    value = axi_result_data;
    stage_words[2] = 32'hA5C3_0F1E;
    if (response !== OKAY || read_response !== OKAY || value !== 32'hA5C3_0F1E) begin
      report_error($sformatf("write and read in one cycle: write %0d, read %0d with %h; the write must go first",
                             response, read_response, value));
    end

    // probe groups: edges of the group range, one interface at either end, broadcast, random rows
    probe_groups.push_back(0);
    probe_groups.push_back(groups_built - 1);
    group_used[0] = 1'b1;
    group_used[groups_built - 1] = 1'b1;
    for (int k = 0; k < 14; k++) begin
      probe_groups.push_back(pick_unused_group());
    end
    for (int k = 0; k < probe_groups.size(); k++) begin
      case (k % 7)
        0: row = random_row(1);
        1: begin row = '0; row[0] = 1'b1; end
        2: begin row = '0; row[255] = 1'b1; end
        3: row = '1;
        4: row = random_row(2 + random_below(6));
        5: begin row = '0; row[128 + random_below(128)] = 1'b1; end
        default: row = random_row(20 + random_below(100));
      endcase
      if (k == 13) begin
        row = '1;
      end
      configure_group(probe_groups[k], row, 1 + random_below(4), 1'b1);
      check_row(probe_groups[k]);
      check_group_config(probe_groups[k]);
    end
    set_engine(1'b1);
    read_expect(REG_CONTROL, 32'h1, 32'h1, OKAY, "CONTROL after enable");

    // one notification at a time into an idle engine, then one request at a time
    expected_copies = 0;
    schedule_mode = SCHEDULE_OFF;
    for (int k = 0; k < probe_groups.size(); k++) begin
      group = probe_groups[k];
      first_interface = 0;
      while (!group_row[group][first_interface]) begin
        first_interface++;
      end
      last_act_cycle[first_interface] = -1;
      send_directed(group);
      expected_copies += group_fanout[group];
      for (int wait_index = 0; wait_index < 200 && last_act_cycle[first_interface] < 0; wait_index++) begin
        @(posedge clk);
      end
      if (last_act_cycle[first_interface] < 0) begin
        report_error($sformatf("no eg_act for interface %0d after a notification to group %0d", first_interface, group));
      end else begin
        latency = last_act_cycle[first_interface] - last_directed_cycle;
        if (latency > probe_arrival_latency) begin
          probe_arrival_latency = latency;
        end
      end
      wait_cycles(group_fanout[group] + 40);

      // a second batch behind the first, so that the second request crosses a batch boundary
      send_directed(group);
      expected_copies += group_fanout[group];
      wait_cycles(group_fanout[group] + 40);

      latency_probe = 1'b1;
      schedule_mode = SCHEDULE_DIRECTED;
      for (int i = 0; i < INTERFACES; i++) begin
        for (int again = 0; again < 4 && tracked[i]; again++) begin
          request_one(i);
        end
        if (!group_row[group][i] && i % 32 == k % 32) begin
          request_one(i);
        end
      end
      latency_probe = 1'b0;
      drain(4000);
      schedule_mode = SCHEDULE_OFF;
      wait_cycles(20);
    end
    finish_run(expected_copies);
  endtask

  // Groups of fan-out 1, a new pick for every copy; short queues put every batch
  // on an empty interface (review R1).
  task automatic run_fanout1();
    configure_class(0, 160, 1, 1, 1);
    configure_class(1, 10, 256, 256, 10);
    set_engine(1'b1);

    use_traffic(0, 0);
    notify_percent = 100;
    schedule_mode = SCHEDULE_TRACKED;
    release_mode = RELEASE_READY;
    arrival_meter_on = 1'b1;
    for (int k = 0; k < 8000 && arrival_windows == 0; k++) begin
      @(posedge clk);
    end
    arrival_meter_on = 1'b0;
    drain(20000);

    // broadcast backlog with a burst of single-copy picks between its visits
    copy_window(1, 0, 160);
    finish_run(-1);
  endtask

  // Broadcast groups: one packet and two-packet batches sent to every interface in
  // turn, one decrement of one count per cycle, while arrivals run at full rate
  // (review R3 and R4).
  task automatic run_fanout256();
    configure_class(0, 10, 256, 256, 10);
    configure_class(1, 40, 1, 2, 1);
    set_engine(1'b1);

    // two-packet batches on four broadcast groups, small groups at full rate beside them
    use_traffic(1, 1);
    notify_percent = 100;
    schedule_mode = SCHEDULE_TRACKED;
    schedule_random_start = 1'b0;
    release_mode = RELEASE_READY;
    for (int k = 0; k < 4; k++) begin
      directed_groups.push_back(class_groups[0][k]);
      directed_groups.push_back(class_groups[0][k]);
    end
    transmit_meter_on = 1'b1;
    for (int k = 0; k < 6000 && transmit_windows == 0; k++) begin
      @(posedge clk);
    end
    transmit_meter_on = 1'b0;
    drain(20000);

    // arrivals offered every cycle while single broadcast packets go out
    arrival_meter_on = 1'b1;
    notify_percent = 100;
    for (int k = 0; k < 8000 && arrival_windows == 0; k++) begin
      if (k % 900 == 0) begin
        directed_groups.push_back(class_groups[0][4 + (k / 900) % 6]);
      end
      @(posedge clk);
    end
    arrival_meter_on = 1'b0;
    drain(20000);

    copy_window(0, 1, 40);
    drain(20000);
    old_heads_phase(1'b1);
    dead_links_phase();
    finish_run(-1);
  endtask

  // The old_heads window alone, so that its known miss (review R8-9) fails a run
  // of its own and leaves fanout256 to pass or fail on the rest.
  task automatic run_old_heads();
    set_engine(1'b1);
    old_heads_phase(1'b0);
    finish_run(-1);
  endtask

  // record bank of the sentinel that interface i starts on after a core reset
  function automatic int sentinel_bank(int iface);
    return (iface & 3) ^ ((iface >> 2) & 3) ^ ((iface >> 4) & 3) ^ ((iface >> 6) & 3);
  endfunction

  // Review R8-9: a run of links into descriptor bank 0 while the transmit reads
  // words of that bank written before the run. After a core reset the tails are
  // the sentinels, so 32 interfaces whose sentinels lie in bank 0 take a batch
  // first, written while the engine is idle, and a group over 32 others gives
  // the run. The copy window opens on a visit of a group over the other 192
  // interfaces, the run follows it, and the first 32 interfaces are asked for
  // once each while the run is linked. Twelve more such visits keep the copy
  // unit backlogged, and requests over the 192 interfaces in turn free their
  // descriptors. The run group is picked only as the first visit's row ends,
  // when the twelve are active too, and the round robin goes up from the
  // first wide group, so the run group is numbered between it and the rest.
  // With empty set the 32 interfaces take no batch and are asked for three times
  // each instead (empty_polls, review R8-10). Each request then asks for the
  // sentinel word of an empty interface in bank 0. A transmit that read those
  // words kept the bank from the queued links as the old words do.
  task automatic old_heads_phase(bit empty);
    string window;
    int start;
    int run_group;
    int old_group;
    int wide_groups[13];
    int window_groups[$];
    int run_interfaces[$];
    int old_interfaces[$];
    bit [255:0] run_row;
    bit [255:0] old_row;

    window = empty ? "empty_polls" : "old_heads";
    restart_core();
    case_name = window;
    run_row = '0;
    old_row = '0;
    for (int i = 0; i < INTERFACES; i++) begin
      if (sentinel_bank(i) == 0) begin
        if (old_interfaces.size() <= run_interfaces.size()) begin
          old_interfaces.push_back(i);
          old_row[i] = 1'b1;
        end else begin
          run_interfaces.push_back(i);
          run_row[i] = 1'b1;
        end
      end
    end
    old_group = pick_unused_group();
    configure_group(old_group, old_row, 1, 1'b1);

    // first wide group, run group, other wide groups in increasing order
    for (int k = 0; k < 14; k++) begin
      window_groups.push_back(pick_unused_group());
    end
    window_groups.sort();
    run_group = window_groups[1];
    configure_group(run_group, run_row, 1, 1'b1);
    foreach (wide_groups[k]) begin
      wide_groups[k] = window_groups[k == 0 ? 0 : k + 1];
      configure_group(wide_groups[k], ~(old_row | run_row), 1, 1'b1);
    end
    set_engine(1'b1);
    release_mode = RELEASE_READY;
    schedule_mode = SCHEDULE_DIRECTED;
    notify_percent = 0;

    // old words in bank 0
    if (!empty) begin
      send_directed(old_group);
      wait_held(old_interfaces[old_interfaces.size() - 1], 200, window);
    end
    wait_cycles(100);

    // window: a wide visit, the run, then twelve more wide visits
    send_directed(wide_groups[0]);
    for (int round = 0; round < 14; round++) begin
      for (int i = 0; i < INTERFACES; i++) begin
        if (!old_row[i] && !run_row[i]) begin
          directed_requests.push_back(i);
        end
      end
    end
    wait_cycles(30);
    start = cycle;
    open_copy_window();
    case_step = "window";
    old_heads_cycles = 0;
    old_heads_offered = 0;
    old_heads_accepted = 0;
    old_heads_packets = 0;
    old_heads_empties = 0;
    old_heads_meter = 1'b1;
    send_directed(run_group);
    for (int k = 1; k < 13; k++) begin
      directed_groups.push_back(wide_groups[k]);
    end
    while (!tracked[run_interfaces[0]] && cycle - start < 1000) begin
      @(posedge clk);
    end
    for (int round = 0; round < (empty ? 3 : 1); round++) begin
      for (int k = old_interfaces.size() - 1; k >= 0; k--) begin
        directed_requests.push_front(old_interfaces[k]);
      end
    end
    while (cycle < copy_first_cycle + COPY_WINDOW_CYCLES - 8) begin
      @(posedge clk);
    end
    old_heads_meter = 1'b0;
    case_step = "";
    $display("INFO %s transmit: %0d cycles, request offered in %0d, accepted in %0d, %0d packets, %0d empty, %0.1f cycles per 1,000 accepted requests",
             window, old_heads_cycles, old_heads_offered, old_heads_accepted, old_heads_packets, old_heads_empties,
             real'(old_heads_offered) * 1000.0 / real'(old_heads_accepted));
    close_copy_window(13 * 192 + 32, start - 30, -1, window);
    wait_directed();
    while (directed_requests.size() > 0) begin
      @(posedge clk);
    end
    case_name = "";
  endtask

  // Review R8-4: a descriptor freed while its link is queued, then allocated and
  // linked again while that dead entry is still queued. After a core reset the
  // interfaces whose sentinels lie in descriptor bank 0 give the case its
  // descriptors. All but five take a batch first, written while the bank is idle,
  // and requests for them then read an old word of bank 0 in every cycle. One
  // visit links into the sentinel of the first of the five, whose link waits at
  // the head of the bank's queue, and into the other four, whose links queue
  // behind it. Each of the four is asked for in the cycle after its link, which
  // frees its sentinel with the link dead in the queue, and copies to one
  // interface elsewhere, by turns from two groups, take those sentinels again from
  // bank 0 and link behind them. The frees of the old words go to the bank's pool
  // as well, so only one of them may come before the four.
  task automatic dead_links_phase();
    int run_group;
    int hold_group;
    int turn_groups[2];
    int turn_interface;
    int head_interface;
    int run_interfaces[$];
    int hold_interfaces[$];
    bit [255:0] run_row;
    bit [255:0] hold_row;

    run_row = '0;
    hold_row = '0;
    head_interface = -1;
    turn_interface = -1;
    for (int i = 0; i < INTERFACES; i++) begin
      if (sentinel_bank(i) == 0) begin
        if (head_interface < 0) begin
          head_interface = i;
          run_row[i] = 1'b1;
        end else if (run_interfaces.size() < 4) begin
          run_interfaces.push_back(i);
          run_row[i] = 1'b1;
        end else begin
          hold_interfaces.push_back(i);
          hold_row[i] = 1'b1;
        end
      end else if (turn_interface < 0) begin
        turn_interface = i;
      end
    end
    run_group = pick_unused_group();
    configure_group(run_group, run_row, 1, 1'b1);
    hold_group = pick_unused_group();
    configure_group(hold_group, hold_row, 1, 1'b1);
    foreach (turn_groups[k]) begin
      turn_groups[k] = pick_unused_group();
      configure_group(turn_groups[k], one_interface(turn_interface), 1, 1'b1);
    end

    // The requests are timed to the copies of the visit, which take a fixed
    // number of cycles from the notification. Three trials at neighbouring
    // offsets keep the case in reach if that number moves by a cycle.
    for (int lead = 5; lead <= 7; lead++) begin
      restart_core();
      case_name = "dead_links";
      set_group(run_group, 1'b1, 1);
      set_group(hold_group, 1'b1, 1);
      foreach (turn_groups[k]) begin
        set_group(turn_groups[k], 1'b1, 1);
      end
      set_engine(1'b1);
      release_mode = RELEASE_READY;
      schedule_mode = SCHEDULE_DIRECTED;
      notify_percent = 0;

      // old words in bank 0
      send_directed(hold_group);
      wait_held(hold_interfaces[hold_interfaces.size() - 1], 200, "dead_links");
      wait_cycles(100);

      // the head link, the four behind it and the copies by turns
      case_step = $sformatf("dead links %0d", lead);
      send_directed(run_group);
      for (int k = 0; k < lead; k++) begin
        directed_requests.push_back(-1);
      end
      directed_requests.push_back(hold_interfaces[0]);
      foreach (run_interfaces[k]) begin
        directed_requests.push_back(run_interfaces[k]);
      end
      for (int k = 1; k < hold_interfaces.size(); k++) begin
        directed_requests.push_back(hold_interfaces[k]);
      end
      for (int k = 0; k < 24; k++) begin
        directed_groups.push_back(turn_groups[k % 2]);
      end
      wait_directed();
      while (directed_requests.size() > 0) begin
        @(posedge clk);
      end
      case_step = "";
      drain(20000);
    end
    case_name = "";
  endtask

  // Back-to-back copies to one interface, then back-to-back transmits from it,
  // refilled at full rate while it drains (review R1: an exhausted interface is
  // refilled again and again). The ordering of eg_act against earlier responses
  // of the same interface follows as a phase of its own.
  task automatic run_same_interface();
    int target;
    int start;
    bit [255:0] row;
    target = random_below(INTERFACES);
    row = '0;
    row[target] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      class_groups[0].push_back(pick_unused_group());
      configure_group(class_groups[0][k], row, 1 + random_below(4), 1'b1);
    end
    for (int k = 0; k < 8; k++) begin
      row = random_row(1 + random_below(3));
      row[target] = 1'b1;
      class_groups[1].push_back(pick_unused_group());
      configure_group(class_groups[1][k], row, 1 + random_below(4), 1'b1);
    end
    set_engine(1'b1);

    // copies to the one interface, no requests, until every handle is taken
    use_traffic(0, 0);
    same_interface = target;
    notify_percent = 100;
    schedule_mode = SCHEDULE_OFF;
    release_mode = RELEASE_READY;
    start = cycle;
    while (definite_handles < HANDLES && cycle - start < 3000) begin
      @(posedge clk);
    end
    if (definite_handles < HANDLES || definite_handles > HANDLES + HELD_NOTIFICATIONS) begin
      report_error($sformatf("only %0d handles taken with notifications offered every cycle and no transmit",
                             definite_handles));
    end
    wait_cycles(200);

    // requests for the one interface every cycle
    schedule_mode = SCHEDULE_SAME;
    transmit_meter_on = 1'b1;
    for (int k = 0; k < 5000 && transmit_windows == 0; k++) begin
      @(posedge clk);
    end
    transmit_meter_on = 1'b0;
    notify_percent = 0;
    start = cycle;
    while (pending[target] > 0 && cycle - start < 6000) begin
      @(posedge clk);
    end
    wait_cycles(40);
    same_interface = -1;

    // shared rows: copies to the one interface interleave with others
    use_traffic(0, 1);
    notify_percent = 100;
    schedule_mode = SCHEDULE_TRACKED;
    wait_cycles(2500);
    finish_run(-1);

    act_order_phase();
  endtask

  function automatic bit [255:0] one_interface(int iface);
    bit [255:0] row;
    row = '0;
    row[iface] = 1'b1;
    return row;
  endfunction

  // A session's tail sent while the link behind it still waits for the tail's
  // record bank. Handles are dealt to the banks in turn, so the stream packets
  // (every fourth allocation) and the tail share a bank. Back-to-back transmits
  // of the stream keep that bank busy from before the link until the tail is
  // read, apart from one free cycle in which the link reads the tail record.
  // Each trial moves the turn on by three allocations, so four trials meet
  // every bank.
  task automatic held_link_trials(int trials);
    localparam int STREAM_PACKETS = 44;
    localparam int STREAM_GAP = 8;
    localparam int HOLD_FANOUT = 32;
    bit [255:0] allowed;
    int interfaces[5];
    int stream_group;
    int session_group;
    int filler_groups[3];
    int hold_groups[6];

    // stream (two interfaces), session, hold rows and fillers on interfaces of their own
    allowed = '1;
    for (int k = 0; k < 5; k++) begin
      interfaces[k] = random_below(INTERFACES);
      while (!allowed[interfaces[k]]) begin
        interfaces[k] = random_below(INTERFACES);
      end
      allowed[interfaces[k]] = 1'b0;
    end
    stream_group = pick_unused_group();
    configure_group(stream_group, one_interface(interfaces[0]) | one_interface(interfaces[1]), 1, 1'b1);
    session_group = pick_unused_group();
    configure_group(session_group, one_interface(interfaces[2]), 1, 1'b1);
    for (int k = 0; k < 6; k++) begin
      hold_groups[k] = pick_unused_group();
      configure_group(hold_groups[k], k == 0 ? random_row_within(allowed, HOLD_FANOUT) : one_interface(interfaces[3]),
                      1, 1'b1);
    end
    for (int k = 0; k < 3; k++) begin
      filler_groups[k] = pick_unused_group();
      configure_group(filler_groups[k], one_interface(interfaces[4]), 1, 1'b1);
    end
    release_mode = RELEASE_READY;

    for (int trial = 0; trial < trials; trial++) begin
      // stream packets queued, each visited before the next of its group
      notify_percent = 0;
      schedule_mode = SCHEDULE_DIRECTED;
      for (int k = 0; k < STREAM_PACKETS; k++) begin
        send_directed(stream_group);
        for (int j = 0; j < 3; j++) begin
          send_directed(filler_groups[j]);
        end
      end
      wait_cycles(40);

      // Rows enough to stop the picks, two fillers to keep the turn, then the
      // session's first packet, which lands in the stream's bank.
      for (int k = 0; k < 6; k++) begin
        directed_groups.push_back(hold_groups[k]);
      end
      directed_groups.push_back(filler_groups[0]);
      directed_groups.push_back(filler_groups[1]);
      directed_groups.push_back(session_group);
      wait_directed();

      // its record reaches the bank before the stream starts, its successor links behind it
      wait_cycles(8);
      for (int k = 0; k < STREAM_PACKETS; k++) begin
        if (k == STREAM_GAP) begin
          directed_requests.push_back(-1);
        end
        directed_requests.push_back(interfaces[0]);
      end
      directed_first = interfaces[2];
      wait_cycles(2);
      send_directed(session_group);
      send_directed(filler_groups[2]);
      while (directed_requests.size() > 0 || eg_req_valid) begin
        @(posedge clk);
      end
      if (directed_first >= 0) begin
        $display("INFO held-link trial %0d: interface %0d was set after the stream had ended", trial, interfaces[2]);
        directed_first = -1;
      end
      drain(20000);
    end
  endtask

  // Held-link trials on every record bank, then traffic concentrated on one bank
  // by every mapping a designer might pick: groups of one residue and of one
  // block, interfaces of one word and of one column (review R3: the bank rule for
  // records). The phases of a link into a busy bank, of one hogged bank and of
  // arrivals linking into the hogged bank follow.
  task automatic run_bank();
    bit [255:0] near;
    bit [255:0] column;
    int stride_base;
    int block_base;
    int group;
    near = '0;
    column = '0;
    for (int i = 0; i < 8; i++) begin
      near[i] = 1'b1;
    end
    for (int i = 0; i < 32; i++) begin
      column[4 * i] = 1'b1;
    end
    stride_base = random_below(8);
    for (int k = 0; k < 48; k++) begin
      group = stride_base + 8 * k;
      group_used[group] = 1'b1;
      configure_group(group, random_row_within(near, 1), 1 + random_below(4), 1'b1);
      class_groups[0].push_back(group);
    end
    block_base = (groups_built / 2 + 1) & ~1;
    for (int k = 0; k < 32; k++) begin
      group = block_base + k;
      if (!group_used[group]) begin
        group_used[group] = 1'b1;
        configure_group(group, random_row_within(column, 2 + random_below(3)), 1 + random_below(4), 1'b1);
        class_groups[1].push_back(group);
      end
    end
    set_engine(1'b1);
    held_link_trials(8);

    use_traffic(0, 0);
    notify_percent = 100;
    schedule_mode = SCHEDULE_TRACKED;
    release_mode = RELEASE_READY;
    arrival_meter_on = 1'b1;
    for (int k = 0; k < 8000 && arrival_windows == 0; k++) begin
      @(posedge clk);
    end
    arrival_meter_on = 1'b0;
    drain(20000);

    use_traffic(1, 1);
    notify_percent = 100;
    schedule_mode = SCHEDULE_OFF;
    wait_cycles(500);
    schedule_mode = SCHEDULE_TRACKED;
    transmit_meter_on = 1'b1;
    for (int k = 0; k < 5000 && transmit_windows == 0; k++) begin
      @(posedge clk);
    end
    transmit_meter_on = 1'b0;
    finish_run(-1);

    link_busy_bank_phase();
    two_bank_phase();
    bank_hog_phase();
    arrival_tails_phase();
  endtask

  // Drops among normal traffic: disabled groups, groups never configured, groups
  // beyond GROUPS and an enabled group with an all-zero row, whose notifications
  // must never take a handle (review R6); empty interfaces are requested throughout.
  task automatic run_drops();
    int zero_group;
    configure_class(0, 40, 1, 4, 2);
    configure_class(1, 6, 1, 8, 3);
    for (int k = 0; k < class_groups[1].size(); k++) begin
      set_group(class_groups[1][k], 1'b0, 2);
      drop_groups.push_back(class_groups[1][k]);
    end
    zero_group = pick_unused_group();
    configure_group(zero_group, '0, 1, 1'b1);
    check_group_config(zero_group);
    for (int k = 0; k < 6; k++) begin
      drop_groups.push_back(zero_group);
    end
    for (int k = 0; k < 3; k++) begin
      drop_groups.push_back(pick_unused_group());
    end
    for (int k = 0; k < 3; k++) begin
      drop_groups.push_back(groups_built + random_below(PORT_GROUPS - groups_built));
    end
    drop_groups.push_back(PORT_GROUPS - 1);
    set_engine(1'b1);

    use_traffic(0, 0);
    drop_percent = 60;
    notify_percent = 100;
    schedule_mode = SCHEDULE_TRACKED;
    empty_probe_percent = 8;
    release_mode = RELEASE_READY;
    arrival_meter_on = 1'b1;
    for (int k = 0; k < 12000 && group_accepts[zero_group] <= HANDLES + 200; k++) begin
      @(posedge clk);
    end
    arrival_meter_on = 1'b0;
    if (group_accepts[zero_group] <= HANDLES) begin
      report_error($sformatf("only %0d notifications to the fan-out-zero group", group_accepts[zero_group]));
    end
    check_group_config(zero_group);
    finish_run(-1);
  endtask

  // Handle and descriptor exhaustion with the scheduler stopped; the frozen state
  // must refuse a commit to a busy group and then drain (review R5: handles and
  // descriptors come back through the recycle and free lists; R7: refused commit).
  task automatic run_exhaust();
    logic [31:0] first_count;
    logic [31:0] second_count;
    logic [1:0] response;
    bit idle;
    int busy_found;
    int start;
    int group;
    bit [255:0] old_row;
    configure_class(0, 40, 4, 12, 4);
    configure_class(1, 40, 2, 6, 4);
    set_engine(1'b1);

    for (int round = 0; round < 2; round++) begin
      use_traffic(round, round);
      notify_percent = 100;
      schedule_mode = SCHEDULE_OFF;
      release_mode = RELEASE_READY;
      start = cycle;
      while (definite_handles < HANDLES && cycle - start < 4000) begin
        @(posedge clk);
      end
      if (definite_handles < HANDLES || definite_handles > HANDLES + HELD_NOTIFICATIONS) begin
        report_error($sformatf("only %0d handles taken with notifications offered every cycle and no transmit",
                               definite_handles));
      end
      wait_cycles(100);
      $display("INFO %0d queued packets held with no transmit", definite_handles);
      read_register(REG_COPY_COUNT, first_count, response);
      wait_cycles(200);
      read_register(REG_COPY_COUNT, second_count, response);
      if (second_count != first_count) begin
        report_error($sformatf("copies went on (%0d to %0d) with every descriptor in use", first_count, second_count));
      end

      // a busy group in the frozen engine refuses a commit and keeps its row
      busy_found = 0;
      for (int k = 0; k < class_groups[round].size(); k++) begin
        group = class_groups[round][k];
        if (busy_found < 3) begin
          read_group_idle(group, idle);
          if (!idle) begin
            busy_found++;
            old_row = group_row[group];
            commit_row(group, random_row(3), response);
            if (response !== SLVERR) begin
              report_error($sformatf("commit to busy group %0d answered %0d", group, response));
            end
            check_row(group);
            check_group_config(group);
            if (group_row[group] != old_row) begin
              report_error("bench row model changed by a refused commit");
            end
          end
        end
      end
      if (busy_found == 0) begin
        report_error("no group reads busy with every handle and descriptor in use");
      end

      schedule_mode = SCHEDULE_TRACKED;
      use_traffic(0, 1);
      transmit_meter_on = 1'b1;
      for (int k = 0; k < 6000 && transmit_windows == round; k++) begin
        @(posedge clk);
      end
      transmit_meter_on = 1'b0;
      drain(40000);
    end
    finish_run(-1);
  endtask

  // The release port held low in phases during full-rate traffic with drops: the
  // readies must fall before the queue overflows and no pointer may be lost (review R8).
  task automatic run_backpressure();
    configure_class(0, 40, 1, 6, 2);
    configure_class(1, 6, 1, 4, 3);
    for (int k = 0; k < class_groups[1].size(); k++) begin
      set_group(class_groups[1][k], 1'b0, 1);
      drop_groups.push_back(class_groups[1][k]);
    end
    drop_groups.push_back(groups_built);
    drop_groups.push_back(PORT_GROUPS - 1);
    set_engine(1'b1);

    use_traffic(0, 0);
    drop_percent = 35;
    notify_percent = 100;
    schedule_mode = SCHEDULE_TRACKED;
    empty_probe_percent = 2;
    release_mode = RELEASE_READY;
    wait_cycles(500);
    release_mode = RELEASE_HELD;
    wait_cycles(800);
    release_mode = RELEASE_READY;
    wait_cycles(300);
    release_mode = RELEASE_RANDOM;
    release_percent = 30;
    wait_cycles(1500);
    release_mode = RELEASE_HELD;
    wait_cycles(2000);
    release_mode = RELEASE_RANDOM;
    release_percent = 70;
    wait_cycles(1000);
    release_mode = RELEASE_HELD;
    notify_percent = 0;
    wait_cycles(600);
    release_mode = RELEASE_READY;
    $display("INFO at most %0d releases owed behind the release port", owed_peak);
    if (owed_peak < RELEASE_DEPTH - RELEASE_RESERVE) begin
      report_error("the release queue never reached its reserve in the back-pressure run");
    end
    finish_run(-1);
  endtask

  // One packet to a broadcast group of an idle engine: its queue is empty once
  // the visit takes it, but the group stays busy while the visit issues its
  // copies, one a cycle, so for 256 cycles at least. Commits are tried
  // throughout and must all be refused.
  task automatic commit_during_broadcast(int group);
    logic [1:0] response;
    bit idle;
    bit [255:0] row;
    int start;
    int tries;
    row = random_row(1 + random_below(8));
    select_group(group);
    stage_row(row);
    send_directed(group);
    // each try takes some 40 cycles, so the last one ends inside the visit
    start = cycle;
    tries = 0;
    while (cycle - start < INTERFACES - 48) begin
      read_group_idle(group, idle);
      if (idle && cycle - start < INTERFACES) begin
        report_error($sformatf("group %0d reads IDLE %0d cycles into its broadcast visit", group, cycle - start));
      end
      commit_row(group, row, response);
      if (response !== SLVERR && cycle - start < INTERFACES) begin
        report_error($sformatf("commit to group %0d %0d cycles into its broadcast visit answered %0d", group,
                               cycle - start, response));
      end
      tries++;
    end
    $display("INFO %0d commits tried during the broadcast visit of group %0d", tries, group);
    check_row(group);
    check_group_config(group);

    // idle again once the copies are out
    idle = 1'b0;
    while (!idle) begin
      read_group_idle(group, idle);
      if (cycle - start > 20000) begin
        fail_now($sformatf("broadcast group %0d never reads idle", group));
      end
    end
    commit_row(group, row, response);
    if (response !== OKAY) begin
      report_error($sformatf("commit to idle broadcast group %0d answered %0d", group, response));
    end
    check_group_config(group);
  endtask

  // Commits against a broadcast visit on an idle engine, then configuration during
  // traffic: a busy group changed by disable, wait for IDLE and commit; commits
  // that meet traffic; weights, enables and the engine enable changed under load
  // (review R7).
  task automatic run_config();
    logic [31:0] value;
    logic [31:0] last_transmits;
    logic [1:0] response;
    bit idle;
    int group;
    int start;
    int operation;
    bit [255:0] row;
    configure_class(0, 32, 1, 8, 2);
    configure_class(1, 8, 1, 4, 2);
    configure_class(2, 1, 256, 256, 1);
    set_engine(1'b1);
    schedule_mode = SCHEDULE_TRACKED;
    release_mode = RELEASE_READY;
    commit_during_broadcast(class_groups[2][0]);

    // commits and settings against traffic
    use_traffic(0, 1);
    notify_percent = 100;
    wait_cycles(400);
    last_transmits = '0;
    refused_commits = 0;

    for (int step = 0; step < 26; step++) begin
      operation = step < 7 ? step : random_below(7);
      group = class_groups[0][random_below(class_groups[0].size())];
      case (operation)
        0: begin
          // disable, wait for IDLE, commit, enable
          set_group(group, 1'b0, group_weight[group]);
          wait_cycles(20);
          lock_group(group);
          idle = 1'b0;
          start = cycle;
          while (!idle) begin
            read_group_idle(group, idle);
            if (cycle - start > 20000) begin
              fail_now($sformatf("disabled group %0d never reads idle", group));
            end
          end
          row = random_row(1 + random_below(8));
          commit_row(group, row, response);
          if (response !== OKAY) begin
            report_error($sformatf("commit to disabled idle group %0d answered %0d", group, response));
          end
          check_row(group);
          check_group_config(group);
          set_group(group, 1'b1, group_weight[group]);
          group_locked[group] = 1'b0;
        end
        1: begin
          // a commit against traffic: refused while busy, otherwise taken
          lock_group(group);
          commit_row(group, random_row(1 + random_below(8)), response);
          if (response !== OKAY && response !== SLVERR) begin
            report_error($sformatf("commit against traffic answered %0d", response));
          end
          check_row(group);
          check_group_config(group);
          group_locked[group] = 1'b0;
        end
        2: begin
          // scheduler stopped until copies stall, so the group is surely busy
          schedule_mode = SCHEDULE_OFF;
          start = cycle;
          while (definite_handles < HANDLES && cycle - start < 4000) begin
            @(posedge clk);
          end
          wait_cycles(60);
          idle = 1'b1;
          for (int k = 0; k < class_groups[0].size() && idle; k++) begin
            group = class_groups[0][k];
            read_group_idle(group, idle);
          end
          if (idle) begin
            report_error("no group reads busy with every handle in use and no transmit");
          end else begin
            commit_row(group, random_row(2), response);
            if (response !== SLVERR) begin
              report_error($sformatf("commit to busy group %0d answered %0d", group, response));
            end
            check_row(group);
          end
          schedule_mode = SCHEDULE_TRACKED;
        end
        3: begin
          set_group(group, group_enable[group], 1 + random_below(4));
          check_group_config(group);
        end
        4: begin
          set_group(group, 1'b0, group_weight[group]);
          wait_cycles(100 + random_below(200));
          set_group(group, 1'b1, group_weight[group]);
        end
        5: begin
          set_engine(1'b0);
          wait_cycles(200);
          read_expect(REG_CONTROL, 32'h0, 32'h1, OKAY, "CONTROL while disabled");
          set_engine(1'b1);
        end
        default: begin
          check_group_config(group);
          read_register(REG_TRANSMIT_COUNT, value, response);
          if (response !== OKAY || value < last_transmits) begin
            report_error($sformatf("TRANSMIT_COUNT read %h (response %0d) after %h", value, response, last_transmits));
          end
          last_transmits = value;
        end
      endcase
      wait_cycles(100 + random_below(100));
    end
    $display("INFO %0d commits refused in the configuration run", refused_commits);
    if (refused_commits == 0) begin
      report_error("no commit was refused in the configuration run");
    end
    finish_run(-1);
  endtask

  // A core reset with traffic in flight, with an AXI access at the reset edge and
  // others during the reset; the configuration must survive apart from the enables.
  // The scheduler forgets its requests and interfaces at eg_reset, so no request is
  // answered empty because of the reset (review R9, second round S5). Traffic then
  // runs again on the same groups and interfaces, where a stale descriptor word
  // would send old packets (review R2).
  task automatic core_reset_in_traffic();
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    int stale_count;
    int empties_before;
    int start;
    int sample[$];

    // an access in flight at the reset edge may finish either way
    fork
      begin
        axi_read(REG_TRANSMIT_COUNT, 1'b0, value, response, done);
        if (done && response !== OKAY && response !== SLVERR) begin
          report_error($sformatf("access across the core reset answered %0d", response));
        end
      end
      begin
        wait_cycles(1 + random_below(4));
        @(negedge clk);
        rst_n = 1'b0;
      end
    join
    wait_cycles(4);

    // only ID answers while the core is in reset
    read_expect(REG_ID, ID_VALUE, '1, OKAY, "ID during the core reset");
    read_expect(REG_CONTROL, 32'h0, 32'h0, SLVERR, "CONTROL during the core reset");
    write_register(REG_GROUP_SELECT, 32'h3, SLVERR, "GROUP_SELECT during the core reset");
    read_expect(REG_GROUP_CONFIG, 32'h0, 32'h0, SLVERR, "GROUP_CONFIG during the core reset");
    read_expect(REG_ARRIVAL_COUNT, 32'h0, 32'h0, SLVERR, "ARRIVAL_COUNT during the core reset");
    release_core_reset();
    wait_ready();

    // kept: rows, fan-out counts, weights; cleared: enables, engine enable, counters
    read_expect(REG_CONTROL, 32'h0, 32'h1, OKAY, "CONTROL after the core reset");
    read_expect(REG_ARRIVAL_COUNT, 32'h0, '1, OKAY, "ARRIVAL_COUNT after the core reset");
    read_expect(REG_TRANSMIT_COUNT, 32'h0, '1, OKAY, "TRANSMIT_COUNT after the core reset");
    read_expect(REG_RELEASE_COUNT, 32'h0, '1, OKAY, "RELEASE_COUNT after the core reset");
    sample.push_back(class_groups[0][0]);
    sample.push_back(class_groups[0][1]);
    sample.push_back(class_groups[1][0]);
    for (int k = 0; k < sample.size(); k++) begin
      check_group_config(sample[k]);
      check_row(sample[k]);
    end

    // nothing is tracked after eg_reset, so no request goes out until an eg_act
    stale_count = 0;
    for (int i = 0; i < INTERFACES; i++) begin
      stale_count += tracked[i] | stale[i];
    end
    if (stale_count != 0) begin
      report_error($sformatf("bench scheduler still tracks %0d interfaces after eg_reset", stale_count));
    end
    empties_before = model_empties;
    schedule_mode = SCHEDULE_TRACKED;
    request_percent = 100;
    start = cycle;
    wait_cycles(64);
    $display("INFO core reset: eg_reset high for %0d cycles, %0d empty responses after it", eg_reset_fall_cycle -
             eg_reset_rise_cycle, model_empties - empties_before);
    if (model_empties != empties_before || request_interface.size() != 0) begin
      report_error($sformatf("%0d requests answered empty after the core reset", model_empties - empties_before));
    end

    // the same groups again
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < class_groups[c].size(); k++) begin
        set_group(class_groups[c][k], 1'b1, group_weight[class_groups[c][k]]);
      end
    end
    set_engine(1'b1);
  endtask

  // Two core resets in traffic, then three with requests in flight
  task automatic run_reset_core();
    configure_class(0, 40, 1, 8, 2);
    configure_class(1, 2, 256, 256, 2);
    set_engine(1'b1);

    use_traffic(0, 1);
    notify_percent = 100;
    schedule_mode = SCHEDULE_TRACKED;
    request_percent = 30;
    release_mode = RELEASE_RANDOM;
    release_percent = 80;
    wait_cycles(2500);
    core_reset_in_traffic();
    request_percent = 60;
    notify_percent = 100;
    wait_cycles(2500);

    // second reset with the release queue full and the interfaces loaded
    schedule_mode = SCHEDULE_OFF;
    release_mode = RELEASE_HELD;
    wait_cycles(600);
    core_reset_in_traffic();
    release_mode = RELEASE_READY;
    request_percent = 100;
    notify_percent = 100;
    wait_cycles(2000);
    finish_run(-1);

    reset_outstanding_phase(2);
  endtask

  // AXI resets with traffic running and an access in flight; the core traffic
  // goes on undisturbed, and the first access after each reset is served.
  task automatic axi_reset_in_traffic(int kind);
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    int group;
    int transfers_before;
    group = class_groups[0][0];
    if (kind == 1) begin
      select_group(group);
    end
    transfers_before = axi_reset_transfers;
    fork
      begin
        case (kind)
          0: axi_read(REG_TRANSMIT_COUNT, 1'b0, value, response, done);
          1: begin
            effect_kind = EFFECT_GROUP;
            effect_group = group;
            effect_enable = group_enable[group];
            effect_weight = group_weight[group];
            effect_open = 1'b1;
            axi_write(REG_GROUP_CONFIG, group_config_word(group_enable[group], group_weight[group]), 4'hF, 1'b0,
                      response, done);
          end
          default: axi_write(REG_ROW_STAGE + 16'h1C, random_word(), 4'hF, 1'b0, response, done);
        endcase
      end
      begin
        wait_cycles(1 + random_below(5));
        @(negedge clk);
        rst_axi_n = 1'b0;
        axi_abort = 1'b1;
        clear_axi_master();
      end
    join
    effect_open = 1'b0;
    wait_cycles(24);
    release_axi_reset();
    if (axi_reset_transfers == transfers_before) begin
      report_error("no notification was accepted during the AXI reset");
    end

    // the engine and the group setting kept their values
    read_expect(REG_CONTROL, 32'h1, 32'h1, OKAY, "CONTROL after the AXI reset");
    check_group_config(group);
    read_register(REG_TRANSMIT_COUNT, value, response);
    if (response !== OKAY || int'(value) > model_transmits || int'(value) < model_transmits - 64) begin
      report_error($sformatf("TRANSMIT_COUNT reads %0d after the AXI reset, bench counted %0d", value, model_transmits));
    end
  endtask

  task automatic run_reset_axi();
    int group;
    configure_class(0, 40, 1, 8, 2);
    set_engine(1'b1);
    use_traffic(0, 0);
    notify_percent = 100;
    schedule_mode = SCHEDULE_TRACKED;
    release_mode = RELEASE_RANDOM;
    release_percent = 90;
    for (int kind = 0; kind < 3; kind++) begin
      wait_cycles(1200);
      axi_reset_in_traffic(kind);
      group = class_groups[0][1 + kind];
      set_group(group, 1'b0, group_weight[group]);
      wait_cycles(100);
      set_group(group, 1'b1, 1 + random_below(4));
      check_group_config(group);
    end
    wait_cycles(1000);
    finish_run(-1);
  endtask

  // ------------------------------------------------------------------
  // directed phases on the held-set scheduler

  localparam int ORDER_INTERFACE = 5;
  localparam int ORDER_OFFSETS = 21;
  localparam int STREAM_LENGTH = 96;
  localparam int STREAM_GROUPS = 12;
  localparam int REUSE_TRIALS = 2;
  // Record banks of the plan, dealt to new packets in turn
  localparam int RECORD_BANKS = 4;
  // 24 hog packets of 128 copies give 3,072 reads of the hog bank, which cover
  // 4,000 cycles at three reads in four. So few packets leave the handles to
  // the single-copy backlog of the window.
  localparam int HOG_PACKETS = 24;
  localparam int HOG_ROW = 128;
  localparam int HOG_SINGLE_GROUPS = 9;
  localparam int HOG_DROP_EVERY = 3;
  localparam int HOG_DEPTH = 6;
  // Single-copy requests take 22 of every 100 request slots. Over a window of
  // 2,000 arrivals in about 2,350 cycles their backlog grows by 1,333 - 517 =
  // 816 packets, which stays below the meter's margin of 960 handles.
  localparam int HOG_SINGLE_SHARE = 22;
  // cycles for a freed handle to be taken before the next one is freed
  localparam int HOG_SETTLE = 8;
  // the 1,024 descriptors less the 256 sentinels
  localparam int HOG_SPACED_PACKETS = 768;
  localparam int HOG_FILL_SPACING = 6;
  // at most six hog batches of 128 copies are still to be linked
  localparam int HOG_LINK_WAIT = 1000;
  localparam int HOG_WARMUP = 64;
  localparam int HOG_WINDOW_EVENTS = 2000;
  localparam int HOG_WINDOW_LIMIT = 40000;
  // arrival_tails: 32 hog packets give 4,096 hog reads, enough for a window
  // that runs at 2,000 cycles per 1,000 arrivals
  localparam int TAIL_HOG_PACKETS = 32;
  // Every free descriptor and one more. At least one hog batch is linked, so
  // no more than 768 - 128 descriptors are free.
  localparam int TAIL_RESERVE_PACKETS = HOG_SPACED_PACKETS - HOG_ROW + 1;
  localparam int TAIL_WIDE_GROUPS = 8;
  localparam int TAIL_RESERVE_EARLY = 100;
  localparam int TAIL_RESERVE_SPARE = 16;
  localparam int TAIL_SPACING = 6;
  localparam int TAIL_WARMUP = 64;
  localparam int TAIL_WINDOW_SPARE = 400;
  localparam int HOG_WINDOW_IDLE = 0;
  localparam int HOG_WINDOW_ARMED = 1;
  localparam int HOG_WINDOW_OPEN = 2;
  localparam int HOG_WINDOW_CLOSED = 3;

  function automatic int count_held();
    int count;
    count = 0;
    for (int i = 0; i < INTERFACES; i++) begin
      count += held[i];
    end
    return count;
  endfunction

  // every interface with packets still to send is held set
  function automatic int check_held_settled(string what);
    int misses;
    misses = 0;
    for (int i = 0; i < INTERFACES; i++) begin
      if (pending[i] > 0 && !held[i]) begin
        misses++;
        if (misses <= 4) begin
          report_error($sformatf("%s: interface %0d holds %0d packet(s), and the scheduler has it cleared", what, i,
                                 pending[i]));
        end
      end
    end
    return misses;
  endfunction

  function automatic void use_held(int depth, bit exact, bit drain_mode, int pointer);
    schedule_mode = SCHEDULE_HELD;
    held_depth = depth;
    held_exact = exact;
    held_drain = drain_mode;
    held_pointer = pointer;
    directed_held_only = 1'b0;
  endfunction

  // every accepted packet leaves through requests for held interfaces alone
  task automatic drain_held(int limit);
    int start;
    int progress_cycle;
    notify_percent = 0;
    priority_interfaces.delete();
    use_held(1, 1'b0, 1'b0, 0);
    release_mode = RELEASE_READY;
    start = cycle;
    progress_cycle = cycle;
    while (!engine_drained() || count_held() != 0) begin
      @(posedge clk);
      if (eg_rsp_valid === 1'b1 || eg_act_valid === 1'b1 || pb_rel_valid === 1'b1 || pb_ntf_ready === 1'b1) begin
        progress_cycle = cycle;
      end
      if (cycle - start > limit || cycle - progress_cycle > 2000) begin
        void'(check_held_settled("drain"));
        report_leftovers();
        fail_now($sformatf("engine did not drain through held interfaces within %0d cycles", limit));
      end
    end
    wait_cycles(40);
    if (!engine_drained() || count_held() != 0) begin
      report_error("activity after the engine had drained");
    end
  endtask

  task automatic finish_held_run();
    drain_held(40000);
    sweep_empty();
    check_counters(-1);
  endtask

  task automatic wait_held(int iface, int limit, string what);
    int start;
    start = cycle;
    while (!held[iface] && cycle - start < limit) begin
      @(posedge clk);
    end
    if (!held[iface]) begin
      report_error($sformatf("%s: no eg_act for interface %0d within %0d cycles", what, iface, limit));
    end
  endtask

  // a core reset with no traffic
  task automatic restart_core();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(6);
    release_core_reset();
    wait_ready();
  endtask

  // A core reset with no traffic, the enables set again afterwards.
  task automatic core_reset_quiet(int first_group, int second_group);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(6);
    release_core_reset();
    wait_ready();
    set_group(first_group, 1'b1, 1);
    set_group(second_group, 1'b1, 1);
    set_engine(1'b1);
  endtask

  function automatic string order_kind(int kind);
    case (kind)
      0: return "packet";
      1: return "last";
      default: return "empty";
    endcase
  endfunction

  // Interface 5 holds one packet and is held set. A copy to it is notified, and
  // offset cycles later two requests follow back to back. After a core reset the
  // interface is held set from before the reset and its packet is gone.
  task automatic order_trial(int offset, bit after_reset, int first_group, int second_group);
    int start;
    bit second_empty;
    bit act_follows;
    string line;
    string variant;
    variant = "";
    if (after_reset) begin
      variant = " after reset";
    end
    schedule_mode = SCHEDULE_DIRECTED;
    directed_held_only = 1'b1;
    if (!after_reset) begin
      send_directed(first_group);
      wait_held(ORDER_INTERFACE, 100, "first packet");
      wait_cycles(8);
    end
    if (!held[ORDER_INTERFACE]) begin
      report_error($sformatf("bench: interface %0d is not held set before the requests", ORDER_INTERFACE));
    end

    order_request_cycles.delete();
    order_response_cycles.delete();
    order_response_kinds.delete();
    order_act_cycles.delete();
    case_step = $sformatf("offset %0d%s", offset, variant);
    order_recording = 1'b1;
    directed_groups.push_back(second_group);
    for (int k = 0; k < offset; k++) begin
      directed_requests.push_back(-1);
    end
    directed_requests.push_back(ORDER_INTERFACE);
    directed_requests.push_back(ORDER_INTERFACE);
    start = cycle;
    while ((directed_requests.size() > 0 || directed_groups.size() > 0 || eg_req_valid || inflight[ORDER_INTERFACE] > 0)
           && cycle - start < 200) begin
      @(posedge clk);
    end
    wait_cycles(24);
    order_recording = 1'b0;

    // the scheduler asks only for held interfaces, so a packet on a cleared one stays
    use_held(1, 1'b0, 1'b0, 0);
    start = cycle;
    while ((pending[ORDER_INTERFACE] > 0 || inflight[ORDER_INTERFACE] > 0) && cycle - start < 300) begin
      @(posedge clk);
    end
    if (pending[ORDER_INTERFACE] > 0) begin
      report_error($sformatf("offset %0d%s: interface %0d holds %0d packet(s), and the scheduler has it cleared",
                             offset, variant, ORDER_INTERFACE, pending[ORDER_INTERFACE]));
      order_misses++;
      // requests outside the protocol, so that the next trial starts empty
      schedule_mode = SCHEDULE_DIRECTED;
      directed_held_only = 1'b0;
      for (int k = 0; k < 4 && pending[ORDER_INTERFACE] > 0; k++) begin
        request_one(ORDER_INTERFACE);
      end
    end
    wait_cycles(8);
    if (held[ORDER_INTERFACE] && pending[ORDER_INTERFACE] == 0) begin
      report_error($sformatf("offset %0d: interface %0d held set with no packet left", offset, ORDER_INTERFACE));
    end

    // outcome at the ports
    line = "requests at";
    foreach (order_request_cycles[k]) begin
      line = {line, $sformatf(" %0d", order_request_cycles[k])};
    end
    line = {line, ", responses"};
    foreach (order_response_cycles[k]) begin
      line = {line, $sformatf(" %s at %0d", order_kind(order_response_kinds[k]), order_response_cycles[k])};
    end
    line = {line, ", eg_act at"};
    foreach (order_act_cycles[k]) begin
      line = {line, $sformatf(" %0d", order_act_cycles[k])};
    end
    second_empty = order_response_kinds.size() >= 2 && order_response_kinds[1] == 2;
    act_follows = 1'b0;
    foreach (order_act_cycles[k]) begin
      if (second_empty && order_act_cycles[k] >= order_response_cycles[1]) begin
        act_follows = 1'b1;
      end
    end
    if (act_follows) begin
      order_hits = {order_hits, $sformatf(" %0d", offset)};
    end
    if (directed_skipped != 0) begin
      line = {line, $sformatf(", %0d request(s) not sent, interface not held", directed_skipped)};
      directed_skipped = 0;
    end
    $display("INFO act_order%s offset %0d: %s", variant, offset, line);
    case_step = "";
  endtask

  // Case 1: eg_act of a copy against an older eg_rsp_empty or eg_rsp_last on the
  // same interface, swept over the offset between the copy and two requests.
  task automatic act_order_phase();
    int first_group;
    int second_group;
    case_name = "act_order";
    first_group = pick_unused_group();
    configure_group(first_group, one_interface(ORDER_INTERFACE), 1, 1'b1);
    second_group = pick_unused_group();
    configure_group(second_group, one_interface(ORDER_INTERFACE), 1, 1'b1);
    set_engine(1'b1);
    order_interface = ORDER_INTERFACE;
    release_mode = RELEASE_READY;

    for (int offset = 0; offset < ORDER_OFFSETS; offset++) begin
      order_trial(offset, 1'b0, first_group, second_group);
    end
    $display("INFO act_order: the second request was answered empty with an eg_act in its cycle or later at offsets%s",
             order_hits);

    // A scheduler that keeps its view across the core reset still holds the
    // interface set and asks for it; a new copy meets those requests.
    legacy_view = 1'b1;
    order_hits = "";
    for (int offset = 0; offset < ORDER_OFFSETS; offset++) begin
      schedule_mode = SCHEDULE_DIRECTED;
      send_directed(first_group);
      wait_held(ORDER_INTERFACE, 100, "packet before the core reset");
      wait_cycles(8);
      core_reset_quiet(first_group, second_group);
      order_trial(offset, 1'b1, first_group, second_group);
    end
    legacy_view = 1'b0;
    $display("INFO act_order after reset: the second request was answered empty with an eg_act in its cycle or later at offsets%s",
             order_hits);
    if (order_misses != 0) begin
      $display("INFO act_order: %0d trials left a packet on a cleared interface", order_misses);
    end
    case_name = "";
    finish_held_run();
  endtask

  // interfaces and groups of the busy-bank phases
  int busy_stream_first;
  int busy_stream_second;
  int busy_stream_third;
  int busy_stream_fourth;
  int busy_filler_interface;
  int busy_hold_interface;
  int busy_session_interface;
  int busy_reuse_interface;
  int busy_stream_groups[STREAM_GROUPS];
  int busy_filler_groups[STREAM_GROUPS];
  int busy_hold_groups[6];
  int busy_session_group;
  int busy_reuse_group;
  int busy_fill_group;
  int busy_wide_groups[REUSE_TRIALS];

  // Stream packets of fan-out 4, each followed by three single-copy fillers. Handles
  // are dealt to the banks in turn, so every stream packet takes a handle of one
  // bank. Only the stream's first interface is asked for while the bank is needed
  // busy, so no stream packet is freed then.
  task automatic build_stream();
    case_serials.delete();
    schedule_mode = SCHEDULE_OFF;
    for (int k = 0; k < STREAM_LENGTH; k++) begin
      case_serials.push_back(next_serial);
      directed_groups.push_back(busy_stream_groups[k % STREAM_GROUPS]);
      for (int j = 0; j < 3; j++) begin
        directed_groups.push_back(busy_filler_groups[(3 * k + j) % STREAM_GROUPS]);
      end
      wait_directed();
      wait_cycles(2);
    end
    wait_held(busy_stream_first, 200, "stream");
    wait_cycles(40);
  endtask

  // stream requests back to back, with the listed interfaces served first once held
  function automatic void start_stream_requests();
    use_held(8, 1'b1, 1'b1, busy_stream_first);
    priority_threshold = -1;
  endfunction

  task automatic wait_delivered(int serial, int limit, string what);
    int start;
    start = cycle;
    while ((packet_copies_left[serial] > 0 || !packet_released[serial]) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (packet_copies_left[serial] > 0 || !packet_released[serial]) begin
      report_error($sformatf("%s (packet %0d) not sent and released within %0d cycles", what, serial, limit));
    end
  endtask

  // Case 2, main: P waits in its session in the stream's bank, held there by the
  // hold rows; Q of the same group links behind P while the stream reads the bank
  // in every cycle; the batch P..Q is sent once the holds have gone out.
  task automatic link_trial(int trial, int record_wait, int link_delay);
    case_step = $sformatf("link trial %0d", trial);
    build_stream();
    priority_interfaces.delete();
    priority_interfaces.push_back(busy_session_interface);

    // rows enough to stop the picks, two fillers to keep the turn, then P
    for (int k = 0; k < 6; k++) begin
      directed_groups.push_back(busy_hold_groups[k]);
    end
    directed_groups.push_back(busy_filler_groups[0]);
    directed_groups.push_back(busy_filler_groups[1]);
    case_first = next_serial + 8;
    directed_groups.push_back(busy_session_group);
    wait_directed();
    wait_cycles(record_wait);
    start_stream_requests();
    wait_cycles(link_delay);
    case_second = next_serial;
    send_directed(busy_session_group);
    wait_delivered(case_second, 2000, "second packet of the session");
    while (pending[busy_stream_first] > 0 && cycle - packet_accept_cycle[case_second] < 2000) begin
      @(posedge clk);
    end
    case_step = "";
    drain_held(20000);
  endtask

  // directed_first for one interface, waiting until the request has been answered
  task automatic request_first(int iface, int limit, string what);
    int start;
    start = cycle;
    directed_first = iface;
    while ((directed_first >= 0 || inflight[iface] > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (directed_first >= 0 || inflight[iface] > 0) begin
      directed_first = -1;
      report_error($sformatf("%s: request for interface %0d not answered within %0d cycles", what, iface, limit));
    end
  endtask

  task automatic push_requests(int iface, int count);
    for (int k = 0; k < count; k++) begin
      directed_requests.push_back(iface);
    end
  endtask

  // Case 2, reuse, and review R8-1: the stream's bank is made the only one with
  // free handles when P arrives, since steering keeps new records out of a busy
  // bank while any other bank has one. After the stream, one group fills all but
  // two handles of each bank in turn (its packets never meet their own bank, so
  // the turn holds). The rest of the stream is then read in passes of 32
  // packets, which miss the record cache, so the bank is read in most cycles.
  // A hold row and five single holds take the last free handles of the other
  // banks and keep the picker off the session, P and Q arrive in the stream's
  // bank, and Q links behind P there. In the first trial Q follows P at once, so
  // its link joins P's record write if that is still queued. In the second P's
  // record has been written and the link takes an entry of its own. P is sent
  // and freed while that write may still wait, and R takes P's handle back.
  task automatic reuse_trial(int trial);
    case_step = $sformatf("reuse trial %0d", trial);
    directed_groups.push_back(busy_wide_groups[trial]);
    for (int k = 1; k < 6; k++) begin
      directed_groups.push_back(busy_hold_groups[k]);
    end
    wait_directed();
    wait_cycles(4);
    case_first = next_serial;
    send_directed(busy_session_group);
    wait_cycles(trial == 0 ? 0 : 40);
    send_directed(busy_session_group);
    wait_held(busy_session_interface, 300, "P and Q");

    // Review R8-5: in the second trial the last copies of nine stream packets
    // fill the bank's next handle and its recycle FIFO of eight first, so P goes
    // to the free list in memory.
    if (trial == 1) begin
      for (int k = 0; k < 9; k++) begin
        directed_requests.push_front(busy_stream_fourth);
      end
      for (int k = 0; k < 9; k++) begin
        wait_delivered(case_serials[k], 100, "stream packet");
      end
    end
    request_first(busy_session_interface, 100, "P");
    wait_delivered(case_first, 100, "packet P");

    // R on P's handle, sent while the stream still reads the bank. In the second
    // trial ten packets empty the FIFO, and the refill from the list gives P's
    // handle out again.
    case_second = next_serial;
    for (int k = 0; k < (trial == 1 ? 10 : 1); k++) begin
      send_directed(busy_reuse_group);
    end
    wait_held(busy_reuse_interface, 300, "R");
    for (int serial = case_second; serial < next_serial; serial++) begin
      request_first(busy_reuse_interface, 100, "R");
      wait_delivered(serial, 100, "packet on the reused handle");
    end
    if (directed_requests.size() == 0) begin
      $display("INFO reuse trial %0d: the stream ended before R was sent", trial);
    end
    request_first(busy_session_interface, 100, "Q");
    wait_delivered(case_first + 1, 100, "packet Q");
    case_step = "";
  endtask

  task automatic reuse_trials();
    build_stream();
    wait_held(busy_stream_fourth, 200, "stream");

    // all but two handles of each bank in use
    for (int k = 0; k < HANDLES - 4 * STREAM_LENGTH - 2 * RECORD_BANKS; k++) begin
      directed_groups.push_back(busy_fill_group);
    end
    wait_directed();
    wait_cycles(40);
    if (unresolved_packets != HANDLES - 2 * RECORD_BANKS) begin
      report_error($sformatf("reuse trial: %0d packets queued, expected %0d", unresolved_packets,
                             HANDLES - 2 * RECORD_BANKS));
    end

    // three copies of each stream packet in passes of 32
    schedule_mode = SCHEDULE_DIRECTED;
    directed_held_only = 1'b0;
    for (int k = 0; k < STREAM_LENGTH; k += 32) begin
      push_requests(busy_stream_first, 32);
      push_requests(busy_stream_second, 32);
      push_requests(busy_stream_third, 32);
    end
    wait_cycles(16);

    // The holds of the last trial are asked for ahead of the stream, which gives
    // their handles back to the other banks. Q and R are back in the stream's
    // bank by then.
    for (int trial = 0; trial < REUSE_TRIALS; trial++) begin
      if (trial > 0) begin
        for (int i = INTERFACES - 1; i >= 0; i--) begin
          if (group_row[busy_wide_groups[trial - 1]][i]) begin
            directed_requests.push_front(i);
          end
        end
        for (int k = 1; k < 6; k++) begin
          directed_requests.push_front(busy_hold_interface);
        end
        for (int serial = case_first - 6; serial < case_first; serial++) begin
          wait_delivered(serial, 200, "hold of the last reuse trial");
        end
        wait_cycles(8);
      end
      reuse_trial(trial);
    end
    while (directed_requests.size() > 0) begin
      @(posedge clk);
    end
    drain_held(40000);
  endtask

  // Case 2: a link into a record whose bank the transmit keeps busy, and a freed
  // handle taken again there. The core is reset first, because the reuse trial
  // needs the empty recycle list of a fresh engine in the stream's bank.
  task automatic link_busy_bank_phase();
    bit [255:0] allowed;
    int picked[8];
    restart_core();
    case_name = "link_busy_bank";
    allowed = '1;
    for (int k = 0; k < 8; k++) begin
      picked[k] = random_below(INTERFACES);
      while (!allowed[picked[k]]) begin
        picked[k] = random_below(INTERFACES);
      end
      allowed[picked[k]] = 1'b0;
    end
    busy_stream_first = picked[0];
    busy_stream_second = picked[1];
    busy_filler_interface = picked[2];
    busy_hold_interface = picked[3];
    busy_session_interface = picked[4];
    busy_reuse_interface = picked[5];
    busy_stream_third = picked[6];
    busy_stream_fourth = picked[7];
    for (int k = 0; k < STREAM_GROUPS; k++) begin
      busy_stream_groups[k] = pick_unused_group();
      configure_group(busy_stream_groups[k], one_interface(busy_stream_first) | one_interface(busy_stream_second) |
                      one_interface(busy_stream_third) | one_interface(busy_stream_fourth), 1, 1'b1);
    end
    for (int k = 0; k < STREAM_GROUPS; k++) begin
      busy_filler_groups[k] = pick_unused_group();
      configure_group(busy_filler_groups[k], one_interface(busy_filler_interface), 1, 1'b1);
    end
    for (int k = 0; k < 6; k++) begin
      busy_hold_groups[k] = pick_unused_group();
      configure_group(busy_hold_groups[k], k == 0 ? random_row_within(allowed, 32) : one_interface(busy_hold_interface),
                      1, 1'b1);
    end
    busy_session_group = pick_unused_group();
    configure_group(busy_session_group, one_interface(busy_session_interface), 1, 1'b1);
    busy_reuse_group = pick_unused_group();
    configure_group(busy_reuse_group, one_interface(busy_reuse_interface), 1, 1'b1);
    busy_fill_group = pick_unused_group();
    configure_group(busy_fill_group, one_interface(busy_filler_interface), 1, 1'b1);
    for (int k = 0; k < REUSE_TRIALS; k++) begin
      busy_wide_groups[k] = pick_unused_group();
      configure_group(busy_wide_groups[k], random_row_within(allowed, 12 + 48 * k), 1, 1'b1);
    end
    set_engine(1'b1);
    release_mode = RELEASE_READY;

    reuse_trials();
    link_trial(0, 8, 4);
    link_trial(1, 8, 8);
    link_trial(2, 12, 6);
    link_trial(3, 0, 4);
    case_name = "";
    finish_held_run();
  endtask

  // Review R8-7: a drain whose reads take two record banks by turns, so that
  // neither becomes busy, with notifications offered in every cycle. A wide
  // hold row and five single holds stop the picks while the stream group and
  // one filler group send 64 packets each by turns. With no bank busy the
  // handles go to the banks in turn, so the stream packets lie in two banks,
  // two apart, and its one batch is linked to 40 interfaces. The drain asks for
  // those interfaces one after another, 64 requests each, with a request for
  // the filler interface after every fourth so that handles come back. Every
  // other notification goes to a disabled group.
  task automatic two_bank_phase();
    bit [255:0] allowed;
    bit [255:0] stream_row;
    int stream_interfaces[$];
    int filler_interface;
    int hold_interface;
    int wide_group;
    int stream_group;
    int fill_group;
    int drop_group;
    int hold_groups[5];
    int arrival_groups[8];
    int windows_before;

    restart_core();
    case_name = "two_bank";
    allowed = '1;
    filler_interface = random_below(INTERFACES);
    allowed[filler_interface] = 1'b0;
    hold_interface = random_below(INTERFACES);
    while (!allowed[hold_interface]) begin
      hold_interface = random_below(INTERFACES);
    end
    allowed[hold_interface] = 1'b0;
    stream_row = random_row_within(allowed, 40);
    allowed &= ~stream_row;
    for (int i = 0; i < INTERFACES; i++) begin
      if (stream_row[i]) begin
        stream_interfaces.push_back(i);
      end
    end
    wide_group = pick_unused_group();
    configure_group(wide_group, random_row_within(allowed, 190), 1, 1'b1);
    for (int k = 0; k < 5; k++) begin
      hold_groups[k] = pick_unused_group();
      configure_group(hold_groups[k], one_interface(hold_interface), 1, 1'b1);
    end
    stream_group = pick_unused_group();
    configure_group(stream_group, stream_row, 1, 1'b1);
    fill_group = pick_unused_group();
    configure_group(fill_group, one_interface(filler_interface), 1, 1'b1);
    for (int k = 0; k < 8; k++) begin
      arrival_groups[k] = pick_unused_group();
      configure_group(arrival_groups[k], one_interface(filler_interface), 1, 1'b1);
    end
    drop_group = pick_unused_group();
    configure_group(drop_group, one_interface(filler_interface), 1, 1'b0);
    set_engine(1'b1);
    release_mode = RELEASE_READY;
    schedule_mode = SCHEDULE_OFF;

    // holds, then the stream and its fillers by turns
    directed_groups.push_back(wide_group);
    for (int k = 0; k < 5; k++) begin
      directed_groups.push_back(hold_groups[k]);
    end
    wait_directed();
    wait_cycles(8);
    case_serials.delete();
    for (int k = 0; k < 64; k++) begin
      case_serials.push_back(next_serial + 2 * k);
      directed_groups.push_back(stream_group);
      directed_groups.push_back(fill_group);
    end
    wait_directed();
    foreach (stream_interfaces[k]) begin
      wait_held(stream_interfaces[k], 400, "two_bank stream");
    end

    // drain and notifications together
    schedule_mode = SCHEDULE_DIRECTED;
    directed_held_only = 1'b0;
    foreach (stream_interfaces[k]) begin
      for (int j = 0; j < 64; j++) begin
        directed_requests.push_back(stream_interfaces[k]);
        if (j % 4 == 3) begin
          directed_requests.push_back(filler_interface);
        end
      end
    end
    case_step = "window";
    windows_before = arrival_windows;
    arrival_meter_on = 1'b1;
    for (int k = 0; k < WINDOW_EVENTS + 300; k++) begin
      directed_groups.push_back(k % 2 == 0 ? arrival_groups[(k / 2) % 8] : drop_group);
    end
    while (directed_requests.size() > 0 && arrival_windows == windows_before) begin
      @(posedge clk);
    end
    arrival_meter_on = 1'b0;
    case_step = "";
    if (arrival_windows == windows_before) begin
      report_error($sformatf("two_bank: no arrival window of %0d notifications during the drain", WINDOW_EVENTS));
    end
    wait_directed();
    while (directed_requests.size() > 0) begin
      @(posedge clk);
    end
    case_name = "";
    finish_held_run();
  endtask

  // Case 4, review S4: the transmit reads one record bank in most cycles of a
  // window of 2,000 notifications offered every cycle. Steering keeps new
  // records out of a busy bank, so the hog packets are placed before the
  // window, each on a handle of bank 0 that is the only free handle.
  task automatic bank_hog_phase();
    bit [255:0] allowed;
    bit [255:0] hog_row;

    restart_core();
    case_name = "bank_hog";
    allowed = '1;
    hog_single_interface = random_below(INTERFACES);
    allowed[hog_single_interface] = 1'b0;
    hog_park_interface = random_below(INTERFACES);
    while (!allowed[hog_park_interface]) begin
      hog_park_interface = random_below(INTERFACES);
    end
    allowed[hog_park_interface] = 1'b0;
    hog_row = random_row_within(allowed, HOG_ROW);
    hog_interfaces.delete();
    for (int i = 0; i < INTERFACES; i++) begin
      if (hog_row[i]) begin
        hog_interfaces.push_back(i);
      end
      hog_sent_on[i] = 0;
    end
    hog_group = pick_unused_group();
    group_hog[hog_group] = 1'b1;
    configure_group(hog_group, hog_row, 1, 1'b1);
    hog_park_group = pick_unused_group();
    configure_group(hog_park_group, one_interface(hog_park_interface), 1, 1'b1);
    hog_single_groups.delete();
    for (int k = 0; k < HOG_SINGLE_GROUPS; k++) begin
      hog_single_groups.push_back(pick_unused_group());
      configure_group(hog_single_groups[k], one_interface(hog_single_interface), 1, 1'b1);
    end
    hog_drop_group = pick_unused_group();
    configure_group(hog_drop_group, one_interface(hog_single_interface), 1, 1'b0);
    set_engine(1'b1);
    release_mode = RELEASE_READY;

    place_hog_packets(HOG_PACKETS);

    // stream and drain together
    hog_credit = 0;
    hog_pointer = 0;
    hog_offered = 0;
    hog_single_next = 0;
    hog_stream = 1'b1;
    hog_stream_start = total_notifications;
    while (total_notifications - hog_stream_start < HOG_WARMUP) begin
      @(posedge clk);
    end

    measure_hog_window();
    hog_stream = 1'b0;
    case_name = "";
    finish_held_run();
  endtask

  // The hog packets on handles of record bank 0, each the only free handle when
  // it is taken. The park group first takes all 1,024 handles in turn over the
  // banks, because each of its packets avoids the bank of the one before. Its
  // interface is then asked for one packet at a time, and a waiting
  // notification takes the handle so freed: a hog packet in bank 0, a park
  // packet in the others. With no other bank to go to, the hog packets share
  // their session and batch. The park interface is drained afterwards and the
  // hog batch linked to every hog interface.
  task automatic place_hog_packets(int packets);
    int start;
    int park_first;
    hog_packets = packets;

    // Every handle to the park group. Its first packets come far enough apart
    // to be linked one batch each, which takes every free descriptor, and the
    // visits stop. The hog packets then wait in their session and batch.
    schedule_mode = SCHEDULE_OFF;
    park_first = next_serial;
    for (int k = 0; k < HANDLES; k++) begin
      directed_groups.push_back(hog_park_group);
      if (k < HOG_SPACED_PACKETS) begin
        wait_directed();
        wait_cycles(HOG_FILL_SPACING);
      end
    end
    wait_directed();
    wait_held(hog_park_interface, 400, {case_name, " park packets"});
    if (unresolved_packets != HANDLES) begin
      report_error($sformatf("%s: %0d park packets queued, expected %0d", case_name, unresolved_packets, HANDLES));
    end

    // hog packets on the freed handles of bank 0
    start = cycle;
    schedule_mode = SCHEDULE_DIRECTED;
    directed_held_only = 1'b0;
    case_serials.delete();
    for (int k = 0; k < RECORD_BANKS * packets; k++) begin
      if (k % RECORD_BANKS == 0) begin
        case_serials.push_back(next_serial);
        send_directed(hog_group);
      end else begin
        send_directed(hog_park_group);
      end
      request_first(hog_park_interface, 200, {case_name, " park"});
      wait_delivered(park_first + k, 200, {case_name, " park packet"});
      wait_cycles(HOG_SETTLE);
    end
    $display("INFO %s: %0d hog packets placed in %0d cycles", case_name, packets, cycle - start);

    // the rest of the park packets, then time for the hog batches to be linked
    use_held(HOG_DEPTH, 1'b1, 1'b0, 0);
    schedule_mode = SCHEDULE_HOG;
    hog_park_drain = 1'b1;
    start = cycle;
    while (pending[hog_park_interface] > 0 && cycle - start < 20000) begin
      @(posedge clk);
    end
    hog_park_drain = 1'b0;
    if (pending[hog_park_interface] > 0) begin
      report_error($sformatf("%s: %0d park packets left after %0d cycles", case_name, pending[hog_park_interface],
                             cycle - start));
    end
    foreach (hog_interfaces[k]) begin
      wait_held(hog_interfaces[k], 2000, {case_name, " hog copies"});
    end
    wait_cycles(HOG_LINK_WAIT);
  endtask

  // A window of HOG_WINDOW_EVENTS arrivals under the hog drain, judged like the
  // arrival meter's and counted as an arrival window only while the hog packets
  // keep bank 0 read in three cycles of four.
  task automatic measure_hog_window();
    int start;
    real value;
    real share;
    // the window opens at the next acceptance and closes after HOG_WINDOW_EVENTS more
    hog_window_state = HOG_WINDOW_ARMED;
    start = cycle;
    while (hog_window_state != HOG_WINDOW_CLOSED && cycle - start < HOG_WINDOW_LIMIT) begin
      @(posedge clk);
    end
    if (hog_window_state != HOG_WINDOW_CLOSED) begin
      hog_window_state = HOG_WINDOW_IDLE;
      case_step = "";
      report_error($sformatf("%s: %0d of %0d arrivals in the window after %0d cycles", case_name, hog_window_arrivals,
                             HOG_WINDOW_EVENTS, cycle - start));
    end else begin
      hog_window_state = HOG_WINDOW_IDLE;
      value = real'(hog_window_end - hog_window_start) * 1000.0 / real'(HOG_WINDOW_EVENTS);
      share = real'(hog_window_reads) / real'(hog_window_end - hog_window_start);
      $display("INFO %s window %0d to %0d: %0d arrivals, %0.1f cycles per 1,000", case_name, hog_window_start,
               hog_window_end, HOG_WINDOW_EVENTS, value);
      $display("INFO %s window: hog packets sent in %0d of %0d cycles (%0.1f%%), at most %0d packets unresolved",
               case_name, hog_window_reads, hog_window_end - hog_window_start, 100.0 * share, hog_window_peak);
      if (hog_window_unoffered > 0) begin
        report_error($sformatf("%s: notifications not offered, or the handle or release margin reached, in %0d cycles of the window",
                               case_name, hog_window_unoffered));
      end
      if (4 * hog_window_reads < 3 * (hog_window_end - hog_window_start)) begin
        report_error($sformatf("%s: hog packets sent in only %0d of %0d window cycles", case_name, hog_window_reads,
                               hog_window_end - hog_window_start));
      end
      if (hog_window_unoffered == 0 && 4 * hog_window_reads >= 3 * (hog_window_end - hog_window_start)) begin
        arrival_windows++;
        if (value > arrival_worst) begin
          arrival_worst = value;
        end
      end
    end
  endtask

  // Handle banks as the arrival deals them while no bank is busy and no packet
  // has a session packet to avoid: the first bank with a free handle from a
  // start that moves past each bank taken.
  int model_bank_free[RECORD_BANKS];
  int model_bank_start;

  function automatic int model_take();
    int bank;
    for (int k = 0; k < RECORD_BANKS; k++) begin
      bank = (model_bank_start + k) % RECORD_BANKS;
      if (model_bank_free[bank] > 0) begin
        model_bank_free[bank]--;
        model_bank_start = (bank + 1) % RECORD_BANKS;
        return bank;
      end
    end
    return -1;
  endfunction

  function automatic int take_interface(ref bit [255:0] allowed);
    int iface;
    iface = random_below(INTERFACES);
    while (!allowed[iface]) begin
      iface = random_below(INTERFACES);
    end
    allowed[iface] = 1'b0;
    return iface;
  endfunction

  // every group is configured anew after a core reset
  function automatic void release_groups();
    for (int g = 0; g < PORT_GROUPS; g++) begin
      group_used[g] = 1'b0;
      group_hog[g] = 1'b0;
    end
  endfunction

  task automatic read_copy_count(output int copies);
    logic [31:0] value;
    logic [1:0] response;
    read_register(REG_COPY_COUNT, value, response);
    if (response !== OKAY) begin
      report_error($sformatf("COPY_COUNT read answered %0d", response));
    end
    copies = int'(value);
  endtask

  task automatic wait_requests_done(int iface, int limit, string what);
    int start;
    start = cycle;
    while ((directed_requests.size() > 0 || inflight[iface] > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (directed_requests.size() > 0 || inflight[iface] > 0) begin
      report_error($sformatf("%s: requests for interface %0d not answered within %0d cycles", what, iface, limit));
    end
  endtask

  // Review R8-8: a run of arrivals whose session tails lie in record bank 0
  // while the transmit reads that bank in three cycles of four. Each such
  // arrival links into the bank, and a link needs two of its free cycles.
  //
  // A tail stays in bank 0 only while its session waits for a visit, so the
  // copy is stopped first: spaced reserve packets take every free descriptor
  // one batch each, and the wide groups then wait for descriptors, which stops
  // the picks. A pick is made only when the row ahead of it is nearly linked,
  // so one wide row waits at a time and the other wide groups wait in the
  // active set. They are numbered one after another, so the round robin takes
  // them in turn. Their rows hold about 2,000 copies, and the phase frees at
  // most the 768 descriptors above the sentinels, so no tail is taken before
  // the window ends. The reserve packets dealt to bank 0 have an interface of
  // their own and are sent before the tails, so that bank 0 has room. The tails
  // are then dealt in turn with holders in banks 1 to 3 until those banks are
  // full, and the rest go to bank 0 as its only free handles.
  // The reserve in banks 1 to 3 takes the request slots that the hog drain
  // leaves, or the slot stays empty, and its handles take the new records of
  // the window. The window opens on the first tail arrival. After the run
  // every notification goes to a disabled group, because no handle comes back
  // while the visits are stopped.
  task automatic arrival_tails_phase();
    bit [255:0] allowed;
    bit [255:0] hog_row;
    int bank_reserve_interface;
    int reserve_interface;
    int tail_interface;
    int bank_reserve_group;
    int reserve_group;
    int drop_group;
    int wide_groups[TAIL_WIDE_GROUPS];
    int first_wide;
    int tail_groups[$];
    int holder_groups[$];
    int holders_in_bank[RECORD_BANKS];
    int bank_reserve_count;
    int reserve_count;
    int bank;
    int tails;
    int start;
    int copies;
    int value;
    bit linked;
    int first_hog;
    int run_first;
    int run_end;

    restart_core();
    release_groups();
    case_name = "arrival_tails";
    allowed = '1;
    hog_park_interface = take_interface(allowed);
    bank_reserve_interface = take_interface(allowed);
    reserve_interface = take_interface(allowed);
    tail_interface = take_interface(allowed);
    hog_single_interface = reserve_interface;
    hog_row = random_row_within(allowed, HOG_ROW);
    hog_interfaces.delete();
    for (int i = 0; i < INTERFACES; i++) begin
      if (hog_row[i]) begin
        hog_interfaces.push_back(i);
      end
      hog_sent_on[i] = 0;
    end

    hog_group = pick_unused_group();
    group_hog[hog_group] = 1'b1;
    configure_group(hog_group, hog_row, 1, 1'b1);
    hog_park_group = pick_unused_group();
    configure_group(hog_park_group, one_interface(hog_park_interface), 1, 1'b1);
    bank_reserve_group = pick_unused_group();
    configure_group(bank_reserve_group, one_interface(bank_reserve_interface), 1, 1'b1);
    reserve_group = pick_unused_group();
    configure_group(reserve_group, one_interface(reserve_interface), 1, 1'b1);
    first_wide = pick_unused_run(TAIL_WIDE_GROUPS);
    for (int k = 0; k < TAIL_WIDE_GROUPS; k++) begin
      wide_groups[k] = first_wide + k;
      configure_group(wide_groups[k], allowed | hog_row, 1, 1'b1);
    end
    drop_group = pick_unused_group();
    configure_group(drop_group, one_interface(tail_interface), 1, 1'b0);
    tail_groups.delete();
    for (int k = 0; k < HANDLES / RECORD_BANKS; k++) begin
      tail_groups.push_back(pick_unused_group());
      configure_group(tail_groups[k], one_interface(tail_interface), 1, 1'b1);
    end
    set_engine(1'b1);
    release_mode = RELEASE_READY;

    place_hog_packets(TAIL_HOG_PACKETS);
    first_hog = case_serials[0];

    // Bank 0 keeps the hog packets, and the last placement took bank 3.
    model_bank_start = 0;
    model_bank_free = '{HANDLES / RECORD_BANKS - TAIL_HOG_PACKETS, HANDLES / RECORD_BANKS,
                        HANDLES / RECORD_BANKS, HANDLES / RECORD_BANKS};

    // Reserve, one batch each, until one is not linked: the hog batches took
    // an unknown share of the descriptors.
    bank_reserve_count = 0;
    reserve_count = 0;
    linked = 1'b1;
    read_copy_count(copies);
    for (int k = 0; k < TAIL_RESERVE_PACKETS && linked; k++) begin
      bank = model_take();
      directed_groups.push_back(bank == 0 ? bank_reserve_group : reserve_group);
      wait_directed();
      start = cycle;
      linked = 1'b0;
      while (!linked && cycle - start < 40) begin
        read_copy_count(value);
        linked = value != copies;
      end
      copies = value;
      if (linked) begin
        bank_reserve_count += int'(bank == 0);
        reserve_count += int'(bank != 0);
      end
    end
    if (linked) begin
      report_error($sformatf("arrival_tails: %0d reserve packets linked, and descriptors are left", TAIL_RESERVE_PACKETS));
    end
    for (int k = 0; k < TAIL_WIDE_GROUPS; k++) begin
      void'(model_take());
      send_directed(wide_groups[k]);
      wait_cycles(TAIL_SPACING);
    end

    // Room in bank 0 for as many tails as the reserve in the other banks can
    // give new records to.
    value = reserve_count - TAIL_RESERVE_EARLY - TAIL_RESERVE_SPARE - model_bank_free[0];
    if (value < bank_reserve_count) begin
      bank_reserve_count = value < 0 ? 0 : value;
    end
    schedule_mode = SCHEDULE_DIRECTED;
    directed_held_only = 1'b0;
    push_requests(bank_reserve_interface, bank_reserve_count);
    wait_requests_done(bank_reserve_interface, 4000, "arrival_tails bank 0 reserve");
    model_bank_free[0] += bank_reserve_count;

    // tails in bank 0, holders in the others
    case_step = "placement";
    case_first = first_hog;
    case_serials.delete();
    holder_groups.delete();
    holders_in_bank = '{default: 0};
    tails = 0;
    while (model_bank_free[0] > 0) begin
      bank = model_take();
      if (bank == 0) begin
        case_serials.push_back(next_serial);
        directed_groups.push_back(tail_groups[tails]);
        tails++;
      end else begin
        if (holders_in_bank[bank] == holder_groups.size()) begin
          holder_groups.push_back(pick_unused_group());
          configure_group(holder_groups[holders_in_bank[bank]], one_interface(tail_interface), 1, 1'b1);
        end
        directed_groups.push_back(holder_groups[holders_in_bank[bank]]);
        holders_in_bank[bank]++;
      end
      wait_directed();
      wait_cycles(TAIL_SPACING);
    end
    wait_cycles(40);
    case_step = "";
    if (unresolved_packets != HANDLES) begin
      report_error($sformatf("arrival_tails: %0d packets queued after the tails, expected %0d", unresolved_packets,
                             HANDLES));
    end
    $display("INFO arrival_tails: %0d tails placed, %0d, %0d, %0d holders dealt to banks 1 to 3", tails,
             holders_in_bank[1], holders_in_bank[2], holders_in_bank[3]);

    // some reserve back for the meter's handle margin
    push_requests(reserve_interface, TAIL_RESERVE_EARLY);
    wait_requests_done(reserve_interface, 4000, "arrival_tails reserve");

    // hog drain, then the tails and disabled-group notifications
    hog_credit = 0;
    hog_pointer = 0;
    hog_idle_share = 1'b1;
    hog_drain = 1'b1;
    use_held(HOG_DEPTH, 1'b1, 1'b0, 0);
    schedule_mode = SCHEDULE_HOG;
    wait_cycles(TAIL_WARMUP);
    run_first = next_serial;
    for (int k = 0; k < HOG_WINDOW_EVENTS + TAIL_WINDOW_SPARE; k++) begin
      directed_groups.push_back(k < tails ? tail_groups[k] : drop_group);
    end
    measure_hog_window();
    if (tracked[tail_interface]) begin
      report_error("arrival_tails: a tail or holder session was visited before the window closed");
    end
    directed_groups.delete();
    run_end = packet_accept_cycle[run_first + tails - 1];
    $display("INFO arrival_tails run: the last of %0d tail arrivals accepted %0d cycles after the first, %0.1f cycles per 1,000",
             tails, run_end - hog_window_start, real'(run_end - hog_window_start) * 1000.0 / real'(tails - 1));
    wait_directed();
    hog_drain = 1'b0;
    hog_idle_share = 1'b0;
    case_name = "";
    finish_held_run();
  endtask

  // Drops take no handle. They keep the queued packets of the window at the
  // required one per 1.5 cycles and let the handles last the window.
  function automatic int hog_stream_group();
    int group;
    hog_offered++;
    if (hog_offered % HOG_DROP_EVERY == 0) begin
      return hog_drop_group;
    end
    group = hog_single_groups[hog_single_next % HOG_SINGLE_GROUPS];
    hog_single_next++;
    return group;
  endfunction

  // the next hog copy, on the first hog interface with copies left to ask for
  function automatic bit offer_hog();
    int iface;
    while (hog_pointer < hog_interfaces.size() && hog_sent_on[hog_interfaces[hog_pointer]] == hog_packets) begin
      hog_pointer++;
    end
    for (int k = hog_pointer; k < hog_interfaces.size() && k < hog_pointer + 2; k++) begin
      iface = hog_interfaces[k];
      if (held[iface] && inflight[iface] < hog_packets - hog_sent_on[iface]) begin
        offer_request(iface);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void choose_hog();
    if (hog_park_drain) begin
      if (held_eligible(hog_park_interface)) begin
        offer_request(hog_park_interface);
      end
      return;
    end
    if (!hog_stream && !hog_drain) begin
      return;
    end
    hog_credit += HOG_SINGLE_SHARE;
    if (hog_credit >= 100 && held_eligible(hog_single_interface)) begin
      offer_request(hog_single_interface);
      hog_credit -= 100;
      return;
    end
    if (hog_credit >= 100 && hog_idle_share) begin
      hog_credit -= 100;
      return;
    end
    if (hog_credit > 200) begin
      hog_credit = 200;
    end
    if (offer_hog()) begin
      return;
    end
    if (held_eligible(hog_single_interface)) begin
      offer_request(hog_single_interface);
    end
  endfunction

  // The window is judged like the arrival meter's, except that the release
  // queue counts as offered until it holds RELEASE_DEPTH - RELEASE_RESERVE
  // pointers, where the readies may fall. It also counts the cycles in which
  // eg_rsp carries a hog packet.
  function automatic void update_hog_window(bit notification_transfer, bit packet_response);
    int serial;
    bit hog_response;
    hog_response = 1'b0;
    if (packet_response) begin
      serial = serial_of(eg_rsp_ptr);
      hog_response = serial >= 0 && group_hog[packet_group[serial]];
    end
    if (hog_response) begin
      hog_sent_on[eg_rsp_interface]++;
    end
    case (hog_window_state)
      HOG_WINDOW_ARMED: begin
        if (notification_transfer) begin
          hog_window_state = HOG_WINDOW_OPEN;
          hog_window_start = cycle;
          hog_window_arrivals = 0;
          hog_window_reads = 0;
          hog_window_unoffered = 0;
          hog_window_peak = unresolved_packets;
          case_step = "window";
        end
      end
      HOG_WINDOW_OPEN: begin
        hog_window_reads += int'(hog_response);
        if (unresolved_packets > hog_window_peak) begin
          hog_window_peak = unresolved_packets;
        end
        if (!(pb_ntf_valid && engine_enabled && unresolved_packets < HANDLES - 64 &&
              owed_releases < RELEASE_DEPTH - RELEASE_RESERVE && pb_rel_ready)) begin
          hog_window_unoffered++;
          if (debug_level > 0) begin
            $display("DEBUG hog window not offered at cycle %0d: valid %0d, unresolved %0d, releases owed %0d",
                     cycle, pb_ntf_valid, unresolved_packets, owed_releases);
          end
        end
        if (notification_transfer) begin
          hog_window_arrivals++;
          if (hog_window_arrivals == HOG_WINDOW_EVENTS) begin
            hog_window_state = HOG_WINDOW_CLOSED;
            hog_window_end = cycle;
            case_step = "";
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  // STATUS.READY against eg_reset: READY reads 1 only once eg_reset has fallen,
  // and eg_reset stays high until READY reads 1
  task automatic wait_ready_against_eg_reset();
    logic [31:0] value;
    logic [1:0] response;
    bit ready;
    int start;
    ready = 1'b0;
    start = cycle;
    while (!ready) begin
      read_register(REG_STATUS, value, response);
      if (response === OKAY && value[0] === 1'b1) begin
        ready = 1'b1;
        if (eg_reset_high) begin
          wait_cycles(2);
          if (eg_reset_high) begin
            report_error("STATUS.READY reads 1 while eg_reset is 1");
          end
        end
      end else if (response === OKAY && !eg_reset_high && eg_reset_fall_cycle >= 0 &&
                   axi_last_read_cycle > eg_reset_fall_cycle + 2) begin
        report_error($sformatf("eg_reset fell at cycle %0d, STATUS.READY still read 0 at %0d", eg_reset_fall_cycle,
                               axi_last_read_cycle));
      end
      if (cycle - start > 4000) begin
        fail_now("STATUS.READY never read 1");
      end
    end
    if (eg_reset_fall_cycle < 0 || eg_reset_fall_cycle - core_reset_rise_cycle > INIT_LIMIT + 4) begin
      report_error($sformatf("eg_reset fell %0d cycles after rst_n rose", eg_reset_fall_cycle - core_reset_rise_cycle));
    end
    for (int k = 0; k < 16 && eg_req_ready !== 1'b1; k++) begin
      @(posedge clk);
    end
    if (eg_req_ready !== 1'b1) begin
      report_error("eg_req_ready stays low after eg_reset fell");
    end
  endtask

  // Case 5: rst_n alone asserted three times with requests in flight. Each request
  // accepted before eg_reset rises is answered before it rises or never; the
  // scheduler drops the rest and its interface set at eg_reset.
  task automatic reset_outstanding_phase(int class_index);
    int outstanding;
    int answered_before;
    int dropped_before;
    int fall_cycle;
    int start;
    configure_class(class_index, 40, 1, 4, 2);
    set_engine(1'b1);
    use_traffic(class_index, class_index);
    notify_percent = 100;
    release_mode = RELEASE_READY;
    use_held(3, 1'b0, 1'b0, 0);
    ledger_on = 1'b1;

    for (int round = 0; round < 3; round++) begin
      wait_cycles(400 + random_below(400));
      start = cycle;
      while (ledger_interface.size() < 3 && cycle - start < 400) begin
        @(posedge clk);
      end
      @(negedge clk);
      outstanding = ledger_interface.size();
      answered_before = ledger_answered;
      dropped_before = ledger_dropped;
      fall_cycle = cycle;
      rst_n = 1'b0;
      if (outstanding == 0) begin
        report_error("precondition not reached: no request outstanding when rst_n fell");
      end
      wait_cycles(8);
      if (!eg_reset_high) begin
        report_error("eg_reset did not rise within 8 cycles of rst_n falling");
      end
      if (request_interface.size() != 0 || ledger_interface.size() != 0 || count_held() != 0) begin
        report_error($sformatf("scheduler still has %0d requests outstanding and %0d interfaces held under eg_reset",
                               request_interface.size(), count_held()));
      end
      release_core_reset();
      wait_ready_against_eg_reset();
      $display("INFO reset %0d: %0d requests outstanding when rst_n fell, %0d answered before eg_reset rose, %0d dropped; eg_reset rose %0d cycles after rst_n fell, fell %0d cycles after rst_n rose",
               round, outstanding, ledger_answered - answered_before, ledger_dropped - dropped_before,
               eg_reset_rise_cycle - fall_cycle, eg_reset_fall_cycle - core_reset_rise_cycle);
      if (ledger_dropped == dropped_before) begin
        $display("INFO reset %0d: every request in flight was answered before eg_reset rose", round);
      end
      if (request_interface.size() != 0 || count_held() != 0) begin
        report_error("scheduler has requests or held interfaces when eg_reset falls");
      end
      for (int k = 0; k < class_groups[class_index].size(); k++) begin
        set_group(class_groups[class_index][k], 1'b1, group_weight[class_groups[class_index][k]]);
      end
      set_engine(1'b1);
    end
    if (ledger_dropped == 0) begin
      $display("PRECONDITION reset_outstanding: not reached, %0d requests answered and none dropped over three resets",
               ledger_answered);
      report_error("precondition not reached: no request was in flight when eg_reset rose");
    end else begin
      $display("PRECONDITION reset_outstanding: confirmed, %0d requests answered and %0d dropped over three resets",
               ledger_answered, ledger_dropped);
    end
    wait_cycles(1500);
    finish_held_run();
  endtask

  // ------------------------------------------------------------------
  // visits of the replication server

  localparam int VISIT_BURST = 20;
  localparam int VISIT_FANOUT = 32;
  localparam int WAITING_SPACING = 5;
  localparam int WAITING_TRIALS = 3;
  // a visit of the busy group in progress, one more of it, and the arrival latency
  localparam int WAITING_LIMIT = 2 * VISIT_FANOUT + ARRIVAL_LATENCY_LIMIT;
  localparam int WEIGHT_WRITES = 4;
  localparam int WEIGHT_FIRST_FANOUT = 32;
  localparam int WEIGHT_SECOND_FANOUT = 16;
  localparam int ORDER_VISITED_FANOUT = 200;

  function automatic void visit_record_start();
    visit_act_cycles.delete();
    visit_act_interfaces.delete();
    visit_packet_cycles.delete();
    visit_packet_interfaces.delete();
    visit_packet_serials.delete();
    visit_recording = 1'b1;
  endfunction

  function automatic void spaced_start(int group, int every);
    spaced_groups.push_back(group);
    spaced_every.push_back(every);
    spaced_next.push_back(cycle);
  endfunction

  function automatic void spaced_stop();
    spaced_groups.delete();
    spaced_every.delete();
    spaced_next.delete();
  endfunction

  // groups of the pointer-order case, halved when only 256 are built
  function automatic int order_group(int group);
    return groups_built >= 512 ? group : group / 2;
  endfunction

  function automatic bit interface_quiet(int iface);
    return !tracked[iface] && pending[iface] == 0 && inflight[iface] == 0;
  endfunction

  task automatic wait_group_idle(int group, string what);
    bit idle;
    int start;
    idle = 1'b0;
    start = cycle;
    while (!idle) begin
      read_group_idle(group, idle);
      if (cycle - start > 4000) begin
        fail_now($sformatf("%s: group %0d never reads idle", what, group));
      end
    end
  endtask

  // packets sent on one interface after each of its eg_act, while the scheduler
  // empties it between batches
  function automatic string batch_sizes(int iface);
    string text;
    int count;
    int next_act;
    text = "";
    for (int k = 0; k < visit_act_cycles.size(); k++) begin
      if (visit_act_interfaces[k] != iface) begin
        continue;
      end
      next_act = cycle;
      for (int j = k + 1; j < visit_act_cycles.size(); j++) begin
        if (visit_act_interfaces[j] == iface) begin
          next_act = visit_act_cycles[j];
          break;
        end
      end
      // a response in the cycle of the next eg_act still belongs to this batch
      count = 0;
      for (int j = 0; j < visit_packet_cycles.size(); j++) begin
        count += int'(visit_packet_interfaces[j] == iface && visit_packet_cycles[j] > visit_act_cycles[k] &&
                      visit_packet_cycles[j] <= next_act);
      end
      text = {text, text == "" ? "" : ", ", $sformatf("%0d", count)};
    end
    return text;
  endfunction

  // Case 1: twenty notifications to one group at an idle engine, one every
  // spacing cycles. The scheduler empties interface 0 first, so each batch
  // shows there as an eg_act followed by its packets.
  task automatic visit_burst(int group, int spacing);
    int copies_before;
    int copies_after;
    int first_serial;
    int span;
    int copies;
    int visits;
    int bound;
    string batches;
    string pace;
    read_copy_count(copies_before);
    first_serial = next_serial;
    visit_record_start();
    use_held(4, 1'b1, 1'b0, 0);
    priority_interfaces.delete();
    priority_interfaces.push_back(0);
    priority_threshold = 0;
    release_mode = RELEASE_READY;
    for (int k = 0; k < VISIT_BURST; k++) begin
      directed_groups.push_back(group);
      if (spacing > 1) begin
        wait_cycles(spacing);
      end
    end
    wait_directed();
    span = packet_accept_cycle[next_serial - 1] - packet_accept_cycle[first_serial];
    wait_group_idle(group, "burst");
    wait_cycles(16);
    read_copy_count(copies_after);
    wait_cycles(40);
    visit_recording = 1'b0;
    copies = copies_after - copies_before;
    visits = copies / VISIT_FANOUT;
    batches = batch_sizes(0);
    pace = spacing == 1 ? "in consecutive cycles" : $sformatf("one every %0d cycles", spacing);
    $display("INFO visits: %0d notifications to group %0d, %s, accepted over %0d cycles: %0d copies, %0d visits, batches of %s packets on interface 0",
             VISIT_BURST, group, pace, span + 1, copies, visits, batches);

    // The first visit takes the group within the arrival latency, before the last
    // of a burst shorter than a visit, and the second one only when the first
    // visit's copies are about to end, after the last arrival.
    if (span < VISIT_FANOUT) begin
      if (copies != 2 * VISIT_FANOUT) begin
        report_error($sformatf("%0d notifications to group %0d (fan-out %0d) accepted over %0d cycles made %0d copies, %0d visits with batches of %s packets; expected %0d copies, two visits",
                               VISIT_BURST, group, VISIT_FANOUT, span + 1, copies, visits, batches, 2 * VISIT_FANOUT));
      end
    end else begin
      // The scheme allows one visit copying and one more waiting with its batch
      // taken, so every take after the first two needs another visit of 32
      // copies finished since the first arrival. Packets that come after the
      // last take before the last arrival make one more visit.
      bound = span / VISIT_FANOUT + 3;
      if (visits > bound) begin
        report_error($sformatf("%0d notifications to group %0d (fan-out %0d), one every %0d cycles over %0d cycles, made %0d visits with batches of %s packets; at most %0d expected",
                               VISIT_BURST, group, VISIT_FANOUT, spacing, span + 1, visits, batches, bound));
      end
    end
    priority_interfaces.delete();
    drain(20000);
  endtask

  // Case 2: a single-copy group notified once while a group of fan-out 32 is
  // notified every five cycles. It may wait for the busy group's visit in
  // progress and for one more visit that was picked before it turned active.
  task automatic waiting_group_case(int busy_group, int waiting_group, int waiting_interface);
    int worst;
    int latency;
    int last_before;
    int accepted;
    int start;
    string latencies;
    schedule_mode = SCHEDULE_TRACKED;
    schedule_random_start = 1'b0;
    request_percent = 100;
    release_mode = RELEASE_READY;
    spaced_start(busy_group, WAITING_SPACING);
    wait_cycles(3 * VISIT_FANOUT);
    worst = 0;
    latencies = "";
    for (int trial = 0; trial < WAITING_TRIALS; trial++) begin
      wait_cycles(1 + random_below(VISIT_FANOUT));
      start = cycle;
      while (!interface_quiet(waiting_interface)) begin
        @(posedge clk);
        if (cycle - start > 1000) begin
          fail_now($sformatf("waiting group: interface %0d never emptied", waiting_interface));
        end
      end
      last_before = group_last[waiting_group];
      last_act_cycle[waiting_interface] = -1;
      directed_groups.push_back(waiting_group);
      start = cycle;
      while (group_last[waiting_group] == last_before) begin
        @(posedge clk);
        if (cycle - start > 1000) begin
          fail_now($sformatf("waiting group: notification for group %0d never accepted", waiting_group));
        end
      end
      accepted = packet_accept_cycle[group_last[waiting_group]];
      while (last_act_cycle[waiting_interface] < 0 && cycle - accepted < 1000) begin
        @(posedge clk);
      end
      latency = last_act_cycle[waiting_interface] < 0 ? cycle - accepted : last_act_cycle[waiting_interface] - accepted;
      latencies = {latencies, latencies == "" ? "" : ", ", $sformatf("%0d", latency)};
      if (latency > worst) begin
        worst = latency;
      end
    end
    spaced_stop();
    $display("INFO visits: group %0d (fan-out 1) notified while group %0d (fan-out %0d) is notified every %0d cycles: eg_act %s cycles after acceptance",
             waiting_group, busy_group, VISIT_FANOUT, WAITING_SPACING, latencies);
    if (worst > WAITING_LIMIT) begin
      report_error($sformatf("group %0d (fan-out 1) got its eg_act %0d cycles after its notification was accepted, with group %0d (weight 1, fan-out %0d) notified every %0d cycles; at most %0d expected (a visit in progress, one more, and the arrival latency)",
                             waiting_group, worst, busy_group, VISIT_FANOUT, WAITING_SPACING, WAITING_LIMIT));
    end
    drain(20000);
  endtask

  // Case 3: groups 0 and 1 kept active, group 1 of weight 4. At the start of each
  // run of group 1 the weight of group 0 is written, 1 and 4 in turn, and the
  // next run of group 0 must follow it. Each visit of either group shows as an
  // eg_act on the first interface of its row, which the scheduler empties first.
  // Group 0 has the wider row, so that its first interface is empty again well
  // before its next visit even after group 1's run of four visits.
  task automatic weight_write_case();
    bit [255:0] first_row;
    bit [255:0] second_row;
    int first_interface;
    int second_interface;
    int write_cycles[$];
    int write_weights[$];
    int run_starts[$];
    int run_counts[$];
    int seen;
    int owner;
    int iface;
    int start;
    int run;
    int gap;
    int judged;
    first_interface = 64;
    second_interface = 128;
    first_row = '0;
    second_row = '0;
    for (int k = 0; k < WEIGHT_FIRST_FANOUT; k++) begin
      first_row[first_interface + k] = 1'b1;
    end
    for (int k = 0; k < WEIGHT_SECOND_FANOUT; k++) begin
      second_row[second_interface + k] = 1'b1;
    end
    configure_group(0, first_row, 4, 1'b1);
    configure_group(1, second_row, 4, 1'b1);
    select_group(0);

    use_held(8, 1'b1, 1'b0, 0);
    priority_interfaces.delete();
    priority_interfaces.push_back(first_interface);
    priority_interfaces.push_back(second_interface);
    priority_threshold = 0;
    release_mode = RELEASE_READY;
    visit_record_start();
    spaced_start(0, 16);
    spaced_start(1, 8);

    // a weight write at the start of each run of group 1, until the run of group
    // 0 after the last write has ended
    seen = 0;
    owner = -1;
    start = cycle;
    while (1) begin
      if (seen == visit_act_interfaces.size()) begin
        @(posedge clk);
        if (cycle - start > 6000) begin
          fail_now("weight write: runs of groups 0 and 1 did not alternate");
        end
        continue;
      end
      iface = visit_act_interfaces[seen];
      seen++;
      if (iface == first_interface) begin
        owner = 0;
      end else if (iface == second_interface) begin
        if (owner == 0) begin
          if (write_cycles.size() == WEIGHT_WRITES) begin
            break;
          end
          write_weights.push_back(write_cycles.size() % 2 == 0 ? 1 : 4);
          set_group(0, 1'b1, write_weights[write_weights.size() - 1]);
          write_cycles.push_back(effect_closed_cycle);
        end
        owner = 1;
      end
    end
    spaced_stop();
    visit_recording = 1'b0;

    if (debug_level > 0) begin
      for (int k = 0; k < visit_act_interfaces.size(); k++) begin
        if (visit_act_interfaces[k] == first_interface || visit_act_interfaces[k] == second_interface) begin
          $display("DEBUG weight write: eg_act for interface %0d at cycle %0d", visit_act_interfaces[k], visit_act_cycles[k]);
        end
      end
    end

    // runs of group 0, each counted by the eg_act of its first interface
    owner = -1;
    for (int k = 0; k < visit_act_interfaces.size(); k++) begin
      if (visit_act_interfaces[k] == first_interface) begin
        if (owner != 0) begin
          run_starts.push_back(visit_act_cycles[k]);
          run_counts.push_back(0);
        end
        run_counts[run_counts.size() - 1]++;
        owner = 0;
      end else if (visit_act_interfaces[k] == second_interface) begin
        owner = 1;
      end
    end

    // The run after each write; one that starts within the arrival latency of the
    // response may have been picked before the write, and is not judged.
    judged = 0;
    for (int w = 0; w < write_cycles.size(); w++) begin
      run = 0;
      while (run < run_starts.size() && run_starts[run] <= write_cycles[w]) begin
        run++;
      end
      if (run >= run_starts.size()) begin
        report_error($sformatf("weight write: no run of group 0 after the write of weight %0d", write_weights[w]));
        continue;
      end
      gap = run_starts[run] - write_cycles[w];
      $display("INFO visits: WEIGHT of group 0 written to %0d, response at cycle %0d; the next run of group 0 starts %0d cycles later with %0d visits",
               write_weights[w], write_cycles[w], gap, run_counts[run]);
      if (gap < ARRIVAL_LATENCY_LIMIT) begin
        continue;
      end
      judged++;
      if (run_counts[run] != write_weights[w]) begin
        report_error($sformatf("group 0's run starting %0d cycles after the response of its WEIGHT write to %0d made %0d visits; expected %0d",
                               gap, write_weights[w], run_counts[run], write_weights[w]));
      end
    end
    if (judged < WEIGHT_WRITES / 2) begin
      report_error($sformatf("precondition not reached: only %0d of %0d runs of group 0 began after their WEIGHT write had completed",
                             judged, WEIGHT_WRITES));
    end
    priority_interfaces.delete();
    drain(20000);
  endtask

  // Case 4: three groups turn active, in the order 238, 0, 511, twelve cycles
  // into the visit of group 462. The pick pointer stands at 462, so the next
  // visits go up from there and wrap: 511, 0, 238. At 256 groups the numbers
  // are halved.
  task automatic pointer_order_case();
    int visited;
    int groups[3];
    int interfaces[3];
    int order[3];
    int start;
    bit [255:0] row;
    string seen;
    visited = order_group(462);
    groups[0] = order_group(238);
    groups[1] = 0;
    groups[2] = order_group(511);
    row = '0;
    for (int k = 0; k < ORDER_VISITED_FANOUT; k++) begin
      row[k] = 1'b1;
    end
    configure_group(visited, row, 1, 1'b1);
    for (int k = 0; k < 3; k++) begin
      interfaces[k] = ORDER_VISITED_FANOUT + k;
      configure_group(groups[k], one_interface(interfaces[k]), 1, 1'b1);
      last_act_cycle[interfaces[k]] = -1;
    end
    schedule_mode = SCHEDULE_OFF;
    last_act_cycle[0] = -1;
    send_directed(visited);
    start = cycle;
    while (last_act_cycle[0] < 0 && cycle - start < 200) begin
      @(posedge clk);
    end
    wait_cycles(12);
    for (int k = 0; k < 3; k++) begin
      directed_groups.push_back(groups[k]);
    end
    wait_directed();
    start = cycle;
    while ((last_act_cycle[interfaces[0]] < 0 || last_act_cycle[interfaces[1]] < 0 || last_act_cycle[interfaces[2]] < 0) &&
           cycle - start < 4 * ORDER_VISITED_FANOUT) begin
      @(posedge clk);
    end

    // groups in the order of their eg_act
    for (int k = 0; k < 3; k++) begin
      order[k] = k;
    end
    for (int k = 0; k < 3; k++) begin
      for (int j = k + 1; j < 3; j++) begin
        if (last_act_cycle[interfaces[order[j]]] < last_act_cycle[interfaces[order[k]]]) begin
          {order[k], order[j]} = {order[j], order[k]};
        end
      end
    end
    seen = $sformatf("%0d, %0d, %0d (eg_act at cycles %0d, %0d, %0d)", groups[order[0]], groups[order[1]], groups[order[2]],
                     last_act_cycle[interfaces[order[0]]], last_act_cycle[interfaces[order[1]]],
                     last_act_cycle[interfaces[order[2]]]);
    $display("INFO visits: after group %0d, groups visited in the order %s", visited, seen);
    if (last_act_cycle[interfaces[0]] < 0 || last_act_cycle[interfaces[1]] < 0 || last_act_cycle[interfaces[2]] < 0) begin
      report_error($sformatf("pointer order: not every group was visited after group %0d", visited));
    end else if (order[0] != 2 || order[1] != 1 || order[2] != 0) begin
      report_error($sformatf("after group %0d the groups were visited in the order %s; expected %0d, %0d, %0d, up from the pick pointer and wrapping",
                             visited, seen, groups[2], groups[1], groups[0]));
    end
    drain(20000);
  endtask

  // Cases 5 to 7 use groups of fan-out 32 whose rows are one interface of their
  // own and the shared interfaces 200 to 230. The own interface is the first
  // copy of every visit, and the scheduler empties it as soon as it is set, so
  // each visit shows there as an eg_act followed by its batch.
  localparam int SHARED_LOW = 200;
  localparam int SHARED_HIGH = 230;
  localparam int TAKE_LAST_OFFSET = 64;
  localparam int TAKE_SECOND_OFFSETS[7] = '{1, 9, 19, 29, 39, 49, 59};
  localparam int TAKE_THIRD_OFFSETS[7] = '{2, 14, 24, 34, 44, 54, 64};
  // packets accepted this close to a batch's cut may go to either batch
  localparam int TAKE_EITHER_SIDE = 2;
  localparam int ROUND_SPACING = 16;
  localparam int ROUNDS_JUDGED = 3;

  function automatic bit [255:0] own_row(int iface);
    bit [255:0] row;
    row = one_interface(iface);
    for (int k = SHARED_LOW; k <= SHARED_HIGH; k++) begin
      row[k] = 1'b1;
    end
    return row;
  endfunction

  function automatic int first_act_after(int iface, int start);
    for (int k = 0; k < visit_act_cycles.size(); k++) begin
      if (visit_act_interfaces[k] == iface && visit_act_cycles[k] >= start) begin
        return visit_act_cycles[k];
      end
    end
    return -1;
  endfunction

  function automatic string offset_text(int value);
    return value < 0 ? "none" : $sformatf("+%0d", value);
  endfunction

  // Batches of one group on its own interface, printed and judged. At the idle
  // engine the first group's eg_act came `latency` cycles after its acceptance:
  // the arrival's ordering, the pick, the take, four cycles to the first copy
  // and the copy's eg_act. A busy visit takes its group four cycles plus that
  // same eg_act delay before its eg_act, so an arrival accepted by the cut
  // (eg_act - latency) is ordered before the take, and one accepted a cycle or
  // two later may meet it, as the pick cycle falls. The ports do not show an
  // arrival that waits for its record bank either, so a packet accepted within
  // two cycles of the cut may go to that batch or the next one. Any other
  // packet must be in the first batch whose cut it precedes.
  function automatic void judge_batches(string label, int group, int iface, int base, int latency);
    int acts[$];
    int serials[$];
    int batches[$];
    int accepted;
    int batch;
    int earliest;
    int latest;
    string text;
    string allowed;
    for (int k = 0; k < visit_act_cycles.size(); k++) begin
      if (visit_act_interfaces[k] == iface && visit_act_cycles[k] >= base) begin
        acts.push_back(visit_act_cycles[k]);
      end
    end
    for (int serial = 0; serial < next_serial; serial++) begin
      if (packet_group[serial] == group && packet_state[serial] == PACKET_QUEUED && packet_accept_cycle[serial] >= base) begin
        serials.push_back(serial);
        batch = -1;
        for (int j = 0; j < visit_packet_cycles.size(); j++) begin
          if (visit_packet_serials[j] == serial && visit_packet_interfaces[j] == iface) begin
            for (int k = 0; k < acts.size(); k++) begin
              // a response in the cycle of the next eg_act still belongs to this batch
              if (acts[k] < visit_packet_cycles[j]) begin
                batch = k;
              end
            end
          end
        end
        batches.push_back(batch);
      end
    end

    text = "";
    for (int k = 0; k < acts.size(); k++) begin
      text = {text, k == 0 ? "" : "; ", $sformatf("+%0d:", acts[k] - base)};
      for (int n = 0; n < serials.size(); n++) begin
        if (batches[n] == k) begin
          text = {text, $sformatf(" +%0d", packet_accept_cycle[serials[n]] - base)};
        end
      end
    end
    $display("INFO visits: %s, group %0d (interface %0d): first eg_act at %s, batches (eg_act: packets by acceptance) %s",
             label, group, iface, offset_text(acts.size() > 0 ? acts[0] - base : -1), text);

    for (int n = 0; n < serials.size(); n++) begin
      accepted = packet_accept_cycle[serials[n]];
      earliest = acts.size();
      latest = acts.size();
      for (int k = acts.size() - 1; k >= 0; k--) begin
        if (accepted <= acts[k] - latency + TAKE_EITHER_SIDE) begin
          earliest = k;
        end
        if (accepted < acts[k] - latency - TAKE_EITHER_SIDE) begin
          latest = k;
        end
      end
      if (batches[n] < 0 || batches[n] < earliest || batches[n] > latest) begin
        allowed = earliest == latest || latest >= acts.size() ? offset_text(earliest < acts.size() ? acts[earliest] - base : -1) :
                  $sformatf("+%0d or +%0d", acts[earliest] - base, acts[latest] - base);
        report_error($sformatf("%s: group %0d's packet accepted at +%0d went to %s on interface %0d; its arrival and the takes put it in the batch of %s",
                               label, group, accepted - base,
                               batches[n] < 0 ? "no batch" : $sformatf("the batch of eg_act +%0d", acts[batches[n]] - base),
                               iface, allowed));
      end
    end
  endfunction

  // Notifications to groups A < B < C (weight 1, fan-out 32) at an idle engine,
  // counted from the edge that accepts A's: A at +0, B at +1 and every ten
  // cycles from +9, C at +2 and every ten cycles from +14. A's visit is picked at
  // once, B's as A's copies run out and C's as B's do, each taking every packet
  // of its group queued by then. The copies of each visit follow the previous
  // visit's without a gap, so the first eg_act of B and of C comes 32 cycles
  // after the one before.
  task automatic take_case(string label, int first, int second, int third);
    int base;
    int start;
    int serial;
    int latency;
    int first_acts[3];
    int interfaces[3];
    int groups[3];
    int offsets[$];
    groups = '{first, second, third};
    interfaces = '{0, 1, 2};
    use_held(4, 1'b1, 1'b0, 0);
    priority_interfaces.delete();
    priority_interfaces.push_back(1);
    priority_interfaces.push_back(2);
    priority_threshold = 0;
    release_mode = RELEASE_READY;
    visit_record_start();

    serial = next_serial;
    base = cycle + 2;
    for (int offset = 0; offset <= TAKE_LAST_OFFSET; offset++) begin
      if (offset == 0) begin
        timed_groups.push_back(first);
        offsets.push_back(offset);
      end
      foreach (TAKE_SECOND_OFFSETS[k]) begin
        if (TAKE_SECOND_OFFSETS[k] == offset) begin
          timed_groups.push_back(second);
          offsets.push_back(offset);
        end
      end
      foreach (TAKE_THIRD_OFFSETS[k]) begin
        if (TAKE_THIRD_OFFSETS[k] == offset) begin
          timed_groups.push_back(third);
          offsets.push_back(offset);
        end
      end
    end
    foreach (offsets[n]) begin
      timed_cycles.push_back(base + offsets[n]);
    end
    start = cycle;
    while (timed_groups.size() > 0 || directed_accepted != directed_launched) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail_now($sformatf("%s: notifications never accepted", label));
      end
    end
    while (unresolved_packets > 0) begin
      @(posedge clk);
      if (cycle - start > 8000) begin
        fail_now($sformatf("%s: packets never all sent", label));
      end
    end
    wait_cycles(8);
    visit_recording = 1'b0;

    base = packet_accept_cycle[serial];
    for (int k = 0; k < 3; k++) begin
      first_acts[k] = first_act_after(interfaces[k], base);
    end
    latency = first_acts[0] - base;
    $display("INFO visits: %s, group %0d (interface 0) accepted at +0, first eg_act at %s; groups %0d and %0d first eg_act at %s and %s",
             label, first, offset_text(latency), second, third, offset_text(first_acts[1] - base),
             offset_text(first_acts[2] - base));
    if (first_acts[0] < 0 || first_acts[1] < 0 || first_acts[2] < 0) begin
      report_error($sformatf("%s: a group showed no eg_act on its own interface", label));
    end else begin
      for (int k = 1; k < 3; k++) begin
        if (first_acts[k] - first_acts[k - 1] != VISIT_FANOUT) begin
          report_error($sformatf("%s: group %0d's first eg_act came %0d cycles after group %0d's; its copies should follow the 32 before without a gap",
                                 label, groups[k], first_acts[k] - first_acts[k - 1], groups[k - 1]));
        end
      end
      judge_batches(label, second, 1, base, latency);
      judge_batches(label, third, 2, base, latency);
    end
    priority_interfaces.delete();
    drain(20000);
  endtask

  // Case 5: the groups configured after a core reset, whose visits have not yet
  // shown the picker how long their rows are.
  // Case 6: group A's row grows from one interface to 32 after a visit of the
  // short row, with no reset, and the notifications of case 5 are sent again.
  task automatic reset_and_growth_cases();
    int groups[3];
    int order[3];
    for (int k = 0; k < 3; k++) begin
      order[k] = pick_unused_group();
    end
    order.sort();
    groups = order;
    restart_core();
    for (int k = 0; k < 3; k++) begin
      configure_group(groups[k], own_row(k), 1, 1'b1);
    end
    set_engine(1'b1);
    take_case("after a core reset", groups[0], groups[1], groups[2]);

    set_group(groups[0], 1'b0, 1);
    wait_group_idle(groups[0], "row growth");
    configure_group(groups[0], one_interface(0), 1, 1'b1);
    send_directed(groups[0]);
    drain(20000);
    set_group(groups[0], 1'b0, 1);
    wait_group_idle(groups[0], "row growth");
    configure_group(groups[0], own_row(0), 1, 1'b1);
    take_case("after a row has grown", groups[0], groups[1], groups[2]);
  endtask

  // Case 7: three or four groups of fan-out 32, own interfaces 1 to 4, notified
  // in turn from the moment the engine is enabled after a core reset, each one
  // every 16 cycles, so that each stays active. Every round, the first one
  // included, must give each group as many visits as its weight, in group
  // order. Rows committed before the reset are kept and are not committed again.
  task automatic weight_round_case(int groups[4], int count, int weights[4], bit [3:0] commit);
    int visit_order[$];
    int cycles[$];
    int run_groups[$];
    int run_counts[$];
    int first_acts[4];
    int base;
    int serial;
    int start;
    int member;
    int run;
    string weight_text;
    string act_text;
    string rounds_seen;
    string seen[ROUNDS_JUDGED];
    string expected[ROUNDS_JUDGED];
    restart_core();
    for (int k = 0; k < count; k++) begin
      if (commit[k]) begin
        configure_group(groups[k], own_row(k + 1), weights[k], 1'b1);
      end else begin
        set_group(groups[k], 1'b1, weights[k]);
      end
    end
    set_engine(1'b1);

    use_held(4, 1'b1, 1'b0, 0);
    priority_interfaces.delete();
    for (int k = 0; k < count; k++) begin
      priority_interfaces.push_back(k + 1);
    end
    priority_threshold = 0;
    release_mode = RELEASE_READY;
    visit_record_start();
    serial = next_serial;
    for (int k = 0; k < count; k++) begin
      spaced_groups.push_back(groups[k]);
      spaced_every.push_back(ROUND_SPACING);
      spaced_next.push_back(cycle + 1 + k * ROUND_SPACING / count);
    end

    // visits in the order of the eg_act on the groups' own interfaces, until the
    // judged rounds and the first run after them are complete
    start = cycle;
    while (run_groups.size() < ROUNDS_JUDGED * count + 1) begin
      @(posedge clk);
      if (cycle - start > 8000) begin
        fail_now("weight rounds: the visits stopped");
      end
      run_groups.delete();
      run_counts.delete();
      visit_order.delete();
      cycles.delete();
      for (int k = 0; k < visit_act_cycles.size(); k++) begin
        if (visit_act_interfaces[k] >= 1 && visit_act_interfaces[k] <= count) begin
          member = visit_act_interfaces[k] - 1;
          visit_order.push_back(member);
          cycles.push_back(visit_act_cycles[k]);
          if (run_groups.size() == 0 || run_groups[run_groups.size() - 1] != member) begin
            run_groups.push_back(member);
            run_counts.push_back(0);
          end
          run_counts[run_counts.size() - 1]++;
        end
      end
    end
    spaced_stop();
    visit_recording = 1'b0;

    base = packet_accept_cycle[serial];
    weight_text = "";
    act_text = "";
    for (int k = 0; k < count; k++) begin
      weight_text = {weight_text, k == 0 ? "" : ", ", $sformatf("%0d", weights[k])};
      first_acts[k] = -1;
      for (int n = 0; n < visit_order.size() && first_acts[k] < 0; n++) begin
        if (visit_order[n] == k) begin
          first_acts[k] = cycles[n] - base;
        end
      end
      act_text = {act_text, k == 0 ? "" : ", ", $sformatf("%0d at %s", groups[k], offset_text(first_acts[k]))};
    end
    // each round as its runs of visits, group by group
    rounds_seen = "";
    for (int round = 0; round < ROUNDS_JUDGED; round++) begin
      seen[round] = "";
      expected[round] = "";
      for (int k = 0; k < count; k++) begin
        run = round * count + k;
        seen[round] = {seen[round], k == 0 ? "" : ", ", $sformatf("%0d x %0d", groups[run_groups[run]], run_counts[run])};
        expected[round] = {expected[round], k == 0 ? "" : ", ", $sformatf("%0d x %0d", groups[k], weights[k])};
      end
      rounds_seen = {rounds_seen, round == 0 ? "" : " | ", seen[round]};
    end
    $display("INFO visits: weights %s after a core reset, each group notified every %0d cycles: rounds of %s (group x visits in a row); first eg_act of groups %s",
             weight_text, ROUND_SPACING, rounds_seen, act_text);
    for (int round = 0; round < ROUNDS_JUDGED; round++) begin
      if (seen[round] != expected[round]) begin
        report_error($sformatf("weights %s: round %0d made the visits %s (group x visits in a row); expected %s",
                               weight_text, round + 1, seen[round], expected[round]));
      end
    end
    priority_interfaces.delete();
    drain(40000);
  endtask

  task automatic weight_round_cases();
    int groups[4];
    int order[4];
    for (int k = 0; k < 4; k++) begin
      order[k] = pick_unused_group();
    end
    order.sort();
    groups = order;
    weight_round_case(groups, 3, '{3, 1, 2, 1}, 4'b0111);
    weight_round_case(groups, 4, '{4, 3, 1, 1}, 4'b1000);
    weight_round_case(groups, 4, '{2, 1, 2, 4}, 4'b0000);
  endtask

  // Visits against the batch scheme of "On Large Fan-Out Multicasting", section
  // III: a visit takes its group when its copies are about to start, so a group
  // has at most one visit waiting and every pick sees the groups active then.
  task automatic run_visits();
    bit [255:0] row;
    int busy_group;
    int waiting_group;
    group_used[0] = 1'b1;
    group_used[1] = 1'b1;
    group_used[order_group(238)] = 1'b1;
    group_used[order_group(462)] = 1'b1;
    group_used[order_group(511)] = 1'b1;
    row = '0;
    row[0] = 1'b1;
    for (int k = 200; k <= 230; k++) begin
      row[k] = 1'b1;
    end
    busy_group = pick_unused_group();
    configure_group(busy_group, row, 1, 1'b1);
    waiting_group = pick_unused_group();
    configure_group(waiting_group, one_interface(1), 1, 1'b1);
    set_engine(1'b1);

    visit_burst(busy_group, 1);
    visit_burst(busy_group, 2);
    visit_burst(busy_group, 12);
    waiting_group_case(busy_group, waiting_group, 1);
    weight_write_case();
    pointer_order_case();
    reset_and_growth_cases();
    weight_round_cases();
    finish_run(-1);
  endtask

  // ------------------------------------------------------------------
  // core resets against full traffic

  localparam int RESET_EDGE_ROUNDS = 8;

  // A group of one interface gets a notification in every cycle and its
  // interface a request in every cycle. rst_n falls at a different point of the
  // clock period each round. Nothing may be taken from the edge at which the
  // reset acts until the initialization has finished, so every transfer is one
  // that the scoreboard judged.
  task automatic run_reset_edge();
    int group;
    int iface;
    real fraction;
    int fall_cycle;
    configure_class(0, 1, 1, 1, 1);
    group = class_groups[0][0];
    iface = 0;
    while (!group_row[group][iface]) begin
      iface++;
    end
    set_engine(1'b1);
    use_traffic(0, 0);
    notify_percent = 100;
    release_mode = RELEASE_READY;
    schedule_mode = SCHEDULE_DIRECTED;

    for (int round = 0; round < RESET_EDGE_ROUNDS; round++) begin
      directed_requests.delete();
      for (int k = 0; k < 400; k++) begin
        directed_requests.push_back(iface);
      end
      wait_cycles(60 + random_below(60));
      fraction = real'(2 * round + 1) / real'(2 * RESET_EDGE_ROUNDS);
      @(posedge clk);
      #(period_ns * fraction);
      // the cycle that the monitor gives the first edge after the fall
      fall_cycle = fraction < 0.5 ? cycle + 1 : cycle;
      rst_n = 1'b0;
      wait_cycles(8);
      directed_requests.delete();
      release_core_reset();
      wait_ready_against_eg_reset();
      $display("INFO reset_edge %0d: rst_n fell %0.3f of a period after an edge; at edges 1 to 4 pb_ntf_ready %s, eg_req_ready %s; eg_reset first seen high at edge %0d",
               round, fraction, reset_notification_readies, reset_request_readies, eg_reset_rise_cycle - fall_cycle + 1);
      set_group(group, 1'b1, group_weight[group]);
      set_engine(1'b1);
    end
    $display("INFO reset_edge: a ready high at the edge at which the reset acts in %0d of %0d resets; %0d notifications and %0d requests taken while the core was in reset",
             reset_edge_misses, RESET_EDGE_ROUNDS, reset_taken_notifications, reset_taken_requests);
    if (reset_taken_notifications != 0 || reset_taken_requests != 0) begin
      report_error($sformatf("%0d notifications and %0d requests were taken in %0d core resets at the edge at which the reset acts or later, neither queued, dropped nor answered",
                             reset_taken_notifications, reset_taken_requests, RESET_EDGE_ROUNDS));
    end
    wait_cycles(100);
    finish_run(-1);
  endtask

  // Each run is a process of its own, so that the simulator build keeps each
  // run's inlined code apart.
  initial begin : workload_run
    wait (run_started && run_index == 0);
    run_workload();
    run_finished = 1'b1;
  end

  initial begin : latency_run
    wait (run_started && run_index == 1);
    run_latency();
    run_finished = 1'b1;
  end

  initial begin : fanout1_run
    wait (run_started && run_index == 2);
    run_fanout1();
    run_finished = 1'b1;
  end

  initial begin : fanout256_run
    wait (run_started && run_index == 3);
    run_fanout256();
    run_finished = 1'b1;
  end

  initial begin : same_interface_run
    wait (run_started && run_index == 4);
    run_same_interface();
    run_finished = 1'b1;
  end

  initial begin : bank_run
    wait (run_started && run_index == 5);
    run_bank();
    run_finished = 1'b1;
  end

  initial begin : drops_run
    wait (run_started && run_index == 6);
    run_drops();
    run_finished = 1'b1;
  end

  initial begin : exhaust_run
    wait (run_started && run_index == 7);
    run_exhaust();
    run_finished = 1'b1;
  end

  initial begin : backpressure_run
    wait (run_started && run_index == 8);
    run_backpressure();
    run_finished = 1'b1;
  end

  initial begin : config_run
    wait (run_started && run_index == 9);
    run_config();
    run_finished = 1'b1;
  end

  initial begin : reset_core_run
    wait (run_started && run_index == 10);
    run_reset_core();
    run_finished = 1'b1;
  end

  initial begin : reset_axi_run
    wait (run_started && run_index == 11);
    run_reset_axi();
    run_finished = 1'b1;
  end

  initial begin : old_heads_run
    wait (run_started && run_index == 12);
    run_old_heads();
    run_finished = 1'b1;
  end

  initial begin : visits_run
    wait (run_started && run_index == 13);
    run_visits();
    run_finished = 1'b1;
  end

  initial begin : reset_edge_run
    wait (run_started && run_index == 14);
    run_reset_edge();
    run_finished = 1'b1;
  end

  // ------------------------------------------------------------------
  // main

  function automatic void initialize_bench();
    error_count = 0;
    cycle = 0;
    run_index = -1;
    run_started = 1'b0;
    run_finished = 1'b0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random_word());
    pointer_base = 24'(random_word());
    next_serial = 0;
    packet_state = new[MAX_PACKETS];
    packet_group = new[MAX_PACKETS];
    packet_length = new[MAX_PACKETS];
    packet_copies_left = new[MAX_PACKETS];
    packet_copies_sent = new[MAX_PACKETS];
    packet_next_in_group = new[MAX_PACKETS];
    packet_accept_cycle = new[MAX_PACKETS];
    packet_released = new[MAX_PACKETS];
    packet_row = new[MAX_PACKETS];
    packet_sent = new[MAX_PACKETS];
    groups_built = 0;
    for (int g = 0; g < PORT_GROUPS; g++) begin
      group_used[g] = 1'b0;
      group_enable[g] = 1'b0;
      group_weight[g] = 1;
      group_fanout[g] = 0;
      group_row[g] = '0;
      group_locked[g] = 1'b0;
      group_accepts[g] = 0;
      group_first[g] = -1;
      group_last[g] = -1;
    end
    for (int i = 0; i < INTERFACES; i++) begin
      tracked[i] = 1'b0;
      stale[i] = 1'b0;
      inflight[i] = 0;
      speculative_inflight[i] = 0;
      relaxed_until[i] = 0;
      pending[i] = 0;
      held[i] = 1'b0;
      last_act_cycle[i] = -1;
      for (int g = 0; g < PORT_GROUPS; g++) begin
        last_delivered[i][g] = -1;
      end
    end
    engine_enabled = 1'b0;
    selected_group = -1;
    stage_known = 1'b0;
    effect_open = 1'b0;
    effect_kind = 0;
    unresolved_packets = 0;
    definite_handles = 0;
    owed_releases = 0;
    model_arrivals = 0;
    model_drops = 0;
    model_transmits = 0;
    model_empties = 0;
    model_releases = 0;
    model_activations = 0;
    total_notifications = 0;
    total_transmits = 0;
    total_releases = 0;
    notify_percent = 0;
    drop_percent = 0;
    notification_taken = 1'b0;
    notification_serial = -1;
    notification_directed = 1'b0;
    directed_launched = 0;
    directed_accepted = 0;
    last_directed_cycle = -1;
    spaced_groups.delete();
    spaced_every.delete();
    spaced_next.delete();
    timed_groups.delete();
    timed_cycles.delete();
    schedule_mode = SCHEDULE_OFF;
    schedule_pointer = 0;
    schedule_random_start = 1'b0;
    request_percent = 100;
    empty_probe_percent = 0;
    same_interface = -1;
    directed_first = -1;
    request_taken = 1'b0;
    offered_kind = REQUEST_SPECULATIVE;
    offered_sure = 1'b0;
    release_mode = RELEASE_READY;
    release_percent = 100;
    owed_full_since = -1;
    owed_peak = 0;
    overflow_reported = 1'b0;
    last_transfer_cycle = 0;
    core_phase = 1;
    core_low_edges = 0;
    core_rise_edges = 0;
    core_reset_rise_cycle = 0;
    core_judging = 1'b0;
    core_ever_released = 1'b0;
    core_quiet_reported = 1'b0;
    axi_low_edges = 0;
    axi_quiet_reported = 1'b0;
    axi_abort = 1'b0;
    axi_reset_transfers = 0;
    axi_last_read_cycle = 0;
    axi_request_valid = 1'b0;
    last_packet_response_cycle = 0;
    last_request_cycle = 0;
    arrival_meter_on = 1'b0;
    arrival_window_start = -1;
    arrival_window_events = 0;
    arrival_windows = 0;
    arrival_worst = 0.0;
    transmit_meter_on = 1'b0;
    transmit_streak_start = -1;
    transmit_window_start = -1;
    transmit_window_events = 0;
    transmit_windows = 0;
    transmit_worst = 0.0;
    copy_windows = 0;
    copy_worst = 0.0;
    copy_misses = "";
    latency_probe = 1'b0;
    probe_transmit_latency = 0;
    probe_arrival_latency = 0;
    response_latency_worst = 0;
    refused_commits = 0;
    held_depth = 1;
    held_exact = 1'b0;
    held_drain = 1'b0;
    held_pointer = 0;
    priority_threshold = 0;
    priority_pointer = 0;
    directed_held_only = 1'b0;
    directed_skipped = 0;
    legacy_view = 1'b0;
    eg_reset_high = 1'b0;
    eg_reset_reported = 1'b0;
    eg_reset_rise_cycle = -1;
    eg_reset_fall_cycle = -1;
    ledger_on = 1'b0;
    ledger_answered = 0;
    ledger_dropped = 0;
    order_interface = -1;
    order_recording = 1'b0;
    order_misses = 0;
    order_hits = "";
    visit_recording = 1'b0;
    reset_taken_notifications = 0;
    reset_taken_requests = 0;
    reset_edge_misses = 0;
    reset_notification_readies = "";
    reset_request_readies = "";
    effect_closed_cycle = -1;
    hog_stream = 1'b0;
    hog_park_drain = 1'b0;
    hog_window_state = HOG_WINDOW_IDLE;
    hog_drain = 1'b0;
    hog_idle_share = 1'b0;
    for (int g = 0; g < PORT_GROUPS; g++) begin
      group_hog[g] = 1'b0;
    end
    case_name = "";
    case_step = "";
    case_first = -1;
    case_second = -1;

    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    clk_axi_en = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pb_ntf_valid = 1'b0;
    pb_ntf_ptr = '0;
    pb_ntf_len = '0;
    pb_ntf_group = '0;
    pb_rel_ready = 1'b0;
    eg_req_valid = 1'b0;
    eg_req_interface = '0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    clear_axi_master();
  endfunction

  // A run may name several tests and one seed for each (+test=drops,reset_axi
  // +seed=7,12). Each starts from a fresh bench and both resets, and the run
  // passes when every one of them passes.
  initial begin : main
    string tests;
    string seeds;
    string names[$];
    int seed_list[$];
    int failed_errors;
    bit arrival_seen;
    bit transmit_seen;
    bit copy_seen;
    real arrival_run_worst;
    real transmit_run_worst;
    real copy_run_worst;
    int start;
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "workload";
    end
    if (!$value$plusargs("seed=%s", seeds)) begin
      seeds = "1";
    end
    if (!$value$plusargs("debug=%d", debug_level)) begin
      debug_level = 0;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 400000;
    end

    // test and seed lists
    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end
    end
    start = 0;
    for (int i = 0; i <= seeds.len(); i++) begin
      if (i == seeds.len() || seeds[i] == ",") begin
        seed_list.push_back(seeds.substr(start, i - 1).atoi());
        start = i + 1;
      end
    end
    if (names.size() != seed_list.size()) begin
      $display("BENCH FAIL: %0d tests and %0d seeds named", names.size(), seed_list.size());
      $finish;
    end

    failed_errors = 0;
    arrival_seen = 1'b0;
    transmit_seen = 1'b0;
    copy_seen = 1'b0;
    arrival_run_worst = 0.0;
    transmit_run_worst = 0.0;
    copy_run_worst = 0.0;
    foreach (names[t]) begin
      test_name = names[t];
      seed = seed_list[t];
      for (int k = 0; k < t; k++) begin
        if (names[k] == test_name) begin
          $display("BENCH FAIL: test %s named twice", test_name);
          $finish;
        end
      end
      initialize_bench();
      $display("INFO test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

      power_up(seed % 2 == 1);
      run_index = -1;
      foreach (run_names[k]) begin
        if (run_names[k] == test_name) begin
          run_index = k;
        end
      end
      if (run_index < 0) begin
        fail_now($sformatf("unknown test %s", test_name));
      end
      run_started = 1'b1;
      wait (run_finished);

      $display("INFO %0d notifications, %0d packets sent, %0d pointers released, worst response latency %0d cycles",
               total_notifications, total_transmits, total_releases, response_latency_worst);
      if (reset_edge_misses > 0) begin
        $display("INFO a ready was high at the edge at which the core reset acts in %0d core resets", reset_edge_misses);
      end
      if (arrival_windows > 0) begin
        arrival_seen = 1'b1;
        arrival_run_worst = arrival_worst > arrival_run_worst ? arrival_worst : arrival_run_worst;
      end
      if (transmit_windows > 0) begin
        transmit_seen = 1'b1;
        transmit_run_worst = transmit_worst > transmit_run_worst ? transmit_worst : transmit_run_worst;
      end
      if (copy_windows > 0) begin
        copy_seen = 1'b1;
        copy_run_worst = copy_worst > copy_run_worst ? copy_worst : copy_run_worst;
      end
      if (test_name == "latency") begin
        $display("FIGURE arrival_latency_cycles %0d", probe_arrival_latency);
        $display("FIGURE transmit_latency_cycles %0d", probe_transmit_latency);
      end
      check_figures();
      if (error_count != 0) begin
        $display("INFO test %s failed with %0d errors", test_name, error_count);
      end
      failed_errors += error_count;
    end

    if (arrival_seen) begin
      $display("FIGURE arrival_cycles_per_k %0.1f", arrival_run_worst);
    end
    if (transmit_seen) begin
      $display("FIGURE transmit_cycles_per_k %0.1f", transmit_run_worst);
    end
    if (copy_seen) begin
      $display("FIGURE copy_cycles_per_k %0.1f", copy_run_worst);
    end
    if (failed_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", failed_errors);
    end
    $finish;
  end

endmodule
