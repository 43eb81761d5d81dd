Layout round of the egress share and the port mends
===================================================

The testbench's new ``faults`` run showed seven faults at the ports of the
design at ``abfe062``: a client that stopped for good with a fourth resident
cell, a fast client starved of egress slots beside slow ones, owed deletions
that waited for three blocks behind the idle block, a disabled client that
stopped inside a cell and kept its slots, a cell that took a destination
written after its client's ``rx_enable`` was cleared, a port with no clock at
power-on when its leg B enable powered up set, and delays within one slot
spacing of 65536 ticks that were never released. The mends, the egress
buffer's new plan and its review are in the commits from ``6153aed`` to
``3af9060``. This round rebuilt both levels from that RTL.

Cause and mend
--------------

Every active client holds an egress slot while its next cell is copied block
by block into its current-cell register, so eight slots could not serve 6 to
12 clients. The buffer now has 16 slots (one ``fakeregfile_128x64`` in place
of the ``fakeregfile_64x64``, 32 slots in two macros above 6 clients), and a
client may hold two slots plus a part of the pool by its transmit slots. The
review of that plan (*Design review*, DR17 to DR20) showed that round robin
let slow requests delay a fast client past its four slots, that a fallen
share could leave the port short, and that the share followed a faster
calendar only after a whole window. Fast clients with a cell in play are now
served first in the requester and in the refill, pool slots are counted, and
the share follows the window in progress. The core side marks each cell's
idle words, which the refill fills without a read, so a client on every slot
can delete idle blocks and catch up.

The first whole run of the partition failed ``crossings``: the age mark of
each egress slot sampled the slot entry in every port cycle, also while the
core side rewrote a free slot. The mark is now updated only while the slot's
cell is resident (``3af9060``), and the rebuilt partition passed
``crossings``, 29 of 29.

The partition grew from 47,890 to 54,024 cells. At 54% its core became
133.92 um and its die 138.24 um square (a first build at 131.76 um was before
the priority and idle fill), so the top grew to 1195.344 x 313.2 um with the
same channels of 9.936 um and the same rows.

Runs
----

Both levels were built from an empty stage state of the changed inputs with
``make fallback_switch-final NUM_CORES=4``. The top's floorplan of this build
was made by a call with 6 threads that was stopped after it and restarted
with 4, and later stages ran on 4. The partition's flow gave +4.9 ps of setup
and +9.0 ps of hold at its final stage.

``signoff run signoff/fallback_port.toml --record -j 5`` (2,389 s)::

   FAIL  electrical   16 of 19 items passed, 1339 s
           fail slew/func50/SS: 4 pins over; worst u_clock_mux.g_leg[0].u_request_sync.stage1[0]$_DFF_P_/D 0.3321 ns (at most 0.32)
   PASS  slack        63 of 63 items passed, 1340 s
   PASS  ir           2 of 2 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 1944 s
   PASS  gatesim      24 of 24 items passed, 2031 s
   FAIL  mutants      1 of 2 items passed, 2389 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL fallback_port (not signed off): 25 passed; failed: mutants, electrical

The other checks passed: lock, design, size, structure, equiv, crossings,
placement, lvs, grid, routing, rtl, bench (18 of 18), coverage (99.1% of
lines, 99.2% of branches), power (37.6 mW), parasitics, corners and macros.
Setup is +7.7 ps and hold +8.5 ps over every mode and corner, and the drop
0.94% against 1%. The slew miss is on the leg enable net of the port clock
mux, which case analysis holds in every mode, and is listed in
``signoff/pending`` for an ECO. The mutant miss is listed as it stands
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass
     - This round
   * - Partition cells (synthesized)
     - 47,890
     - 54,021
   * - Partition die
     - 129.6 um
     - 138.24 um
   * - Partition setup / hold at sign-off
     - +9.1 / +4.0 ps
     - +7.7 / +8.5 ps
   * - Partition mutants, all / control
     - 86.7% / 85.0%
     - 80.0% / 80.0%
   * - Flat timing, func setup / hold
     - +4.5 / +5.0 ps
     - +2.9 / +4.8 ps
   * - Flat timing, shift hold slow / fast
     - -24.2 / -44.0 ps
     - -43.3 / -44.1 ps
   * - Core clock insertion, max (mean)
     - 669.8 (645.2) ps
     - 687.7 (663.8) ps
   * - Core clock skew, slow / typical / fast
     - 65.2 / 86.5 / 102.2 ps
     - 56.2 / 82.4 / 99.7 ps
   * - Top die
     - 1126.224 x 304.56 um
     - 1195.344 x 313.2 um

Own checks
----------

``make own-checks NUM_CORES=4`` on this layout: mux-pulse, reset-check, the
scan shift of 4 and 36 chains, and the cell checks (SLVT 1.3% and 23.0%,
floorplan utilization 52.4%, channels 9.936 um) pass. Flat timing passes
func50 and func25 and misses hold in shift by up to 44.1 ps, from core-clock
registers of the partitions to port-clock registers and synchronizers, and
at ``scan_out[32]`` and ``scan_out[33]``. The clock check misses the core
insertion target (687.7 ps against 624.8 ps) and meets skew at every corner.
Every ``-fails`` target caught its fault. ``make bench-wrap`` passes. The
same wrap run failed on the playout, egress FIFO and requester of
``abfe062``, run by hand with the same files.

Top
---

``signoff run signoff/fallback_switch.toml --record -j 10``, started beside
the partition's run, was killed by the kernel for lack of memory after
size, structure and equiv had passed. With about 100 minutes left, the top's
checks were then run in groups, each with its own ``--out``, beside one
another under a watchdog that stopped the physical group when memory ran
short:

* ``--only bench,coverage,mutants,gatesim,crossings,rtl -j 3``: all pass,
  bench 32 of 32, coverage 99.3% of lines and 99.1% of branches, mutants
  86.7% (90.0% in control), with the testbench at ``1127906``.
* ``--only slack,electrical,clocks,sdc,constrained,exceptions,ir,grid,parasitics,corners,macros,power,placement,levels -j 6``:
  placement, grid, macros, power, parasitics, electrical and corners pass.
  The drop failed at 3.06% of VDD at ``u_port7``, because the bump feed
  points were still those of the fifth pass's narrower die. Slack
  is open, and every miss is under the four tool rows of
  ``signoff/pending``: 608 of 27,992 inputs and 568 of 646 outputs, the
  client pins, as on the fifth pass. The timing audits of ``clocks``,
  ``sdc``, ``constrained`` and ``exceptions`` and the ``levels`` check had
  not reported when this record was written.
* ``--only lvs,routing,drc -j 6``: LVS passed, 7 of 7. The watchdog stopped
  the group before DRC and routing reported.
* ``--only ir -j 4`` after the feed points were written again from this
  round's floorplan: PASS, 2 of 2, with a drop of 1.95% at the worse rail against 2%.

DRC and routing of the top have not been judged on this layout, and the
top's levels check needs a whole run.

