Partition back end
==================

The placed partition of commit ``c0b0df1`` (6 clients, 54,406 cells) was
taken through the clock tree, routing, the ECO rounds and the final stage
with ``make fallback_port-final fallback_port-abstract`` on 8 threads, in
8 minutes. Sign-off of slack, clocks and electrical
(``--only slack,clocks,electrical``) passes the first two.

::

   FAIL  electrical   18 of 19 items passed, 724 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   PASS  slack        63 of 63 items passed, 726 s
   PASS  clocks       21 of 21 items passed, 2642 s
   figures: period_ns=0.8889 setup_slack_ns=0.004559 hold_slack_ns=0.008754

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final (extracted)
     - Sign-off
   * - Setup WNS / TNS, func50 and func25, slow
     - +4.9 ps / 0
     - +4.6 ps
   * - Setup WNS, shift, slow
     - +407.8 ps
     - +413.4 ps
   * - Hold WNS, fast, every mode
     - +9.0 ps
     - +8.8 ps
   * - Global-route overflow, router violations
     - 0, 0
     - not run
   * - Cells without fill, area
     - 56,023, 9,206 um2 (58.7% of 15,695 um2)
     - not run
   * - core_clk insertion, slow / typical / fast
     - 186.9 / 136.0 / 108.1 ps, spread 8.6 ps
     - mean 185.6 ps, port registers within 4.7 ps
   * - port_clk_a insertion (func50)
     - 416.8 / 296.8 / 229.7 ps, spread 11.3 ps
     - mean 414.7 ps, port registers within 4.2 ps
   * - port_clk_b insertion (func25)
     - 414.5 / 295.0 / 228.3 ps
     - mean 412.5 ps
   * - Difference of leg A and leg B
     - 2.3 / 1.8 / 1.4 ps
     - 2.1 ps
   * - Clock-pin slew
     - 34.7 ps, worst corner
     - 24.5 ps at typical
   * - scan_clk in shift, port registers from the mean
     - -
     - 10.2 ps

The trees were built to 195 and 429 ps at placement estimates, and the
extracted figures are lower. Core insertion is 187 ps against 200 ps, because
the delay chain is sized on placement estimates. ``report_clock_skew`` gives
46.8 ps for core_clk and 66.1 ps for port_clk_a, with 26.7 and 38.4 ps of
setup uncertainty included. Sign-off's ``clock_skew_ns`` of 388 ps spans from
the legs' own registers (37 ps) to the port tree, which exchange no data.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Register-file clock pin on a leaf net, then on its own BUFx12f
     - 158 ps slew, 525 ps late arrival against 441 ps
     - within 2 to 8 ps of the register mean
   * - Port delay chain behind the test mux, then ahead of it
     - shift hold -94.2 ps, TNS -47.0 ns (slow)
     - +10.5 ps
   * - Full ECO round in shift, then hold alone in shift first
     - func setup -43.4 ps, TNS -4,512 ps
     - +4.9 ps

Hold takes 3,344 buffers: 1,136 after the tree, 745 at global route, 753 in
the shift ECO round and 710 in the layout round. In shift every I/O budget
counts from the mean of all ``scan_clk`` registers, most of them on the port
tree, so the core-side ports carry the difference of the two trees. The flow
balances the trees and runs a hold-only shift round first.

The ``scan_clk`` port drives the test mux directly. A buffer there needs the
constraints to find the test mux by name rather than as the cell on the
``scan_clk`` net, since otherwise the clock stop lands on the buffer. That
change is open. The DRC and LVS decks, IR, power and sign-off routing were
not run. The flow's own static IR figure is 0.87% on VDD.
