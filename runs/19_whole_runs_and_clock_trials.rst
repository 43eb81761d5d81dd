Whole runs of the fifth pass, and trials of the clock network
=============================================================

The machine was replaced before this session, so the fifth pass's layout was
built again from an empty build folder at ``5106106``, with 4 threads. The
partition took 4 minutes from RTL to its views and the top 20 minutes from
synthesis to GDS. Every figure of the ECO rounds came out as in ``runs/18``
(after the last layout round -10.2 ps of layout-mode setup and +5.0 ps of
hold), and the partition's final DEF and views are byte for byte those of
every later build of this session. That layout is the one that lands.

Whole run of the top
--------------------

``signoff run signoff/fallback_switch.toml --record -j 8`` ran on that
layout in 9,090 s and reported every check::

   PASS  drc          3 of 3 items passed, 6038 s
   PASS  macros       23 of 23 items passed, 6696 s
   PASS  ir           2 of 2 items passed, 7122 s
   PASS  clocks       21 of 21 items passed, 7707 s
   PASS  exceptions   3 of 3 items passed, 7707 s
   PASS  constrained  26 of 26 items passed, 7707 s
   PASS  sdc          46 of 46 items passed, 7708 s
   PASS  lvs          7 of 7 items passed, 8068 s
   PASS  routing      6 of 6 items passed, 9090 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fallback_port: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL fallback_switch (not signed off): 27 passed; failed: levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The other 18 checks passed as well (bench, coverage, equiv, rtl, gatesim,
crossings, mutants, electrical, parasitics, corners, grid, power, placement
and the rest). Slack is open under its four pending rows, which the client
and scan pins fill: every other endpoint meets setup and hold in every mode
and corner, by +4.7 ps of setup at the slow corner in func50 and +1.0 ps of
hold at the fast corner in shift. The routing check judged the 216 raw
markers of ``runs/18`` and passed with no violation, no open and no short.
The drop is 1.63% (VDD) and 1.87% (VSS) against 2%.

The client and scan pins were tried again on sign-off 1.6d, as its notes ask
of every tool row. They fail as before, so the rows stand.

``levels`` failed because no whole run of the partition had been made on
this machine. The partition's whole run and the top's ``levels`` check
followed (below).

Whole run of the partition
--------------------------

``signoff run signoff/fallback_port.toml --record -j 6``, with the testbench
below, on the same build::

   SIGNOFF PASS fallback_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.009062 hold_slack_ns=0.004032 ...

It took 2,334 s, beside the other runs. The top's ``levels`` check then
passed on its own (``signoff run signoff/fallback_switch.toml --only
levels``, 1 of 1 items), so with the two runs together every check of the
top passes but slack, which is open under its pending rows.

Testbench
---------

The mutants check of the top's whole run left five survivors. Checks were
added to three existing runs, without a change to the RTL (``9813a33`` and
``b014e79``):

.. list-table::
   :header-rows: 1

   * - Survivor
     - New check
     - Failure on the mutated RTL
   * - bit 7 of ``port_reg_addr`` in the west register repeater
     - ``axi`` reads and writes the window of a missing client, whose
       addresses differ from an existing client's in bit 7 only
     - read of CLIENT_DELAY of missing client 8 of port 0 answers OKAY
   * - ``fill_mask[1]`` of client 4 of port 3 in the playout
     - ``playout`` starts the fast port's frames at blocks 5 to 1 of a cell
       and checks that every client inserted idles
     - queue 22: idle block inserted inside a frame
   * - ``copy_start`` of the segmenter of port 4
     - ``rate_change`` loops two clients in slots 0 and 7 of a
       fourteen-slot calendar on ports 0 and 4, and audits both ports
     - CRC_ERRORS[4][1] reads 4, expected 0

Each failure came from the mutation applied by hand to one instance in a
copy of the RTL outside the repository, and the same runs pass on the RTL.
The other two survivors act only when a port runs out of assembly units. A
run that stopped ``core_clk`` for 300 ns caught both, and was taken out
again, because the specification does not let the core clock stop (finding
V24). While seeds were tried, ``limits`` failed with 9 of 20 other
testbench seeds, as it did before these changes (finding V23).

The top's whole run above used the testbench of ``5106106``. With the new
testbench, ``signoff run --only bench,coverage,mutants,gatesim`` passed at
both levels, and the partition's whole run used it too. The top's mutants
check now catches 28 of 30 (93.3%) and all 20 in control, against 27 and 18
before, and its survivors are the two above.

Own checks
----------

``make -k own-checks`` on the landing layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mux-pulse, reset-check
     - pass (8 runs; 5 and 16 control outputs known after reset)
   * - scan shift
     - pass: 4 chains in the partition, 36 at the top
   * - cell checks
     - pass: SLVT 1.6% and 23.8%, utilization 53.9%, channels 9.936 um
   * - flat-timing
     - fail: shift hold -24.2 ps (slow) and -44.0 ps (fast)
   * - clock-check
     - fail: core insertion up to 669.8 ps, skew 102.2 ps at the fast corner

Every ``-fails`` target caught its fault. The flat sessions now give each
clock's arrival at the partitions' two clock pins::

   core_clk at the partitions' core_clk pins: 8 pins, 453.3 (u_port6/core_clk) to 461.9 ps (u_port2/core_clk), mean 456.7 ps
   scan_clk at the partitions' scan_clk pins: 8 pins, 472.3 (u_port6/scan_clk) to 499.9 ps (u_port3/scan_clk), mean 481.3 ps

Causes of the clock misses
--------------------------

Traced stage by stage on the open extractor's parasitics, the core trunk
reaches the partitions' pins at 455 ps at the slow corner: 90 ps in the
pin buffer, the core clock mux and its buffer, 28 ps in the tap buffer ahead
of the branch, and the rest in six LVT trunk buffers of 25 to 46 ps and
their wires. The wires take 27 to 36 ps an edge at both corners. The routed
trunk weaves between M6 and M7 through the bus band, with 75 to 95 vias on
an edge against 10 on the scan trunk in the south margin, whose edges take
half as long. With the partition's 199 ps behind its pin, the partitions'
registers come 40 ps over the target, and the top's registers, delayed to
follow them, take 1.80 times as long at the slow corner as at the fast one,
against 1.56 for the partitions' branch. That difference puts the
partitions' registers 80 ps after the top's at the fast corner (finding
V19).

In shift the configuration registers come 71 ps (slow) and 31 ps (fast)
after the core registers, and the partitions' scan_clk pins 23 ps after
their core_clk pins at the slow corner and level with them at the fast one
(findings V20 and V21).

Trials of the clock network
---------------------------

Four builds of the top tried to meet the clock targets, with the changes
below. The fourth build's flow is committed as the clock trial
(``24ba6b7``), which ``make fallback_switch-final CLOCK_TRIAL=1
BUILD=FOLDER`` builds beside the landing layout. Rebuilt so from an empty
folder, the trial gave the fourth build's DEF and netlist again, and the
flow without the switch gave the landing layout's. Each build was timed
with the same flat and clock checks.

- Every cell of the top's clock network SLVT: the pin, mux and branch
  buffers, the core clock mux's cells, the trunk buffers, the delay cells,
  and the tree builder's buffers (381 cells). Timed on the landing layout's
  parasitics with those cells, the partitions' pins came at 376 ps (slow)
  and 275 ps (fast), and both branches scale alike (1.52 and 1.45).
- The routing lags that the tree step allows for, measured on the open
  extractor's parasitics: partitions' registers 87 ps over the estimate at
  the slow corner, core pins 65 ps and scan pins 10 ps at the fast corner,
  top registers -9.5 ps; the top's registers aim at 590 ps.
- The leaf walk passes the tree builder's clock inverters (finding V22).
- Each delay chain is legalized before it is timed again, and buffers come
  out again where a chain overshoots by more than half a step.
- The scan_clk pins lead the core_clk pins by 5 ps at the fast corner
  (50 ps in the first build), and the configuration registers' scan chain
  aims 63 ps short (fourth build).

.. list-table::
   :header-rows: 1

   * - Figure
     - Landing layout
     - First build
     - Second build
     - Third build
     - Fourth build
   * - core_clk insertion, slow (max)
     - 669.8 ps
     - 629.6 ps
     - 606.8 ps
     - 614.8 ps
     - 610.8 ps
   * - core_clk skew, slow / fast
     - 65.2 / 102.2 ps
     - 48.2 / 34.8 ps
     - 37.4 / 37.2 ps
     - 67.8 / 42.8 ps
     - 39.3 / 39.2 ps
   * - cfg_clk insertion (max)
     - 423.4 ps
     - 453.2 ps
     - 452.4 ps
     - 424.1 ps
     - 422.8 ps
   * - Flat setup, func50 slow
     - +4.5 ps
     - -119.7 ps
     - -97.0 ps
     - -16.3 ps
     - +4.5 ps
   * - Flat hold, shift slow / fast
     - -24.2 / -44.0 ps
     - -74.5 / -75.3 ps
     - +7.2 / -26.9 ps
     - -16.7 / -43.5 ps
     - +8.5 / -25.8 ps

The SLVT network and the measured lags met the core clock's targets from
the second build on. The first build's 50 ps lead turned the partitions'
shift misses round, onto the paths from port-clock to core-clock registers
(-75 ps), which showed that no lead meets both kinds (finding V20). The
second build's configuration tree overshot, because its chain's cells sit
under a hierarchical name that the trimming missed.

What kept every build from landing is the configuration clock in shift.
The configuration registers came 94 ps (fast) and 185 ps (slow) after the
core registers in the second build, and 63 and 134 ps in the third. Hold
repair in shift then filled the AXI and register-router paths into them
with up to 17 delay cells, and those paths missed setup in func50: -97.0 ps
in flat timing and -10.2 ps at sign-off on 21 endpoints in the second build.
In the third build the flat misses were ``reset_late`` into
``s_axi_rdata`` (-16.3 ps) and the ``cfg_phase`` output (-12.6 ps), whose
four delay cells were set for the fifth pass's later fast-corner mean.

The fourth build took 63 ps off the configuration registers' scan chain and
one delay cell off ``cfg_phase``, and met every target that the checks
measure besides the partitions' shift crossings::

   ok    core_clk slow insertion at most 610.8 ps, mean 589.1 ps (-1.0% of 595 ps; every register at most 624.8 ps)
   ok    core_clk slow skew 39.3 ps over 31827 registers (at most 100 ps)
   ok    core_clk fast skew 39.2 ps over 31827 registers (at most 100 ps)
   ok    cfg_clk slow insertion at most 422.8 ps, mean 416.3 ps (-0.9% of 420 ps; every register at most 441.0 ps)
   ok    fallback_switch func50 slow: setup WNS 4.5 ps, TNS 0.0 ps, hold WNS 20.2 ps, TNS 0.0 ps
   ok    fallback_switch func50 fast: setup WNS 223.4 ps, TNS 0.0 ps, hold WNS 6.7 ps, TNS 0.0 ps
   ok    fallback_switch shift slow: setup WNS 111.8 ps, TNS 0.0 ps, hold WNS 8.5 ps, TNS 0.0 ps
   FAIL  fallback_switch shift fast: setup WNS 357.4 ps, TNS 0.0 ps, hold WNS -25.8 ps, TNS -7688.0 ps

``signoff run --only slack`` on it failed only where the landing layout's
pending rows do, with +4.1 ps of setup in func50 at the slow corner and
+7.7 ps of hold in shift at the fast corner, except that output hold in
shift also takes in the partitions' 16 scan outputs at the fast corner
(584 endpoints, -88.3 ps at a client output), which the func50 view times
against the A leg as it does their setup. Its cell check passed with 74,806
cells and an SLVT share of 24.9%.

The trial's rebuild from the committed flow (``24ba6b7``, the same DEF as
the fourth build) then had
``signoff run --only drc,lvs,routing,grid,ir,electrical,parasitics,corners
-j 12``::

   PASS  grid         7 of 7 items passed, 1368 s
   PASS  electrical   19 of 19 items passed, 1415 s
   PASS  parasitics   3 of 3 items passed, 1420 s
   PASS  corners      14 of 14 items passed, 1421 s
   PASS  ir           2 of 2 items passed, 2376 s
   PASS  lvs          7 of 7 items passed, 2768 s

The drop is 1.63% (VDD) and 1.87% (VSS), as on the landing layout. DRC and
routing had not reported 57 minutes in, when this record was written, and
the rest of a whole run has not been made, so the trial did not replace the
landing layout. A whole run takes about two and a half hours on this
machine, and is the next step for it.

Not run
-------

- A whole run on the clock trial's layout, whose DRC and routing checks
  had not ended.
- ``make signoff`` as one command: its steps ran one by one on the empty
  build folder (the builds, the two whole runs and ``make -k own-checks``).
