// Four-state netlist testbench: every control output is known from the end of reset
`timescale 1ns/1ps

module four_state_tb;

  // inputs
  logic clk = 1'b0;
  logic clk_axi_en, rst_n, rst_axi_n, scan_en;
  logic [7:0] scan_in, eg_req_interface;
  logic pb_ntf_valid, pb_rel_ready, eg_req_valid;
  logic [23:0] pb_ntf_ptr;
  logic [13:0] pb_ntf_len;
  logic [9:0] pb_ntf_group;
  logic s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready;
  logic [15:0] s_axi_awaddr, s_axi_araddr;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;

  // outputs
  wire pb_ntf_ready, pb_rel_valid, eg_req_ready, eg_rsp_valid, eg_rsp_last, eg_rsp_empty, eg_act_valid, eg_reset;
  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [7:0] scan_out, eg_rsp_interface, eg_act_interface;
  wire [23:0] pb_rel_ptr, eg_rsp_ptr;
  wire [13:0] eg_rsp_len;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_bresp, s_axi_rresp;

  // An older netlist may lack eg_reset; the wildcard then leaves that wire open.
  hessle_mre dut (.*);

  always #(1.111 / 2) clk = ~clk;

  // The AXI edges are the clk edges that follow a low phase with clk_axi_en high.
  logic axi_phase;
  always @(negedge clk) axi_phase <= clk_axi_en;

  task automatic clk_edge;
    @(posedge clk);
  endtask

  task automatic axi_edge;
    do @(posedge clk); while (axi_phase !== 1'b1);
  endtask

  // control outputs, sampled in the middle of each cycle from the end of reset
  localparam int CONTROLS = 21;
  wire [CONTROLS-1:0] control = {
    scan_out, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
`ifdef HAS_EG_RESET
    eg_reset,
`else
    1'b0,
`endif
    eg_act_valid, eg_rsp_empty, eg_rsp_last, eg_rsp_valid, eg_req_ready, pb_rel_valid, pb_ntf_ready
  };
  string names = {"pb_ntf_ready pb_rel_valid eg_req_ready eg_rsp_valid eg_rsp_last eg_rsp_empty eg_act_valid ",
                  "eg_reset s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid scan_out[0] ",
                  "scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]"};

  function automatic string name_of(input int index);
    int start;
    int word;
    start = 0;
    word = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == " ") begin
        if (word == index) return names.substr(start, i - 1);
        word++;
        start = i + 1;
      end
    end
    return "?";
  endfunction

  logic watching = 1'b0;
  int cycle = 0;
  int checked = 0;
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  logic first_value [CONTROLS];

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (watching) begin
      checked <= checked + 1;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown_count[i] == 0) {first_unknown[i], first_value[i]} = {cycle, control[i]};
          unknown_count[i]++;
        end
      end
    end
  end

  // transfers seen at the ports: notifications, responses, empty responses, eg_act, releases
  int transfers [5];

  always @(posedge clk) begin
    transfers[0] <= transfers[0] + (pb_ntf_valid === 1'b1 && pb_ntf_ready === 1'b1);
    transfers[1] <= transfers[1] + (eg_rsp_valid === 1'b1);
    transfers[2] <= transfers[2] + (eg_rsp_valid === 1'b1 && eg_rsp_empty === 1'b1);
    transfers[3] <= transfers[3] + (eg_act_valid === 1'b1);
    transfers[4] <= transfers[4] + (pb_rel_valid === 1'b1 && pb_rel_ready === 1'b1);
  end

  // stimulus, each wait bounded so that an unknown ready cannot hang the run
  localparam int WAIT_LIMIT = 64;

  task automatic axi_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    logic [2:0] taken;
    logic done;
    done = 1'b0;
    axi_edge();
    #0.1;
    {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = {write, write, !write};
    {s_axi_awaddr, s_axi_wdata, s_axi_wstrb, s_axi_araddr} = {address, data, 4'hf, address};
    for (int i = 0; i < WAIT_LIMIT && !done; i++) begin
      axi_edge();
      taken = {s_axi_awready === 1'b1, s_axi_wready === 1'b1, s_axi_arready === 1'b1};
      done = (write ? s_axi_bvalid : s_axi_rvalid) === 1'b1;
      if (done && write) $display("[four-state] write 0x%03h = 0x%08h, response %b", address, data, s_axi_bresp);
      if (done && !write) $display("[four-state] read 0x%03h = 0x%08h, response %b", address, s_axi_rdata, s_axi_rresp);
      #0.1;
      {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} & ~taken;
    end
    {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = '0;
    if (!done) $display("[four-state] no response to the AXI access at 0x%03h", address);
  endtask

  // Waits for the ready of the transfer on offer, a notification (0) or a request (1).
  task automatic wait_accept(input int port);
    logic accepted;
    accepted = 1'b0;
    for (int i = 0; i < WAIT_LIMIT && !accepted; i++) begin
      clk_edge();
      accepted = (port == 0 ? pb_ntf_ready : eg_req_ready) === 1'b1;
    end
    #0.1;
  endtask

  initial begin
    int failures;
    int watched;
    logic [6:0][7:0] interfaces;

    // power-up: inputs, registers and memories unknown
    repeat (3) clk_edge();

    // Both resets are held for six AXI edges, more than the four that the interface asks for.
    #0.1;
    {rst_n, rst_axi_n, clk_axi_en, scan_en, scan_in} = '0;
    {pb_ntf_valid, pb_ntf_ptr, pb_ntf_len, pb_ntf_group, eg_req_valid, eg_req_interface} = '0;
    {s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_arvalid, s_axi_araddr} = '0;
    {pb_rel_ready, s_axi_bready, s_axi_rready} = '1;
    fork
      forever begin
        clk_edge();
        #0.1 clk_axi_en = ~clk_axi_en;
      end
    join_none
    repeat (12) clk_edge();
    #0.2;
    {rst_n, rst_axi_n, watching} = '1;
    $display("[four-state] resets released at cycle %0d", cycle);

    // initialization (140 cycles at most), then group 5 on interfaces 3 and 9
    repeat (200) clk_edge();
    axi_access(1'b0, 16'h00c, 32'h0);
    axi_access(1'b1, 16'h008, 32'h1);
    axi_access(1'b1, 16'h010, 32'd5);
    axi_access(1'b1, 16'h020, 32'h0000_0208);
    axi_access(1'b1, 16'h018, 32'h0);
    axi_access(1'b1, 16'h014, 32'h1);
    axi_access(1'b0, 16'h014, 32'h0);

    // four packets, then requests for both interfaces and one empty interface
    for (int packet = 0; packet < 4; packet++) begin
      #0.1;
      {pb_ntf_valid, pb_ntf_group, pb_ntf_ptr, pb_ntf_len} = {1'b1, 10'd5, 24'h100 + 24'(packet), 14'd64};
      wait_accept(0);
      pb_ntf_valid = 1'b0;
    end
    repeat (20) clk_edge();
    interfaces = {8'd0, 8'd9, 8'd3, 8'd9, 8'd3, 8'd9, 8'd3};
    for (int i = 0; i < 7; i++) begin
      #0.1;
      {eg_req_valid, eg_req_interface} = {1'b1, interfaces[i]};
      wait_accept(1);
      eg_req_valid = 1'b0;
    end
    repeat (100) clk_edge();

    $display("[four-state] transfers: %0d notifications, %0d responses (%0d empty), %0d eg_act, %0d releases",
             transfers[0], transfers[1], transfers[2], transfers[3], transfers[4]);
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] != 0) begin
        failures++;
        $display("FAIL four-state: %s unknown (%b) in %0d of %0d cycles, first at cycle %0d", name_of(i),
                 first_value[i], unknown_count[i], checked, first_unknown[i]);
      end
    end
`ifdef HAS_EG_RESET
    watched = CONTROLS;
`else
    watched = CONTROLS - 1;
    $display("[four-state] the netlist has no eg_reset port");
`endif
    if (failures == 0) $display("[four-state] passed: %0d control outputs known in %0d cycles after reset", watched, checked);
    else $display("[four-state] FAILED: %0d control outputs unknown after reset", failures);
    $finish;
  end

endmodule
