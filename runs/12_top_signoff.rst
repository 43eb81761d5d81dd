Top sign-off
============

The whole sign-off ran on the routed top of ``runs/10_top_first_pass.rst``
(commit ``86bdc24``) with ``signoff run signoff/fallback_switch.toml``, after
the partition's run of ``runs/11_partition_signoff.rst``. The checks of
function, logic, power and timing finished within 75 minutes. The DRC deck
cuts the top's GDS, the partitions' layout merged in, into 701 windows, and
had finished 479 of them after 90 minutes, when the run was stopped to land
this pass. routing, lvs, drc, clocks, sdc, constrained, exceptions, levels
and record had not printed a result by then (see "Not finished" below). The
three timing audits behind sdc, constrained and exceptions had run for 110
minutes on one thread each.

::

   PASS  bench        32 of 32 items passed, 68 s
   FAIL  structure    5 of 6 items passed, 123 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
           s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 230 s
   FAIL  crossings    4 of 6 items passed, 429 s
           fail unlisted/func50: 849 crossings with no [[crossing]] entry: ...
   PASS  gatesim      24 of 24 items passed, 522 s
   PASS  rtl          6 of 6 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 1215 s
   PASS  power        19 of 19 items passed, 2175 s
   FAIL  electrical   10 of 19 items passed, 2278 s
           fail slew/func50/SS: 95 pins over; worst clk_macro_clock26934/A 0.7467 ns (at most 0.32)
   FAIL  slack        31 of 54 items passed, 2292 s
           fail setup/func50/SS: -0.79337 ns, u_axi_lite_slave.request$_DFFE_PP_/QN to
           u_register_router.bus_wdata[18]$_DFFE_PP_/D; 2993 of 24874 endpoints miss
           fail output_setup/func50/SS: -0.49888 ns, u_port3/tx_data[46] to port3_tx_data[46]
           fail hold/func50/SS: -0.27062 ns, port7_rx_data[63] to u_port7/rx_data[63]
   FAIL  ir           0 of 2 items passed, 4421 s
           fail drop/VDD: 2.932 % (at most 2), 20.5 mV at clk_macro_clock26934 (724.086, 299.97)
           fail drop/VSS: 3.3077 % (at most 2), 23.2 mV at clk_macro_clock26934 (724.086, 300.24)

lock, design, size, placement, grid, macros, parasitics and corners passed
as well.

Since the run
-------------

The structure and crossing failures were configuration: the slave ignores
address bits 1:0, now allowed as unread inputs, and the crossings had no
entries yet. With both added, ``signoff run signoff/fallback_switch.toml
--only structure,crossings`` passes (structure 7 of 7, crossings 11 of 11).
The other failures stand in ``signoff/pending``.

Slack by cause
--------------

The timing reports (``timing/MODE/CORNER/sta.tsv``) were sorted by endpoint.

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst, slow corner
     - Cause
   * - AXI request into the register router
     - -793 ps
     - the slave and the router stand far apart, with no repair
   * - Read trunk to ``u_port0``, ``u_port1``, ``u_port6``, ``u_port7``
     - -738 ps
     - one period over about 500 um, with no repair
   * - Register bus to the end partitions, register answers
     - -345 ps, -263 ps
     - as above
   * - ``time_gray`` to ``u_port7``
     - -255 ps
     - as above, against its one-period bound
   * - Write pairs from the end partitions
     - -242 ps
     - as above
   * - 568 client outputs, 608 client inputs (hold)
     - -499 ps, -271 ps
     - timed from the pin through the partition's func50 view (a tool row)
   * - AXI outputs
     - -73 ps
     - the slave's outputs to the north pins

Only the client inputs miss hold, in every mode and corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power at the workload
     - 388 mW
   * - Static drop from the bumps, VDD and VSS
     - 2.93% and 3.31% against 2.0%
   * - Slew misses, slow corner
     - 95 pins, worst 747 ps at an SRAM clock buffer's input

Not finished
------------

routing, lvs, drc, clocks, sdc, constrained, exceptions, levels and record
had not printed a result when the run was stopped. The first pass's router
report already shows the 24 M6 spacing violations at ``u_port0``
(``runs/10_top_first_pass.rst``), and ``runs/signoff.csv`` has no figures of
the top yet. The deck needs a run of its own of over two hours, which the
next pass starts first.
