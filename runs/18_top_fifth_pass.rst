Top, fifth pass
===============

This pass traced the fourth pass's hold misses at the top (finding V15) and
the flat ``time_gray`` miss (V16) to their causes, and made the first
``make signoff`` from a clean checkout. The build folders of the fourth pass
were lost with the machine, so every figure below comes from a build of this
pass. Every layout run used 4 threads.

``make signoff`` from a clean checkout
--------------------------------------

A clean clone of ``cd40bf6`` (the fourth pass's flow) ran
``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS="--record -j 4"`` with an empty
build folder. The first attempt, at ``baab96e``, stopped at once: the
parallel make handed its job slots to the stock flow, which started the
floorplan before synthesis had written its database. Commit ``cd40bf6``
runs the stock flow's stages one at a time.

The partition took 10 minutes from RTL to its views, and its whole run
ended in 4,347 s::

   SIGNOFF PASS fallback_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.009062 hold_slack_ns=0.004032 ...

The top took 25 minutes from synthesis to GDS, in parallel with the
partition's run, and came out as the fourth pass's landing layout: 1,583
hold buffers at the tree step, layout-mode slack after routing -35.1 ps
setup and -14.6 ps hold, and after the ECO +2.2 ps and +8.6 ps, as in
``runs/17``. The shift round left -22.0 ps where the fourth pass's record
gives -21.8 ps. ``signoff run --only slack,electrical`` on that layout
gave the fourth pass's figures again: electrical passes, and hold misses by
-17.8 ps on 113 endpoints at the fast corner besides the client pins.

The top's whole run started after the partition's, 80 minutes into the
command. Its results are at the end.

Causes
------

- **V15, hold into the partitions.** Over the partition's 58,006 nets the
  layout tool's extraction gives 2% less resistance and 11% more
  capacitance than the open extractor, which sign-off runs with the
  platform's rules and its own cut resistance. On the fourth pass's layout
  the flow met the west repeaters' hold into ``u_port3`` by 8.6 ps at the
  fast corner. The flow's timer on sign-off's own parasitics gave -17.9 ps
  there, against sign-off's -17.8 ps: the required time rose from 363.4 to
  389.1 ps, and the data arrival stayed at 371 ps. Setting the cut resistance in the layout tool's session
  (``9a388ac``) left its SPEF of the partition byte for byte the same.
- **V16, time_gray.** The partition's view times ``time_gray`` and
  ``switch_ready`` against ``port_clk_a`` alone, with setup values of -230
  ps at the slow corner (-137 ps fast), which credit the port clock tree.
  The top's 639 ps bound to the pin therefore admitted up to about 869 ps.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``cd40bf6`` (tools)
     - The stock flow's stages run one at a time under a parallel make.
   * - ``b9698a7``
     - ``switch_ready`` and ``time_gray`` keep a share of 400 ps, so the
       top's bound to the partition pin is 488.9 ps.
   * - ``9a388ac``, ``cf8366f``
     - Each ECO round of the top writes its input as DEF, extracts it with
       the open extractor, the platform's rules and the platform's cut
       resistance (``flow/common/extract_routed.tcl``), and repairs
       against that SPEF. For the final layout of the fourth pass this
       SPEF equals sign-off's apart from its date line.
   * - ``ad3dc04``
     - Every ECO round aims just under 0 for hold, and a fourth round
       repairs or measures what the third left.
   * - ``f22b26c``
     - A fifth round, in shift, does the same for shift.
   * - ``137a9ad``
     - The flat check extracts both final DEFs with the open extractor,
       and applies the partition's bounds and hold waivers from its inputs
       through each copy's pins.

Builds
------

The partition, rebuilt in the build folder, came out as in the clean run
(the same final DEF). The three builds share the top's placement and
routing of ``cf8366f``; the later two redid the ECO alone. The ECO's figures are layout-mode slack on the open
extractor's parasitics at the start of each round.

.. list-table::
   :header-rows: 1

   * - Build
     - ECO rounds
     - Sign-off, besides the client and scan pins
   * - First, ``cf8366f``
     - layout -40.1 / -73.5 ps (setup / hold), shift hold -177.6 ps,
       layout -28.0 / +20.1 ps. The last round put 7,898 hold buffers on
       ends that met hold, since it kept 5 ps of margin.
     - setup -11.7 ps on 5 endpoints in func50 and func25 (the read
       repeaters into ``u_port7`` and ``u_port0``); hold met in every mode
   * - Second, ``ad3dc04``
     - layout -40.1 / -73.5 ps (3,719 hold buffers on 1,209 endpoints),
       shift hold -177.6 ps, layout -25.4 / +5.0 ps, layout -10.2 / +5.0 ps
     - setup and hold met in func50 and func25; in shift
       ``s_axi_awaddr[14]`` and ``[8]`` 3.4 ps short of hold
   * - Third, ``f22b26c``
     - as the second, then shift hold -27.7 ps before the last round
     - setup and hold met in every mode and corner; the landing layout

On the first build the 13 scan inputs of ``u_port2`` missed hold in shift
by up to 4.0 ps; on the second none did.

Global routing of ``cf8366f`` ended with 145 tracks of overflow, and 71
after its repair. Detailed routing left 20 markers (spacing and rectangle
rules on M6) on the core trunk's nets, and the detailed routing of the first
ECO round cleared them; every ECO round of the three builds ended with no
marker.

Sign-off of the landing layout
------------------------------

``signoff run signoff/fallback_switch.toml --only slack,electrical -j 4`` on
the third build's final layout::

   PASS  electrical   19 of 19 items passed
   OPEN  slack        (every failing item under its pending row)
   figures: period_ns=0.8889 setup_slack_ns=-5.5664 hold_slack_ns=-0.27059

Every failing item is the partitions' client or scan pins, the tool rows of
``signoff/pending``: 608 client inputs (setup in func25 and shift, hold in
func50 and func25), 568 client outputs (output setup, output hold in
shift), and the 16 scan inputs and outputs in shift. The flow's timer on
sign-off's own parasitics gives the worst of the other paths in func50:
setup +4.4 ps at the slow corner, from the west read repeaters into
``u_port0``, and hold +5.0 ps at the fast corner. The grid and drop checks
of this layout are at the end.

Own checks of the landing layout
--------------------------------

``make -k flat-timing clock-check fallback_switch-scan-shift
fallback_switch-cell-check`` on the third build:

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass (``c7ff08d``)
     - Fifth pass, third build (``f22b26c``)
   * - Flat setup, func50 and func25, slow
     - -15.0 ps (``time_gray``)
     - +4.5 ps
   * - Flat hold, func50 and func25
     - +7.1 ps fast
     - +12.8 ps slow, +5.0 ps fast
   * - Flat shift
     - hold -10.1 ps slow, -20.5 ps fast
     - setup +102.2 ps; hold -24.2 ps slow, -44.0 ps fast
   * - Core clock insertion, slow
     - at most 666.4 ps (mean 642.2 ps)
     - at most 669.8 ps (mean 645.2 ps), against 624.8 ps
   * - Core clock skew, slow, typical, fast
     - 69.5, 60.9, 68.9 ps
     - 65.2, 86.5, 102.2 ps, against 100 ps
   * - cfg_clk insertion, slow
     - at most 420.9 ps
     - at most 423.4 ps (mean 416.4 ps)
   * - Port clocks
     - pass
     - pass: at most 391.0 ps, skew 10.1 ps, legs 3.5 ps apart
   * - Scan shift
     - 36 chains pass
     - 36 chains pass
   * - Standard cells at the top, SLVT share by count
     - 76,903, 22.9%
     - 75,253, 23.8%

With the flat check of ``137a9ad``, ``make flat-timing-fails
clock-check-fails`` on the same layout still reports a miss on each faulty
input (600 ps of setup uncertainty on the core clock, and delay cells behind
the partition's core_clk pin)::

   flat-timing: the check caught the fault
   clock-check: the check caught the fault

The fourth pass's figures came from the layout tool's SPEF of both levels,
and this pass's from the open extractor's (``137a9ad``), so the two columns
differ in extraction as well as in layout.

The flat shift misses are of two kinds. Inside the partitions the paths from
core-clock registers (``u_port_registers``, ``u_egress_fifo``) to port-clock
registers (``u_playout``) miss at both corners (-24.2 ps slow, -31.3 ps
fast, in ``u_port3`` and ``u_port2``): in shift the scan clock reaches those
two kinds of register through the partition's two clock pins, which the
top's scan and core trunks reach at different times. At the top,
``scan_out[33]`` (-44.0 ps) and ``s_axi_awready`` (-31.0 ps) miss output
hold at the fast corner against the mean clock arrival over the registers of
both levels, which sign-off, with the partitions as views, does not count.

With the open extractor's parasitics the core clock's skew across the
hierarchy fails at the fast corner (finding V19). On the same layout the
layout tool's extraction puts the partitions' core_clk pins at 466.9 to
473.5 ps (slow) and 280.7 to 287.9 ps (fast), and the open extractor about
10 ps and 30 ps later, while the partition's own insertion is the same on
both (106.9 and 107.0 ps at the fast corner). The tree step balanced on the
former.

Every flat session reports 96 drivers without parasitics (finding V18). A
session of the top alone on its SPEF lists the same 96: 92 read-data outputs
of the register files in ``u_free_list_0``, ``u_free_list_1`` and
``u_queue_manager`` and the AXI inputs ``s_axi_araddr`` and ``s_axi_awaddr``
(two bits each), none of which has a load. The partition alone has none.

Grid, drop and routing of the landing layout
--------------------------------------------

``signoff run signoff/fallback_switch.toml --only grid,ir -j 3`` on the
third build::

   PASS  grid         7 of 7 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 2583 s
           drop/VDD: 1.6317 % (at most 2), 11.4 mV at u_switch_core.u_free_list_1.u_pointers.u_macro
           drop/VSS: 1.8667 % (at most 2), 13.1 mV at u_switch_core.u_free_list_0.u_pointers.u_macro

The grid is the fourth pass's, and the drop is within 0.01 points of it.

``signoff run signoff/fallback_switch.toml --only routing -j 1`` was started
on the same layout at 16:35, after the drop analysis had freed its memory (a
first start beside it had reached 12.8 GB and was stopped). It had not ended
when this pass landed. Its router check went through the die in 14 strips
of 17 um tiles in 66 minutes, whose raw marker files hold 216 markers
(141 end-of-line keep-out, 38 spacing, 21 end-of-line spacing, 11 corner
spacing, 5 minimum width; 128 of them on M3 and 47 on M5), and had then
begun a second pass with 21 um tiles (7 markers in its first 4 strips).
The check had not yet judged any of them. The ECO's own detailed routing
ended every round with no marker.

The top's whole run from the clean checkout
-------------------------------------------

The top's whole run of ``make signoff`` (fourth pass's layout, sign-off
files of ``cd40bf6``) started at 13:41. These checks had reported when this
pass landed, at about 17:45:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - lock, design, size, structure, equiv, crossings, placement, bench,
       rtl, coverage, grid, gatesim, power, parasitics, electrical,
       corners, ir (1.63% VDD, 1.87% VSS), macros
   * - OPEN
     - slack: every failing item under its pending row of ``cd40bf6``,
       the 113 hold misses of finding V15 among them
   * - Not applicable
     - frozen, rebuilt, antenna (the kit has no antenna rules)
   * - Not reported
     - mutants, routing, drc (211 of its 701 windows done at 17:03), lvs,
       clocks, sdc, constrained, exceptions, levels and record; the three
       timing audits had run for 2 hours 45 minutes on one thread each

The run ends with the session, so it is no sign-off, and ``make signoff``
did not reach its own checks. Its parts that ran took the partition to
SIGNOFF PASS and the top to the figures above.
