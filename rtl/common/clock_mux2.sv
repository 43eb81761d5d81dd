// Clock multiplexer

module clock_mux2 (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk_1 : clk_0;

endmodule
