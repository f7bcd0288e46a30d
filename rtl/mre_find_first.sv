// Lowest set bit of a wide vector, searched in two levels
module mre_find_first #(
  parameter int WIDTH = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      vector,
  output logic                  any,
  output logic                  multiple,
  output logic [WIDTH-1:0]      onehot,
  output logic [INDEX_BITS-1:0] index
);

  localparam int PART_BITS = (INDEX_BITS + 1) / 2;
  localparam int PART_WIDTH = 1 << PART_BITS;
  localparam int PARTS = WIDTH / PART_WIDTH;
  localparam int TOP_BITS = INDEX_BITS - PART_BITS;

  logic [PARTS-1:0]                 part_any;
  logic [PARTS-1:0]                 part_multiple;
  logic [PART_WIDTH-1:0]            part_onehot [PARTS];
  logic [PART_BITS-1:0]             part_index [PARTS];
  logic                             top_multiple;
  logic [PARTS-1:0]                 top_onehot;
  logic [TOP_BITS-1:0]              top_index;

  // Search within each part and across the parts in parallel
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    mre_find_first_flat #(
      .WIDTH (PART_WIDTH)
    ) u_part (
      .vector   (vector[p*PART_WIDTH +: PART_WIDTH]),
      .any      (part_any[p]),
      .multiple (part_multiple[p]),
      .onehot   (part_onehot[p]),
      .index    (part_index[p])
    );
  end

  mre_find_first_flat #(
    .WIDTH (PARTS)
  ) u_top (
    .vector   (part_any),
    .any      (any),
    .multiple (top_multiple),
    .onehot   (top_onehot),
    .index    (top_index)
  );

  // Combine
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      onehot[p*PART_WIDTH +: PART_WIDTH] = part_onehot[p] & {PART_WIDTH{top_onehot[p]}};
    end
  end

  always_comb begin
    index[INDEX_BITS-1 -: TOP_BITS] = top_index;
    index[PART_BITS-1:0] = '0;
    for (int p = 0; p < PARTS; p++) begin
      index[PART_BITS-1:0] = index[PART_BITS-1:0] | (part_index[p] & {PART_BITS{top_onehot[p]}});
    end
  end

  assign multiple = top_multiple | |part_multiple;

endmodule
