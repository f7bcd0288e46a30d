// Lowest set bit of a short vector, as one-hot and index
module mre_find_first_flat #(
  parameter int WIDTH = 16,
  localparam int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1,
  localparam int PADDED = 1 << INDEX_BITS
) (
  input  logic [WIDTH-1:0]      vector,
  output logic                  any,
  output logic                  multiple,
  output logic [WIDTH-1:0]      onehot,
  output logic [INDEX_BITS-1:0] index
);

  always_comb begin
    onehot[0] = vector[0];
    for (int i = 1; i < WIDTH; i++) begin
      onehot[i] = vector[i] & ~|(vector & ((WIDTH'(1) << i) - WIDTH'(1)));
    end
  end

  always_comb begin
    for (int b = 0; b < INDEX_BITS; b++) begin
      index[b] = 1'b0;
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> b) & 1) == 1) begin
          index[b] = index[b] | onehot[i];
        end
      end
    end
  end

  assign any = |vector;

  // Two or more bits set, by a pairwise tree beside the search
  always_comb begin
    logic [PADDED-1:0] level_any;
    logic [PADDED-1:0] level_multiple;
    level_any = PADDED'(vector);
    level_multiple = '0;
    for (int l = 0; l < INDEX_BITS; l++) begin
      for (int i = 0; i < (PADDED >> (l + 1)); i++) begin
        level_multiple[i] = level_multiple[2*i] | level_multiple[2*i+1] | (level_any[2*i] & level_any[2*i+1]);
        level_any[i] = level_any[2*i] | level_any[2*i+1];
      end
    end
    multiple = level_multiple[0];
  end

endmodule
