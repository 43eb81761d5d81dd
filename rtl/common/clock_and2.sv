// Clock gate without latch

module clock_and2 (
  input  logic clk_in,
  input  logic enable,
  output logic clk_out
);

  // The enable must change only while clk_in is low
  assign clk_out = clk_in & enable;

endmodule
