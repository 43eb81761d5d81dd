// Time base receiver

module time_receiver (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] time_gray,
  output logic [15:0] time_now
);

  logic [15:0] gray_seen;
  logic [15:0] binary;

  // Synchronize each Gray bit
  sync_2ff #(
    .WIDTH (16)
  ) u_time_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (time_gray),
    .data_out (gray_seen)
  );

  // Convert Gray to binary
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      binary[bit_index] = ^(gray_seen >> bit_index);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      time_now <= '0;
    end else begin
      time_now <= binary;
    end
  end

endmodule
