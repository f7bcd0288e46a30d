// Hessle-MRE multicast replication engine, one 400GbE egress port
module hessle_mre
  import hessle_mre_pkg::*;
#(
  parameter int GROUPS = 512
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_axi_n,
  input  logic                      clk_axi_en,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,

  input  logic                      pb_ntf_valid,
  output logic                      pb_ntf_ready,
  input  logic [PTR_BITS-1:0]       pb_ntf_ptr,
  input  logic [LEN_BITS-1:0]       pb_ntf_len,
  input  logic [PORT_GROUP_BITS-1:0] pb_ntf_group,
  output logic                      pb_rel_valid,
  input  logic                      pb_rel_ready,
  output logic [PTR_BITS-1:0]       pb_rel_ptr,

  input  logic                      eg_req_valid,
  output logic                      eg_req_ready,
  input  logic [INTERFACE_BITS-1:0] eg_req_interface,
  output logic                      eg_rsp_valid,
  output logic [INTERFACE_BITS-1:0] eg_rsp_interface,
  output logic [PTR_BITS-1:0]       eg_rsp_ptr,
  output logic [LEN_BITS-1:0]       eg_rsp_len,
  output logic                      eg_rsp_last,
  output logic                      eg_rsp_empty,
  output logic                      eg_act_valid,
  output logic [INTERFACE_BITS-1:0] eg_act_interface,
  output logic                      eg_reset,

  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [15:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [15:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp
);

  // Clocks and resets

  logic clk_axi;
  logic reset_n;
  logic axi_reset_n;

  mre_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (clk_axi_en),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  mre_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n       (reset_n)
  );

  mre_reset_sync u_axi_reset_sync (
    .clk           (clk_axi),
    .reset_n_async (rst_axi_n),
    .reset_n       (axi_reset_n)
  );

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // Unit links

  logic [BANKS-1:0]                    handle_available;
  logic [BANKS-1:0][HANDLE_BITS-1:0]   handle_next;
  logic [BANKS-1:0]                    handle_take;
  logic [BANKS-1:0]                    record_busy;

  logic                      record_valid;
  logic                      record_ready;
  logic [HANDLE_BITS-1:0]    record_handle;
  logic [PTR_BITS-1:0]       record_ptr;
  logic [LEN_BITS-1:0]       record_len;
  logic [FANOUT_BITS-1:0]    record_fanout;
  logic                      record_link;
  logic [HANDLE_BITS-1:0]    record_tail;

  logic                      copy_valid;
  logic                      copy_ready;
  logic [INTERFACE_BITS-1:0] copy_interface;
  logic [HANDLE_BITS-1:0]    copy_first;
  logic [HANDLE_BITS-1:0]    copy_last;

  logic                      group_request_valid;
  logic                      group_request_ready;
  logic [1:0]                group_request_op;
  logic [PORT_GROUP_BITS-1:0] group_request_group;
  logic                      group_request_enable;
  logic [WEIGHT_BITS-1:0]    group_request_weight;
  logic [INTERFACES-1:0]     group_request_row;
  logic [FANOUT_BITS-1:0]    group_request_fanout;
  logic [2:0]                group_request_word;
  logic                      group_response_valid;
  logic                      group_response_refused;
  logic [31:0]               group_response_data;

  logic                      drop_valid;
  logic [PTR_BITS-1:0]       drop_ptr;
  logic                      free_valid;
  logic [PTR_BITS-1:0]       free_ptr;

  logic arrival_event;
  logic drop_event;
  logic copy_event;
  logic transmit_event;
  logic empty_event;
  logic release_event;

  logic sessions_init_done;
  logic queues_init_done;
  logic engine_enable;
  logic release_hold;

  // Readiness

  logic init_done;
  logic core_ready;
  logic arrival_hold;
  logic transmit_hold;

  // eg_reset rises with the core reset, on the edge that clears the transmit and
  // copy pipelines, and falls one cycle after both initializations are done.
  // The readies, group accesses and STATUS.READY also drop with the
  // synchronized reset itself, one edge before eg_reset rises, so that no
  // transfer is taken on the edge that clears the logic behind it.
  assign init_done = sessions_init_done & queues_init_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eg_reset <= 1'b1;
    end else if (init_done) begin
      eg_reset <= 1'b0;
    end
  end

  assign core_ready = reset_n & !eg_reset;
  assign arrival_hold = !core_ready | !engine_enable | release_hold;
  assign transmit_hold = !core_ready | release_hold;

  // Units

  mre_sessions #(
    .GROUPS (GROUPS)
  ) u_sessions (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .pb_ntf_valid           (pb_ntf_valid),
    .pb_ntf_ready           (pb_ntf_ready),
    .pb_ntf_ptr             (pb_ntf_ptr),
    .pb_ntf_len             (pb_ntf_len),
    .pb_ntf_group           (pb_ntf_group),
    .arrival_hold           (arrival_hold),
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
    .copy_valid             (copy_valid),
    .copy_ready             (copy_ready),
    .copy_interface         (copy_interface),
    .copy_first             (copy_first),
    .copy_last              (copy_last),
    .group_request_valid    (group_request_valid),
    .group_request_ready    (group_request_ready),
    .group_request_op       (group_request_op),
    .group_request_group    (group_request_group),
    .group_request_enable   (group_request_enable),
    .group_request_weight   (group_request_weight),
    .group_request_row      (group_request_row),
    .group_request_fanout   (group_request_fanout),
    .group_request_word     (group_request_word),
    .group_response_valid   (group_response_valid),
    .group_response_refused (group_response_refused),
    .group_response_data    (group_response_data),
    .drop_valid             (drop_valid),
    .drop_ptr               (drop_ptr),
    .arrival_event          (arrival_event),
    .drop_event             (drop_event),
    .init_done              (sessions_init_done)
  );

  mre_queues u_queues (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .eg_req_valid     (eg_req_valid),
    .eg_req_ready     (eg_req_ready),
    .eg_req_interface (eg_req_interface),
    .transmit_hold    (transmit_hold),
    .eg_rsp_valid     (eg_rsp_valid),
    .eg_rsp_interface (eg_rsp_interface),
    .eg_rsp_ptr       (eg_rsp_ptr),
    .eg_rsp_len       (eg_rsp_len),
    .eg_rsp_last      (eg_rsp_last),
    .eg_rsp_empty     (eg_rsp_empty),
    .eg_act_valid     (eg_act_valid),
    .eg_act_interface (eg_act_interface),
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
    .copy_valid       (copy_valid),
    .copy_ready       (copy_ready),
    .copy_interface   (copy_interface),
    .copy_first       (copy_first),
    .copy_last        (copy_last),
    .free_valid       (free_valid),
    .free_ptr         (free_ptr),
    .copy_event       (copy_event),
    .transmit_event   (transmit_event),
    .empty_event      (empty_event),
    .init_done        (queues_init_done)
  );

  mre_config #(
    .GROUPS (GROUPS)
  ) u_config (
    .clk                    (clk),
    .clk_axi                (clk_axi),
    .reset_n                (reset_n),
    .axi_reset_n            (axi_reset_n),
    .scan_en                (scan_en),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .group_request_valid    (group_request_valid),
    .group_request_ready    (group_request_ready),
    .group_request_op       (group_request_op),
    .group_request_group    (group_request_group),
    .group_request_enable   (group_request_enable),
    .group_request_weight   (group_request_weight),
    .group_request_row      (group_request_row),
    .group_request_fanout   (group_request_fanout),
    .group_request_word     (group_request_word),
    .group_response_valid   (group_response_valid),
    .group_response_refused (group_response_refused),
    .group_response_data    (group_response_data),
    .engine_enable          (engine_enable),
    .core_ready             (core_ready),
    .arrival_event          (arrival_event),
    .drop_event             (drop_event),
    .copy_event             (copy_event),
    .transmit_event         (transmit_event),
    .empty_event            (empty_event),
    .release_event          (release_event)
  );

  mre_release u_release (
    .clk           (clk),
    .reset_n       (reset_n),
    .drop_valid    (drop_valid),
    .drop_ptr      (drop_ptr),
    .free_valid    (free_valid),
    .free_ptr      (free_ptr),
    .pb_rel_valid  (pb_rel_valid),
    .pb_rel_ready  (pb_rel_ready),
    .pb_rel_ptr    (pb_rel_ptr),
    .release_hold  (release_hold),
    .release_event (release_event)
  );

endmodule
