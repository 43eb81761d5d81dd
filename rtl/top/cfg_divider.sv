// Configuration clock divider

module cfg_divider (
  input  logic core_clk,
  input  logic core_reset,
  input  logic scan_clk,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_phase
);

  logic divided;
  logic reset_seen;
  logic reset_seen_late;
  logic realign;
  logic realign_next;

  // Delay the core reset to find the cycle after its release
  always_ff @(posedge core_clk) begin
    reset_seen <= core_reset;
    reset_seen_late <= reset_seen;
  end

  assign realign = reset_seen_late & ~reset_seen;
  assign realign_next = reset_seen & ~core_reset;

  // The divider keeps running through a core reset, because the AXI slave must
  // finish its access meanwhile. It is forced low once, one cycle after the
  // release, so that a four-state simulation resolves it.
  always_ff @(posedge core_clk) begin
    divided <= ~divided & ~realign;
  end

  // Flag the core cycle that ends with a rising edge of cfg_clk
  always_ff @(posedge core_clk) begin
    cfg_phase <= (divided | realign) & ~realign_next;
  end

  // Select scan_clk in test mode
  clock_mux2 u_test_mux (
    .clk_0   (divided),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (cfg_clk)
  );

endmodule
