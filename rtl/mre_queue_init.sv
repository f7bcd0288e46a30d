// Initialization of the interface heads, tails and reference counts after reset
module mre_queue_init (
  input  logic       clk,
  input  logic       reset_n,
  output logic       init_valid,
  output logic [6:0] init_index,
  output logic       init_done
);

  logic active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b1;
      init_index <= '0;
      init_done <= 1'b0;
    end else if (active) begin
      init_index <= init_index + 1'b1;
      if (init_index == 7'd127) begin
        active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign init_valid = active && reset_n;

endmodule
