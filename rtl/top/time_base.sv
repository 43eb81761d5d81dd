// Time base

module time_base (
  input  logic        clk,
  input  logic        reset,
  output logic [15:0] time_gray
);

  logic [2:0]  prescale;
  logic [15:0] ticks;

  // Count ticks of eight core cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      prescale <= '0;
      ticks <= '0;
    end else begin
      prescale <= prescale + 3'd1;
      if (prescale == 3'd7) begin
        ticks <= ticks + 16'd1;
      end
    end
  end

  // Convert to Gray code
  always_ff @(posedge clk) begin
    if (reset) begin
      time_gray <= '0;
    end else begin
      time_gray <= ticks ^ (ticks >> 1);
    end
  end

endmodule
