Partition sign-off and the SLVT clock network
=============================================

The layout round of the egress share (``runs/20_egress_share_and_port_mends.rst``)
left the partition failing two checks and the top without a whole run. This
round mends the partition's two misses, adopts the SLVT clock network of the
clock trial at the top, and makes a whole sign-off run of each level. Both
levels were rebuilt from an empty build folder on a new machine with
``NUM_CORES=4``. The RTL is that of ``3af9060``.

Cause and mend
--------------

The slew miss was on the enable of the port clock mux's leg B, which drives
the leg A request synchronizer, the leg mux select and leg B's gate through
one ``INVx1``. Case analysis holds the enable in every mode, so the layout's
repair never buffered it. The partition's first ECO round now puts a
``BUFx4f`` next to that inverter (``flow/fallback_port/eco_edits.tcl``), and
the electrical check passes all 19 items.

Two of the five surviving mutants had no run that could show them. The
``deletion`` run plays a slow client 0 of port 0 behind a source 1% fast,
with its stream built so that every owed deletion falls with the pointer at
block 1, and checks that it deletes idles and starts no cell more than one
slot late. The ``priority`` run puts two priority-level clients beside four
slow ones whose leads just cover the round trip, and allows no underrun.
Each failed on a copy of the RTL with its mutant and passed on the RTL. The
mutant check now catches 27 of 30 (90%). The survivors are the egress
macro's read enable stuck at 1, bit 0 of the requester's second tracked
slot, which only an answer latency that the top never gives shows, and the
reset value of leg B's toggle synchronizer, which only a core reset under
13 cycles shows.

The first rebuild of the top kept the LVT clock network. Its flat timing
found the east repeater's read answer bit 525 1.8 ps short of hold into
``u_port4`` at the fast corner, and its clock check found the core clock's
skew at 116.9 ps (typical) and 128.9 ps (fast) against 100 ps. A BUFx2 above
the partition's pin mends the hold in the top's first ECO round
(``flow/fallback_switch/eco_edits.tcl``, 433 ps of setup to spare). The SLVT
network of ``runs/19_whole_runs_and_clock_trials.rst`` was built beside it
from the same partition and ECO edits, and is now the default
(``CLOCK_TRIAL=0`` builds the LVT network).

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT network
     - SLVT network (landing)
   * - core_clk insertion, slow (max / mean)
     - 709.7 / 665.9 ps
     - 651.4 / 625.8 ps
   * - core_clk skew, slow / typical / fast
     - 99.4 / 116.9 / 128.9 ps
     - 66.5 / 77.5 / 86.2 ps
   * - cfg_clk insertion, slow (max)
     - 428.7 ps
     - 430.4 ps
   * - Flat setup, func50 slow
     - +7.1 ps
     - +7.7 ps
   * - Flat hold, func50 fast
     - +1.2 ps
     - +5.9 ps
   * - Flat hold, shift slow / fast
     - -36.2 / -56.9 ps
     - -16.5 / -61.5 ps

The SLVT network still brings the partitions' registers 35 to 55 ps over the
top's, at up to 651.4 ps at the slow corner against 624.8 ps, because the
routed core trunk of the wider top lags the tree step's estimate by more
than the 87 ps that the trial measured on the narrower one (finding V19).
The shift misses are the crossings inside the partitions between registers
on the core and scan trunks (finding V20): ``port_reset_copy`` into the
port reset synchronizer and the egress FIFO's release toggle into its
synchronizer.

Partition
---------

``signoff run signoff/fallback_port.toml --record -j 8`` (2,080 s)::

   PASS  electrical   19 of 19 items passed, 948 s
   PASS  slack        63 of 63 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  ir           2 of 2 items passed, 1729 s
   PASS  mutants      2 of 2 items passed, 1825 s
   SIGNOFF PASS fallback_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=54021 ... power_mw=37.584 ... setup_slack_ns=0.007687 hold_slack_ns=0.008089 ...

Every check passed: bench (18 of 18), coverage (99.1% of lines and 99.2% of
branches), mutants (90.0%, 80.0% in control), the drop (0.94%), and the
rest. The partition's flow gave +4.0 ps of setup and +8.8 ps of hold at its
final stage.

Top
---

``signoff run signoff/fallback_switch.toml --record -j 8`` on the SLVT
build, alone on the machine (7,753 s)::

   OPEN  slack        31 of 54 items passed, 1299 s
   PASS  drc          3 of 3 items passed, 6027 s
   PASS  ir           2 of 2 items passed, 6086 s
   PASS  lvs          7 of 7 items passed, 6454 s
   PASS  routing      6 of 6 items passed, 7753 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN fallback_switch (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Bench (32 of 32), coverage (99.3% of lines, 99.1% of branches), mutants
(86.7%, 90.0% in control), equiv, crossings, clocks, sdc, electrical and the
rest passed. The drop is 1.76% (VDD) and 1.95% (VSS) against 2%. Slack
misses only at the partitions' 608 client inputs, 568 client outputs and
their scan pins, which the four tool rows of ``signoff/pending`` cover and
which were tried again in this run. Every other endpoint meets, by +13.8 ps
of setup (func50 and func25, slow, ``u_port7/cell_rd_data[172]``) and +3.4
ps of hold (shift, fast) at least. ``levels`` passed on the partition's
whole run above.

``make ci`` in a clean clone at ``bc98ea8`` with an empty HOME passed in
1,039 s.

Not run
-------

- A measurement of the routed core trunk's lag on this layout, which the
  clock insertion target needs (finding V19).
- A rebuild of the top from the committed SLVT default in this build
  folder: the landing top was built in a folder of its own with
  ``CLOCK_TRIAL=1`` on the command line, which the default now sets, and
  copied in before the sign-off run.

Own checks
----------

``make -k flat-timing clock-check`` on each top build gave the figures
above. On the landing build, ``make`` of the scan shift and cell checks and
their ``-fails`` twins passed and caught their faults: 36 chains at the top
and 4 in the partition shift, the top has 80,695 standard cells with an SLVT
share of 25.6% and channels of 9.936 um, and the partition 64,259 with
0.5%, 52.4% utilization at the floorplan and 57.3% final. ``mux-pulse`` and
``reset-check`` passed on the same RTL, and every ``-fails`` target caught
its fault.
