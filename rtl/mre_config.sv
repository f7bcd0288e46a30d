// Configuration unit: AXI4-Lite slave on clk_axi and the register file on clk.
// The slave passes one access at a time to the access sequencer below, which
// decodes it, serves the local registers and counters, and turns group
// accesses into requests to the sessions unit. A row commit first waits for
// the staging row's set-bit count, then sends row and count in one request.
module mre_config
  import hessle_mre_pkg::*;
#(
  parameter int GROUPS = 512
) (
  input  logic                       clk,
  input  logic                       clk_axi,
  input  logic                       reset_n,
  input  logic                       axi_reset_n,
  input  logic                       scan_en,

  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [15:0]                s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [15:0]                s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  output logic                       group_request_valid,
  input  logic                       group_request_ready,
  output logic [1:0]                 group_request_op,
  output logic [PORT_GROUP_BITS-1:0] group_request_group,
  output logic                       group_request_enable,
  output logic [WEIGHT_BITS-1:0]     group_request_weight,
  output logic [INTERFACES-1:0]      group_request_row,
  output logic [FANOUT_BITS-1:0]     group_request_fanout,
  output logic [2:0]                 group_request_word,
  input  logic                       group_response_valid,
  input  logic                       group_response_refused,
  input  logic [31:0]                group_response_data,

  output logic                       engine_enable,
  input  logic                       core_ready,

  input  logic                       arrival_event,
  input  logic                       drop_event,
  input  logic                       copy_event,
  input  logic                       transmit_event,
  input  logic                       empty_event,
  input  logic                       release_event
);

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
  localparam logic [1:0] RESPONSE_DECERR = 2'd3;

  localparam logic [1:0] GROUP_READ = 2'd0;
  localparam logic [1:0] GROUP_WRITE = 2'd1;
  localparam logic [1:0] ROW_COMMIT = 2'd2;
  localparam logic [1:0] ROW_READ = 2'd3;

  localparam logic [31:0] GROUP_CONFIG_MASK = 32'h81FF_0301;
  localparam int COUNTERS = 6;

  // AXI side
  logic        access_request;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_data;
  logic        access_strobe_full;
  logic        access_busy;
  logic        access_done;
  logic [1:0]  access_response;
  logic [31:0] access_read_data;

  mre_axi_slave u_axi_slave (
    .clk_axi            (clk_axi),
    .axi_reset_n        (axi_reset_n),
    .core_reset_n       (reset_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_strobe_full (access_strobe_full),
    .access_busy        (access_busy),
    .access_done        (access_done),
    .access_response    (access_response),
    .access_read_data   (access_read_data)
  );

  // Access sequencer
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    COUNT,
    REQUEST,
    RESPONSE,
    DONE
  } state_t;

  state_t state;
  state_t state_next;

  logic        take;
  logic        command_write;
  logic [5:0]  command_index;
  logic        command_outside;
  logic [31:0] command_data;
  logic        command_strobe_full;

  assign take = (state == IDLE) & access_request;
  assign access_busy = state != IDLE;
  assign access_done = state == DONE;

  always_ff @(posedge clk) begin
    if (take) begin
      command_write <= access_write;
      command_index <= access_address[7:2];
      command_outside <= access_address[15:8] != 8'd0;
      command_data <= access_data;
      command_strobe_full <= access_strobe_full;
    end
  end

  // Address decode
  logic is_identifier;
  logic is_groups;
  logic is_control;
  logic is_status;
  logic is_group_select;
  logic is_group_config;
  logic is_row_commit;
  logic is_row_stage;
  logic is_row_read;
  logic is_counter;
  logic is_mapped;
  logic is_read_only;
  logic is_group_register;

  assign is_identifier = !command_outside & (command_index == 6'd0);
  assign is_groups = !command_outside & (command_index == 6'd1);
  assign is_control = !command_outside & (command_index == 6'd2);
  assign is_status = !command_outside & (command_index == 6'd3);
  assign is_group_select = !command_outside & (command_index == 6'd4);
  assign is_group_config = !command_outside & (command_index == 6'd5);
  assign is_row_commit = !command_outside & (command_index == 6'd6);
  assign is_row_stage = !command_outside & (command_index[5:3] == 3'd1);
  assign is_row_read = !command_outside & (command_index[5:3] == 3'd2);
  assign is_counter = !command_outside & (command_index[5:3] == 3'd4) & (command_index[2:0] < 3'(COUNTERS));

  assign is_mapped = is_identifier | is_groups | is_control | is_status | is_group_select
                   | is_group_config | is_row_commit | is_row_stage | is_row_read | is_counter;
  assign is_read_only = is_identifier | is_groups | is_status | is_row_read | is_counter;
  assign is_group_register = is_group_config | is_row_commit | is_row_read;

  // Registers
  // Reads of ID never get here, the AXI side answers them.
  logic [PORT_GROUP_BITS-1:0] group_select;
  logic [31:0]                counter [COUNTERS];
  logic                       group_allowed;

  assign group_allowed = core_ready & ({1'b0, group_select} < 11'(GROUPS));

  logic [31:0] local_read_data;

  always_comb begin
    local_read_data = 32'd0;
    if (is_groups) begin
      local_read_data = 32'(GROUPS);
    end
    if (is_control) begin
      local_read_data[0] = engine_enable;
    end
    if (is_status) begin
      local_read_data[0] = core_ready;
    end
    if (is_group_select) begin
      local_read_data[PORT_GROUP_BITS-1:0] = group_select;
    end
    if (is_row_stage) begin
      local_read_data = group_request_row[32*command_index[2:0] +: 32];
    end
    if (is_counter) begin
      local_read_data = counter[command_index[2:0]];
    end
  end

  // Decode outcome
  logic [1:0] decode_response;
  logic       decode_local;
  logic       decode_request;
  logic       decode_count;
  logic       local_write;

  always_comb begin
    decode_response = RESPONSE_OKAY;
    decode_local = 1'b1;
    decode_request = 1'b0;
    decode_count = 1'b0;
    local_write = 1'b0;
    if (command_write & !command_strobe_full) begin
      decode_response = RESPONSE_SLVERR;
    end else if (!is_mapped) begin
      decode_response = RESPONSE_DECERR;
    end else if (command_write & is_read_only) begin
      decode_response = RESPONSE_SLVERR;
    end else if (is_group_register & !group_allowed) begin
      decode_response = RESPONSE_SLVERR;
    end else if (is_group_config | is_row_read | (is_row_commit & command_write)) begin
      decode_local = 1'b0;
      decode_request = !is_row_commit;
      decode_count = is_row_commit;
    end else begin
      local_write = command_write;
    end
  end

  logic [1:0] request_op;

  always_comb begin
    if (is_row_commit) begin
      request_op = ROW_COMMIT;
    end else if (is_row_read) begin
      request_op = ROW_READ;
    end else if (command_write) begin
      request_op = GROUP_WRITE;
    end else begin
      request_op = GROUP_READ;
    end
  end

  // Row count
  // Each staging word keeps the set-bit count of its data, taken when the word
  // is written, so a commit only adds eight small counts in two stages.
  logic [5:0]             word_count [8];
  logic [6:0]             pair_count [4];
  logic [FANOUT_BITS-1:0] row_count;
  logic [1:0]             count_valid;
  logic                   count_done;

  function automatic logic [5:0] count_word(input logic [31:0] bits);
    logic [1:0] pair [16];
    logic [2:0] quad [8];
    logic [3:0] octet [4];
    logic [4:0] half [2];
    for (int i = 0; i < 16; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      half[i] = {1'b0, octet[2*i]} + {1'b0, octet[2*i+1]};
    end
    return {1'b0, half[0]} + {1'b0, half[1]};
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_count[p] <= {1'b0, word_count[2*p]} + {1'b0, word_count[2*p+1]};
    end
    row_count <= ({2'b00, pair_count[0]} + {2'b00, pair_count[1]})
               + ({2'b00, pair_count[2]} + {2'b00, pair_count[3]});
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_valid <= '0;
    end else begin
      count_valid <= {count_valid[0], (state == DECODE) & decode_count};
    end
  end

  assign count_done = count_valid[1];

  // Sequencer
  logic response_arrived;

  assign response_arrived = group_response_valid & ((state == RESPONSE) | ((state == REQUEST) & group_request_ready));

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (access_request) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (decode_request) begin
          state_next = REQUEST;
        end else if (decode_count) begin
          state_next = COUNT;
        end else begin
          state_next = DONE;
        end
      end
      COUNT: begin
        if (count_done) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (response_arrived) begin
          state_next = DONE;
        end else if (group_request_ready) begin
          state_next = RESPONSE;
        end
      end
      RESPONSE: begin
        if (response_arrived) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!access_request) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      access_response <= RESPONSE_OKAY;
    end else begin
      state <= state_next;
      if (state == DECODE && decode_local) begin
        access_response <= decode_response;
      end
      if (response_arrived) begin
        access_response <= group_response_refused ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE && decode_local) begin
      access_read_data <= (decode_response == RESPONSE_OKAY) ? local_read_data : 32'd0;
    end
    if (response_arrived) begin
      if (command_write | group_response_refused) begin
        access_read_data <= 32'd0;
      end else if (is_row_read) begin
        access_read_data <= group_response_data;
      end else begin
        access_read_data <= group_response_data & GROUP_CONFIG_MASK;
      end
    end
  end

  // Group request fields
  assign group_request_valid = state == REQUEST;
  assign group_request_op = request_op;
  assign group_request_group = group_select;
  assign group_request_enable = command_data[0];
  assign group_request_weight = command_data[9:8];
  assign group_request_word = command_index[2:0];
  assign group_request_fanout = row_count;

  // Local register writes
  logic local_write_enable;

  assign local_write_enable = (state == DECODE) & local_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_enable <= 1'b0;
      group_select <= '0;
    end else begin
      if (local_write_enable & is_control) begin
        engine_enable <= command_data[0];
      end
      if (local_write_enable & is_group_select) begin
        group_select <= command_data[PORT_GROUP_BITS-1:0];
      end
    end
  end

  // Staging row, one gated clock per word
  for (genvar k = 0; k < 8; k++) begin : g_stage
    logic        stage_clock;
    logic        stage_enable;
    logic [31:0] stage_word;
    logic [5:0]  stage_count;

    assign stage_enable = !reset_n | (local_write_enable & is_row_stage & (command_index[2:0] == 3'(k)));

    mre_clock_gate u_stage_clock_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      if (!reset_n) begin
        stage_word <= 32'd0;
        stage_count <= 6'd0;
      end else begin
        stage_word <= command_data;
        stage_count <= count_word(command_data);
      end
    end

    assign group_request_row[32*k +: 32] = stage_word;
    assign word_count[k] = stage_count;
  end

  // Event counters
  // Events are registered first because they come from units placed far away.
  logic [COUNTERS-1:0] event_pulse;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {release_event, empty_event, transmit_event, copy_event, drop_event, arrival_event};
    end
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counter[n] <= 32'd0;
      end else if (event_pulse[n]) begin
        counter[n] <= counter[n] + 32'd1;
      end
    end
  end

  // Checks
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!group_request_valid || ({1'b0, group_request_group} < 11'(GROUPS)))
      else $error("mre_config: group request for a group that is not built");
      assert (!(group_response_valid && state != RESPONSE && !(state == REQUEST && group_request_ready)))
      else $error("mre_config: group response without a request");
    end
  end

endmodule
