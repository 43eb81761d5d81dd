Scan clock port buffer
======================

Sign-off's electrical check failed on the routed partition because the
``scan_clk`` port drove two inputs of the port clock's test mux directly.
A buffer now stands at the pin, placed before the clock tree, and the
constraints find the test mux by its instance name (the one cell of
``u_clock_mux.u_test_mux`` with more than one input), so that the clock stop
stays on the mux and not on the new buffer.

::

   PASS  electrical   19 of 19 items passed, 699 s
   PASS  slack        63 of 63 items passed, 702 s
   figures: period_ns=0.8889 setup_slack_ns=0.012328 hold_slack_ns=0.008221
   PASS  sdc 32 of 32, constrained 26 of 26, exceptions 3 of 3

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ps)
     - Before
     - After
   * - Setup WNS, func50 and func25, slow
     - +4.6
     - +12.3
   * - Output setup, func50 and func25, slow
     - +22.2
     - +13.3
   * - Hold WNS, func50 and func25, fast
     - +8.8
     - +8.2
   * - Setup WNS, shift, slow
     - +413.4
     - +353.2
   * - Electrical, port buffers
     - fail (``scan_clk``)
     - pass

The buffer delays the port tree in ``shift`` by about 9 ps behind the core
tree, and the hold round of ``shift`` inserted 2,321 buffers instead of 899
(5,708 in all). Most sit on the ``cell_wr_data`` outputs. The flow's own
final report, which loads both corners in one session, reads -6.0 ps on
``cell_wr_data[98]`` where sign-off reads +13.3 ps. Raising the core tree to
its 200 ps target would give the shift balance that margin back. The clocks
check was not rerun after this change.
