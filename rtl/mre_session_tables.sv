// Session head and tail register files and fan-out bitmaps, GROUPS/256 of each
//
// Group g lives in macro g[9:8]. The head and tail files hold two groups a word
// (address g[7:1], half g[0]) and the bitmap one row per group (address
// g[7:0]). Callers work on the fields of one group and get the read data, cut
// out of the macro word, in the cycle after the read. The head word keeps a
// copy of the fan-out count for the visit.
module mre_session_tables
  import hessle_mre_pkg::*;
#(
  parameter int GROUPS = 512
) (
  input  logic                       clk,

  input  logic                       tail_read_enable,
  input  logic [PORT_GROUP_BITS-1:0] tail_read_group,
  output logic [HANDLE_BITS-1:0]     tail_read_handle,
  output logic [FANOUT_BITS-1:0]     tail_read_fanout,
  output logic                       tail_read_group_enable,

  input  logic                       tail_write_enable,
  input  logic [PORT_GROUP_BITS-1:0] tail_write_group,
  input  logic                       tail_write_set_handle,
  input  logic [HANDLE_BITS-1:0]     tail_write_handle,
  input  logic                       tail_write_set_fanout,
  input  logic [FANOUT_BITS-1:0]     tail_write_fanout,
  input  logic                       tail_write_set_group_enable,
  input  logic                       tail_write_group_enable,

  input  logic                       clear_enables,
  input  logic [6:0]                 clear_address,

  input  logic                       head_read_enable,
  input  logic [PORT_GROUP_BITS-1:0] head_read_group,
  output logic [HANDLE_BITS-1:0]     head_read_first,
  output logic [HANDLE_BITS-1:0]     head_read_last,
  output logic [WEIGHT_BITS-1:0]     head_read_weight,
  output logic [FANOUT_BITS-1:0]     head_read_fanout,

  input  logic                       head_write_enable,
  input  logic [PORT_GROUP_BITS-1:0] head_write_group,
  input  logic                       head_write_set_first,
  input  logic [HANDLE_BITS-1:0]     head_write_first,
  input  logic                       head_write_set_last,
  input  logic [HANDLE_BITS-1:0]     head_write_last,
  input  logic                       head_write_set_weight,
  input  logic [WEIGHT_BITS-1:0]     head_write_weight,
  input  logic                       head_write_set_fanout,
  input  logic [FANOUT_BITS-1:0]     head_write_fanout,

  input  logic                       bitmap_enable,
  input  logic                       bitmap_write,
  input  logic [PORT_GROUP_BITS-1:0] bitmap_group,
  input  logic [INTERFACES-1:0]      bitmap_write_row,
  output logic [INTERFACES-1:0]      bitmap_read_row
);

  localparam int MACROS = GROUPS / 256;

  // Half-word layouts
  localparam int TAIL_HANDLE_LSB = 0;
  localparam int TAIL_FANOUT_LSB = TAIL_HANDLE_LSB + HANDLE_BITS;
  localparam int TAIL_ENABLE_BIT = TAIL_FANOUT_LSB + FANOUT_BITS;
  localparam int HEAD_FIRST_LSB = 0;
  localparam int HEAD_LAST_LSB = HEAD_FIRST_LSB + HANDLE_BITS;
  localparam int HEAD_WEIGHT_LSB = HEAD_LAST_LSB + HANDLE_BITS;
  localparam int HEAD_FANOUT_LSB = HEAD_WEIGHT_LSB + WEIGHT_BITS;
  localparam int TAIL_BITS = TAIL_ENABLE_BIT + 1;
  localparam int HEAD_BITS = HEAD_FANOUT_LSB + FANOUT_BITS;

  logic [31:0] tail_half_mask;
  logic [31:0] tail_half_data;
  logic [63:0] tail_mask;
  logic [63:0] tail_data;
  logic [31:0] head_half_mask;
  logic [31:0] head_half_data;
  logic [63:0] head_mask;
  logic [63:0] head_data;

  logic [1:0]  tail_read_macro;
  logic        tail_read_half;
  logic [1:0]  head_read_macro;
  logic        head_read_half;
  logic [1:0]  bitmap_read_macro;

  logic [63:0]           tail_word [4];
  logic [63:0]           head_word [4];
  logic [INTERFACES-1:0] bitmap_word [4];

  logic [TAIL_BITS-1:0] tail_half;
  logic [HEAD_BITS-1:0] head_half;

  // Write fields placed in both halves, selected by the mask
  always_comb begin
    tail_half_mask = '0;
    tail_half_data = '0;
    tail_half_mask[TAIL_HANDLE_LSB +: HANDLE_BITS] = {HANDLE_BITS{tail_write_set_handle}};
    tail_half_data[TAIL_HANDLE_LSB +: HANDLE_BITS] = tail_write_handle;
    tail_half_mask[TAIL_FANOUT_LSB +: FANOUT_BITS] = {FANOUT_BITS{tail_write_set_fanout}};
    tail_half_data[TAIL_FANOUT_LSB +: FANOUT_BITS] = tail_write_fanout;
    tail_half_mask[TAIL_ENABLE_BIT] = tail_write_set_group_enable;
    tail_half_data[TAIL_ENABLE_BIT] = tail_write_group_enable;
  end

  always_comb begin
    if (clear_enables) begin
      tail_mask = '0;
      tail_mask[TAIL_ENABLE_BIT] = 1'b1;
      tail_mask[32 + TAIL_ENABLE_BIT] = 1'b1;
      tail_data = '0;
    end else begin
      tail_mask = tail_write_group[0] ? {tail_half_mask, 32'd0} : {32'd0, tail_half_mask};
      tail_data = {tail_half_data, tail_half_data};
    end
  end

  always_comb begin
    head_half_mask = '0;
    head_half_data = '0;
    head_half_mask[HEAD_FIRST_LSB +: HANDLE_BITS] = {HANDLE_BITS{head_write_set_first}};
    head_half_data[HEAD_FIRST_LSB +: HANDLE_BITS] = head_write_first;
    head_half_mask[HEAD_LAST_LSB +: HANDLE_BITS] = {HANDLE_BITS{head_write_set_last}};
    head_half_data[HEAD_LAST_LSB +: HANDLE_BITS] = head_write_last;
    head_half_mask[HEAD_WEIGHT_LSB +: WEIGHT_BITS] = {WEIGHT_BITS{head_write_set_weight}};
    head_half_data[HEAD_WEIGHT_LSB +: WEIGHT_BITS] = head_write_weight;
    head_half_mask[HEAD_FANOUT_LSB +: FANOUT_BITS] = {FANOUT_BITS{head_write_set_fanout}};
    head_half_data[HEAD_FANOUT_LSB +: FANOUT_BITS] = head_write_fanout;
  end

  assign head_mask = head_write_group[0] ? {head_half_mask, 32'd0} : {32'd0, head_half_mask};
  assign head_data = {head_half_data, head_half_data};

  // Macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    if (m < MACROS) begin : g_present
      logic tail_selected_read;
      logic tail_selected_write;
      logic head_selected_read;
      logic head_selected_write;
      logic bitmap_selected;

      assign tail_selected_read = tail_read_enable & (tail_read_group[9:8] == 2'(m));
      assign tail_selected_write = clear_enables | (tail_write_enable & (tail_write_group[9:8] == 2'(m)));
      assign head_selected_read = head_read_enable & (head_read_group[9:8] == 2'(m));
      assign head_selected_write = head_write_enable & (head_write_group[9:8] == 2'(m));
      assign bitmap_selected = bitmap_enable & (bitmap_group[9:8] == 2'(m));

      mre_regfile_1r1w u_session_tail_ram (
        .clk           (clk),
        .read_enable   (tail_selected_read),
        .read_address  (tail_read_group[7:1]),
        .read_data     (tail_word[m]),
        .write_enable  (tail_selected_write),
        .write_address (clear_enables ? clear_address : tail_write_group[7:1]),
        .write_mask    (tail_mask),
        .write_data    (tail_data)
      );

      mre_regfile_1r1w u_session_head_ram (
        .clk           (clk),
        .read_enable   (head_selected_read),
        .read_address  (head_read_group[7:1]),
        .read_data     (head_word[m]),
        .write_enable  (head_selected_write),
        .write_address (head_write_group[7:1]),
        .write_mask    (head_mask),
        .write_data    (head_data)
      );

      mre_sram_1rw #(
        .DEPTH (256),
        .WIDTH (INTERFACES)
      ) u_bitmap_ram (
        .clk        (clk),
        .enable     (bitmap_selected),
        .write      (bitmap_write),
        .address    (bitmap_group[7:0]),
        .write_data (bitmap_write_row),
        .read_data  (bitmap_word[m])
      );
    end else begin : g_absent
      assign tail_word[m] = '0;
      assign head_word[m] = '0;
      assign bitmap_word[m] = '0;
    end
  end

  // Read data selection
  always_ff @(posedge clk) begin
    tail_read_macro <= tail_read_group[9:8];
    tail_read_half <= tail_read_group[0];
    head_read_macro <= head_read_group[9:8];
    head_read_half <= head_read_group[0];
    bitmap_read_macro <= bitmap_group[9:8];
  end

  assign tail_half = tail_word[tail_read_macro][32*tail_read_half +: TAIL_BITS];
  assign head_half = head_word[head_read_macro][32*head_read_half +: HEAD_BITS];

  assign tail_read_handle = tail_half[TAIL_HANDLE_LSB +: HANDLE_BITS];
  assign tail_read_fanout = tail_half[TAIL_FANOUT_LSB +: FANOUT_BITS];
  assign tail_read_group_enable = tail_half[TAIL_ENABLE_BIT];
  assign head_read_first = head_half[HEAD_FIRST_LSB +: HANDLE_BITS];
  assign head_read_last = head_half[HEAD_LAST_LSB +: HANDLE_BITS];
  assign head_read_weight = head_half[HEAD_WEIGHT_LSB +: WEIGHT_BITS];
  assign head_read_fanout = head_half[HEAD_FANOUT_LSB +: FANOUT_BITS];
  assign bitmap_read_row = bitmap_word[bitmap_read_macro];

endmodule
