// Port clock mux pulse testbench

`timescale 1ns/1ps

module port_clock_mux_tb;

  localparam realtime LEG_A_HALF = 0.640;
  localparam realtime LEG_B_HALF = 1.280;
  localparam realtime CORE_HALF = 0.4445;
  localparam realtime MIN_PULSE = 0.600;
  localparam realtime PERIOD_TOLERANCE = 0.002;
  localparam int ROUNDS = 300;
  localparam int RESET_CYCLES = 24;

  logic    clk_a = 1'b0;
  logic    clk_b = 1'b0;
  logic    core_clk = 1'b0;
  logic    scan_clk = 1'b0;
  logic    test_mode = 1'b0;
  logic    core_reset = 1'b1;
  logic    select = 1'b0;
  logic    port_clk;

  logic    checking = 1'b0;
  int      errors = 0;
  int      seed = 1;
  int      leg_b_start_ps = 383;
  int      round = 0;
  logic    round_reversed = 1'b0;
  realtime last_edge = 0.0;
  logic    last_edge_valid = 1'b0;
  realtime last_rise = 0.0;
  realtime previous_rise = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int      rises = 0;
  int      switches_to_b = 0;
  int      switches_to_a = 0;
  int      reversals = 0;

  port_clock_mux dut (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .select     (select),
    .port_clk   (port_clk)
  );

  // Run both legs and the core clock
  always #(LEG_A_HALF) clk_a = ~clk_a;

  // Offset leg B from leg A
  // The legs are harmonic, so their phase never drifts. A run covers one
  // offset, and the check repeats the run at offsets across the period of
  // leg A.
  initial begin
    void'($value$plusargs("leg_b_start_ps=%d", leg_b_start_ps));
    #(leg_b_start_ps * 1ps);
    forever #(LEG_B_HALF) clk_b = ~clk_b;
  end

  always #(CORE_HALF) core_clk = ~core_clk;

  // Report a miss, and list only the first few
  task automatic miss(input string text);
    errors++;
    if (errors <= 10) begin
      $display("MISS at %0.3f ns, round %0d%s: %s", $realtime, round,
               round_reversed ? " with the select taken back" : "", text);
    end
  endtask

  // Measure every pulse of the output after reset
  always @(port_clk) begin
    if (checking && (port_clk !== 1'b0) && (port_clk !== 1'b1)) begin
      miss($sformatf("output is %b", port_clk));
      last_edge_valid = 1'b0;
    end else begin
      if (checking && last_edge_valid) begin
        if (port_clk === 1'b0) begin
          if ($realtime - last_edge < shortest_high) begin
            shortest_high = $realtime - last_edge;
          end
          if ($realtime - last_edge < MIN_PULSE) begin
            miss($sformatf("high pulse of %0.0f ps", ($realtime - last_edge) * 1000.0));
          end
        end else begin
          if ($realtime - last_edge < shortest_low) begin
            shortest_low = $realtime - last_edge;
          end
          if ($realtime - last_edge < MIN_PULSE) begin
            miss($sformatf("low pulse of %0.0f ps", ($realtime - last_edge) * 1000.0));
          end
        end
      end
      if (port_clk === 1'b1) begin
        previous_rise = last_rise;
        last_rise = $realtime;
        rises++;
      end
      last_edge = $realtime;
      last_edge_valid = checking;
    end
  end

  // Catch an output that stays unknown without an edge
  always @(posedge core_clk) begin
    if (checking && (port_clk !== 1'b0) && (port_clk !== 1'b1)) begin
      miss($sformatf("output is %b", port_clk));
    end
  end

  // Check that the output runs at the selected leg's period
  task automatic check_leg();
    realtime expected;
    expected = select ? 2.0 * LEG_B_HALF : 2.0 * LEG_A_HALF;
    if ($realtime - last_rise > expected + PERIOD_TOLERANCE) begin
      miss($sformatf("no rising edge for %0.3f ns with leg %s selected", $realtime - last_rise, select ? "B" : "A"));
    end else if (last_rise - previous_rise > expected + PERIOD_TOLERANCE
                 || last_rise - previous_rise < expected - PERIOD_TOLERANCE) begin
      miss($sformatf("period %0.3f ns with leg %s selected", last_rise - previous_rise, select ? "B" : "A"));
    end
  endtask

  // Flip the select from the core clock, as the port registers do
  task automatic flip_select();
    @(posedge core_clk);
    select <= ~select;
    @(posedge core_clk);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    int short_wait;
    int long_wait;
    logic select_before;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("Seed %0d, leg B %0d ps after leg A", seed, leg_b_start_ps);

    // Reset with both legs running
    $display("Reset for %0d core cycles, leg A selected", RESET_CYCLES);
    wait_core_cycles(RESET_CYCLES);
    core_reset <= 1'b0;
    @(posedge core_clk);
    checking = 1'b1;
    wait_core_cycles(40);
    check_leg();

    // Switch at random times, some of them taken back before the hand-over ends
    $display("Switching the select %0d rounds at random times", ROUNDS);
    for (round = 1; round <= ROUNDS; round++) begin
      select_before = select;
      round_reversed = 1'b0;
      flip_select();
      if ($urandom_range(2, 0) == 0) begin
        round_reversed = 1'b1;
        short_wait = $urandom_range(12, 0);
        wait_core_cycles(short_wait);
        flip_select();
        reversals++;
        if ($urandom_range(1, 0) == 0) begin
          wait_core_cycles($urandom_range(12, 0));
          flip_select();
          reversals++;
        end
      end
      if (select != select_before) begin
        if (select) begin
          switches_to_b++;
        end else begin
          switches_to_a++;
        end
      end
      // Wait out the 64 core cycles between selects and the hand-over
      long_wait = $urandom_range(160, 100);
      wait_core_cycles(long_wait);
      check_leg();
      if (round % 40 == 0) begin
        $display("Round %0d of %0d: %0d switches to B, %0d to A, %0d reversals, %0d misses",
                 round, ROUNDS, switches_to_b, switches_to_a, reversals, errors);
      end
    end

    // Report
    $display("Output rising edges: %0d", rises);
    $display("Switches: %0d to leg B, %0d to leg A, %0d reversals before the hand-over ended",
             switches_to_b, switches_to_a, reversals);
    $display("Shortest high pulse %0.0f ps, shortest low pulse %0.0f ps, limit %0.0f ps",
             shortest_high * 1000.0, shortest_low * 1000.0, MIN_PULSE * 1000.0);
    if (switches_to_b + switches_to_a < 200) begin
      miss($sformatf("only %0d switches", switches_to_b + switches_to_a));
    end
    if (errors == 0) begin
      $display("MUX PULSE PASS");
    end else begin
      $display("MUX PULSE FAIL: %0d misses", errors);
    end
    $finish;
  end

endmodule
