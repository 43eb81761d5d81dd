// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Take the raw reset through two flops; the output is a synchronous, active-high reset
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_async;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
