// Two-flop synchronizer for an asynchronous active-low reset
module mre_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n
);

  logic stage1;

  // No asynchronous clear, so both stages map to scan flip-flops. The reset
  // therefore asserts two edges late and needs a running clock.
  always_ff @(posedge clk) begin
    stage1 <= reset_n_async;
    reset_n <= stage1;
  end

endmodule
