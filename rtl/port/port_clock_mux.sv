// Port clock multiplexer

module port_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_clk,
  input  logic core_reset,
  input  logic select,
  output logic port_clk
);

  localparam int LEGS = 2;
  localparam int RESET_DELAY = 11;

  logic [LEGS-1:0] leg_clk;
  logic [LEGS-1:0] leg_reset;
  logic [LEGS-1:0] leg_enable;
  logic [LEGS-1:0] leg_gated;
  logic            reset_b;
  logic            toggle_clear;
  logic            function_clk;
  logic            select_held;
  logic [6:0]      settle_count;
  logic [RESET_DELAY-1:0] reset_delay;
  logic [LEGS-1:0] stop_in_reset;

  assign leg_clk = {clk_b, clk_a};

  // Reset the request chain of leg B only. Leg A stays unreset so that a core
  // reset moves the clock back to A through the handshake and never lets both
  // legs run at once.
  reset_sync u_reset_b (
    .clk           (clk_b),
    .reset_n_async (~core_reset),
    .reset         (reset_b)
  );

  assign leg_reset = {reset_b, 1'b0};

  // Copy the core reset for the asynchronous clear of the dividers, so that
  // the reset net itself stays synchronous
  always_ff @(posedge core_clk) begin
    toggle_clear <= core_reset;
  end

  // Delay the core reset further
  always_ff @(posedge core_clk) begin
    reset_delay <= {reset_delay[RESET_DELAY-2:0], toggle_clear};
  end

  // Flag leg B as stopped 13 core cycles (11.6 ns) into a core reset, which
  // clears its enable even when its clock stands still. A running leg B has
  // cleared the enable through its own request chain within 3.5 of its
  // periods (9 ns) by then, so the clear never cuts a pulse. Every stage of
  // the delay must show the reset, so that flops that power up high rarely
  // clear the enable early.
  assign stop_in_reset = {&reset_delay, 1'b0};

  // Pass a new select to the legs at most once in 64 core cycles. A select
  // taken back before the legs have handed over would let both enables rise,
  // and 64 cycles cover a hand-over between running legs as well as the stop
  // detection of a leg without a clock.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      select_held <= 1'b0;
      settle_count <= '0;
    end else if (!settle_count[6]) begin
      settle_count <= settle_count + 7'd1;
    end else if (select != select_held) begin
      select_held <= select;
      settle_count <= '0;
    end
  end

  for (genvar leg = 0; leg < LEGS; leg++) begin : g_leg

    logic [1:0] seen;
    logic       wanted;
    logic       enable;
    logic       toggle;
    logic       stopped;
    logic       toggle_seen;
    logic       toggle_last;
    logic       edge_seen;
    logic [5:0] idle_count;
    logic [2:0] edge_count;

    // Bring select and the other enable into this leg
    sync_2ff #(
      .WIDTH       (2),
      .RESET_VALUE (2'b01)
    ) u_request_sync (
      .clk      (leg_clk[leg]),
      .reset    (leg_reset[leg]),
      .data_in  ({select_held, leg_enable[LEGS-1-leg]}),
      .data_out (seen)
    );

    assign wanted = (seen[1] == 1'(leg)) & ~seen[0];

    // Switch the enable on the falling edge. The clear is asynchronous because
    // it is used only while this leg's clock has stopped.
    always_ff @(negedge leg_clk[leg] or posedge stopped) begin
      if (stopped) begin
        enable <= 1'b0;
      end else begin
        enable <= wanted;
      end
    end

    assign leg_enable[leg] = enable;

    // Gate the leg
    clock_and2 u_gate (
      .clk_in  (leg_clk[leg]),
      .enable  (enable),
      .clk_out (leg_gated[leg])
    );

    // Divide the free leg clock by two. The clear is asynchronous so that a
    // leg whose clock never runs still reads as stopped after reset.
    always_ff @(posedge leg_clk[leg] or posedge toggle_clear) begin
      if (toggle_clear) begin
        toggle <= 1'b0;
      end else begin
        toggle <= ~toggle;
      end
    end

    // Sample the divided clock in the core domain
    sync_2ff u_toggle_sync (
      .clk      (core_clk),
      .reset    (core_reset),
      .data_in  (toggle),
      .data_out (toggle_seen)
    );

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        toggle_last <= 1'b0;
      end else begin
        toggle_last <= toggle_seen;
      end
    end

    assign edge_seen = toggle_seen ^ toggle_last;

    // Count core cycles since the last leg edge
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        idle_count <= '0;
      end else if (edge_seen) begin
        idle_count <= '0;
      end else if (!idle_count[5]) begin
        idle_count <= idle_count + 6'd1;
      end
    end

    // Count leg edges after a stop
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        edge_count <= '0;
      end else if (idle_count[5]) begin
        edge_count <= '0;
      end else if (edge_seen && !edge_count[2]) begin
        edge_count <= edge_count + 3'd1;
      end
    end

    // Flag the leg as stopped after 32 idle cycles. It is released only after
    // four edges, by which time the request chain holds a fresh value.
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        stopped <= stop_in_reset[leg];
      end else if (idle_count[5]) begin
        stopped <= 1'b1;
      end else if (edge_count[2]) begin
        stopped <= 1'b0;
      end
    end

  end

  // Merge the gated legs. The select changes only while both inputs are low.
  clock_mux2 u_leg_mux (
    .clk_0   (leg_gated[0]),
    .clk_1   (leg_gated[1]),
    .select  (leg_enable[1]),
    .clk_out (function_clk)
  );

  // Select the scan clock in test mode
  clock_mux2 u_test_mux (
    .clk_0   (function_clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (port_clk)
  );

endmodule
