Top, third pass
===============

This pass changed the top's flow where the second pass (``runs/14`` and
``runs/15``) had found the causes of its misses, and ran the top's whole
sign-off on the second pass's layout to its end. Every layout run used 4
threads. The partition is unchanged (built at ``ae9bef6``); its abstract was
copied with its stage stamps into each build folder of this pass.

Changes to the flow
-------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cause, from the second pass
   * - ``518f9ee``
     - The layout tool's crosstalk cures are off at the top (``tools/hooks``).
     - One ``repair_design`` call on the routed top buffered 18,345 nets into
       or over the partitions with 20,550 buffers; with the cures
       off it buffered 13. The ECO's limit repair had put 7,427 such buffers
       on the partitions' inputs.
   * - ``6d1e87c``
     - The repair after global routing runs again. The ECO's shift round runs
       in the new mode ``layout_shift``, which leaves the client pins to the
       partitions as the layout mode does.
     - The repair after global routing had been left out for the cures'
       34,059 nets. The shift round had spent 14,460 hold buffers on the
       client pins, which the partitions' func50 views time against their
       port clock trees (a tool row).
   * - ``0e50c5e``
     - The tree step counts the routed core trunk's lag (61 ps slow, 35 ps
       fast) into the partitions' pins, the top's registers follow the
       partitions' registers, and the divider's data cone stands by the core
       clock mux.
     - The routed trunk came 61 ps (slow) and 35 ps (fast) later than the
       estimate on average, which left 145 ps of skew across the hierarchy.
       With the top's registers later, ``reset_seen`` to the divider missed
       setup by 104 ps at the tree step; gathered, the core clock's worst
       setup there is -2.3 ps.
   * - ``5cea4ad``, reverted
     - The west and east repeaters and time bases in regions halfway along
       their wires.
     - Setup -426 ps (sign-off) from the east repeaters into ``u_port7``,
       480 um from them.

Pipeline regions
----------------

The regions were judged by global routing of the placed top without clock
trees and without repair, except the first, which ran after the tree step:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow after global routing
   * - Second pass, no regions
     - 114 tracks
   * - Repeaters, time bases, write pairs and quads, each group 40 um wide,
       2 um above the partitions; after the tree step
     - 21,555 tracks with 7,014 edges short at the 26th extra pass, mostly
       horizontal at x 300 to 450 and 650 to 750 um, y 120 to 180 um
   * - The same groups 60 to 200 um wide, 20 um above the partitions
     - 14,476 tracks
   * - Repeaters and time bases only, 60 um wide, 20 um up
     - 31,696 tracks, 24,665 edges short
   * - Repeaters and time bases only, 60 um wide, 45 um up
     - 29 tracks

The last placement went through the whole flow (build folder of commit
``5cea4ad``). Its trees met the targets at the tree step (core 642 ps mean at
the top's registers, partitions' pins 452 ps). Global routing with clock
trees ended with 2,307 tracks of overflow, and its repair put in 13,514 hold
buffers. Detailed routing finished with 0 markers. The routed core trunk
then reached ``u_port2`` 85 ps after the other partitions (547.5 ps against
449 to 481 ps at the slow corner): the trunk's net from
``core_clk_trunk_w_e`` to ``u_port2`` and ``u_port3`` was routed with 452.8
um of wire, against 166.6 um for its mirror ``core_clk_trunk_w_w``, round the
crowded band between the west region and the centre. Routed, the layout mode
missed setup by 361.8 ps (the west repeaters into ``u_port3`` over the hold
buffers) and hold by 9.6 ps on 83 endpoints. The ECO's layout round put
11,851 hold buffers on those 83 endpoints, and its detailed routing still
had 146 markers after 12 passes, when the run was stopped. The regions were
reverted (``ecc818c``) and the pass went on without them.

Whole run on the second pass's layout
-------------------------------------

``signoff run signoff/fallback_switch.toml --record -j 10`` on the final
layout of ``064f564`` (``runs/14``), from 01:48 UTC, with the pending rows of
``6060320``. It repeats the second pass's figures where those had reported
and now reports the rest::

   PASS  bench        32 of 32 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  crossings    11 of 11 items passed, 500 s
   PASS  rtl          6 of 6 items passed, 624 s
   PASS  gatesim      24 of 24 items passed, 707 s
   PASS  mutants      2 of 2 items passed, 1668 s
   OPEN  electrical   13 of 19 items passed, 2443 s
   OPEN  slack        31 of 54 items passed, 2450 s
   PASS  grid         7 of 7 items passed, 2682 s
   PASS  power        19 of 19 items passed, 2719 s
   PASS  drc          3 of 3 items passed, 11646 s
   FAIL  exceptions   3 of 4 items passed, 13715 s
           fail pending/*: nothing fails under the pending row fallback_switch:exceptions: remove the row
   FAIL  clocks       21 of 22 items passed, 13716 s
           fail pending/*: nothing fails under the pending row fallback_switch:clocks: remove the row
   OPEN  constrained  25 of 26 items passed, 13721 s
           fail clock/shift: 96 register clock pins have no clock: u_axi_lite_slave.aborted$_DFFE_PP_/CLK, ...
   PASS  macros       23 of 23 items passed, 13724 s
   FAIL  sdc          46 of 47 items passed, 13726 s
           fail pending/*: nothing fails under the pending row fallback_switch:sdc: remove the row

Later in the same run::

   OPEN  ir           0 of 2 items passed, 14901 s
           fail drop/VDD: 2.0244 % (at most 2), 14.2 mV at u_switch_core.u_free_list_1.u_pointers.u_macro (318.676, 230.352)
           fail drop/VSS: 2.2673 % (at most 2), 15.9 mV at u_switch_core.u_free_list_0.u_pointers.u_macro (303.556, 230.352)
   FAIL  lvs          7 of 8 items passed, 15742 s
           fail pending/*: nothing fails under the pending row fallback_switch:lvs: remove the row

   FAIL  routing      6 of 7 items passed, 18431 s
           fail pending/*: nothing fails under the pending row fallback_switch:routing: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row fallback_switch:levels: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row fallback_switch:record: remove the row
   SIGNOFF FAIL fallback_switch (not signed off): 19 passed; failed: routing, lvs, clocks, sdc, exceptions,
   levels, record; open: ir, slack, electrical, constrained; not applicable: frozen, antenna, rebuilt, faults

LVS, routing and levels pass: their only failures are the rows that listed
them as unfinished, now removed. The kit has no LVS deck, so the GDS's metal
and vias were traced to the cells' pins. The run wrote the top's figures to
``runs/signoff.csv`` (power 387.1 mW, setup -5.527 ns and hold -0.271 ns
with the client pins' tool misses). Every check of the top has now reported
on one layout; the open items are the drop, slack, electrical and
constrained.

lock, design, coverage, size, structure, placement, parasitics and corners
passed as well. The deck passed on its 701 windows. exceptions, clocks and
sdc pass: their only failures are the rows that listed them as unfinished,
now removed. The three timing audits reported 3 hours 48 minutes after the
run's start, on one thread each, while the layout runs of this pass used
the other cores.

constrained finds a real fault of the constraints. In shift the 96
configuration registers have no clock (flat timing of shift shows the same
96 unclocked pins). The tree step's delay buffers behind the divider's test
mux are named after its output net, under ``u_cfg_divider.u_test_mux/``, and
the constraints' ``unselected_mux_pins`` takes every input pin under that name
for a mux input. In shift it keeps only the pins that trace to ``scan_clk`` or
``test_mode``, so it disables the delay chain behind the mux too. Commit
``4d27dcf`` looks at the mux cell's own inputs alone; see "Constraints
mended" below.

Third pass layout
-----------------

The flow of ``c43941e`` (the changes above, without the regions) took the
top from synthesis to GDS in about 30 minutes. Each stage, as the flow
reported it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Tree step
     - partitions' core_clk pins 452 ps estimated (no delay buffer), top's
       registers delayed to 639 ps against a target of 632 ps, cfg_clk 430 ps;
       5,356 hold buffers
   * - Global routing
     - 95 tracks of overflow, 0 edges short (190 in the second pass); its
       repair: 2,236 buffers for limits, 6,061 hold buffers, layout mode setup
       +7.5 ps on global-route parasitics
   * - Detailed routing
     - 0 markers; extracted, layout mode setup -13.8 ps, hold -8.6 ps, 1
       limit miss
   * - ECO, layout round
     - setup +21.2 ps, hold -11.0 ps, 0 limit misses; 8,890 hold buffers for
       8 endpoints, 0 router markers
   * - ECO, layout_shift round
     - hold -15.8 ps (``scan_out[7]``, RSZ-0064); 5,777 hold buffers for 35
       endpoints, 0 router markers
   * - Final
     - 91,453 standard cells at the top, SLVT 16.7%; ``doc/images/fallback_switch_final.png``

The crosstalk cures are off throughout: no stage reports nets cured so. The hold
repair still pads every end that meets hold by less than the 5 ps margin, so
a round that finds 8 endpoints inserts thousands of buffers.

Sign-off of the third pass layout
---------------------------------

``signoff run signoff/fallback_switch.toml --only slack,electrical,parasitics,corners -j 8``
on the final layout, while the whole run below held most of the memory::

   FAIL  electrical   18 of 20 items passed, 1875 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_wvalid
           fail pending/slew/*: nothing fails under the pending row fallback_switch:electrical:slew/*: remove the row
   PASS  parasitics   3 of 3 items passed, 1880 s
   FAIL  slack        29 of 54 items passed, 1885 s
           fail setup/func50/SS: -0.034344 ns (at least 0), u_read_repeater_east.cell_rd_data[435]$_DFFE_PP_/QN
           to u_port7/cell_rd_data[435]; 3 of 27992 endpoints miss, by 0.09565 ns in all
           fail hold/shift/FF: -0.01522 ns (at least 0), u_read_repeater_west.cell_rd_data[542]$_DFFE_PP_/QN
           to u_port3/cell_rd_data[542]; 6 of 27647 endpoints miss, by 0.05894 ns in all
   PASS  corners      14 of 14 items passed, 1887 s

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass (``runs/15``)
     - Third pass
   * - Setup, func50, slow corner
     - -426 ps, 1,461 endpoints
     - -34.3 ps, 3 endpoints: the east repeaters into ``u_port7`` (-34.3 and
       -29.3 ps) and the west repeaters into ``u_port0`` (-32.0 ps)
   * - Hold other than the client pins, fast corner
     - 15 endpoints, up to -13.6 ps
     - 6 endpoints, up to -15.2 ps: the west repeaters into ``u_port3`` (5)
       and the east repeaters into ``u_port4`` (1), in func50, func25 and
       shift
   * - Slew misses
     - 20 pins, worst 405 ps
     - none
   * - Port buffers
     - pass
     - ``s_axi_wvalid`` reaches logic without its input buffer

The other misses of slack are the client pins, timed from the top's pin
through the partitions' func50 views (tool rows): hold on the 608 client
inputs in func50 and func25, setup on them in func25 and shift, output setup
on the 568 client outputs (and the partitions' 16 scan outputs in shift),
and, new in this layout, output hold on the 568 client outputs in shift by
up to -49 ps, which the second pass's shift round had padded.

Own checks on the third pass layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``fallback_switch-scan-shift``
     - pass
     - 36 chains of 96 to 4,628 flops shifted 9,320 bits; the cut chain
       failed, as it must
   * - ``fallback_switch-cell-check``
     - pass
     - 91,453 standard cells, SLVT 16.7% by count, channels 9.936 um; the
       moved partition failed, as it must
   * - ``flat-timing``
     - miss
     - func50 and func25: setup -135.8 ps slow, +222.9 and +236.2 ps fast,
       hold +20.2 ps slow, +4.8 ps fast; shift: setup +126.7 ps slow, hold
       -37.1 ps slow and -45.4 ps fast
   * - ``clock-check``
     - miss
     - core_clk at most 679.6 ps (mean 649.9 ps) against 624.8 ps, skew 86.6,
       85.2 and 92.7 ps at the slow, typical and fast corners (within 100
       ps); cfg_clk at most 446.3 ps against 441 ps; every port clock leg
       within its bounds, legs A and B 2.1 ps apart at the fast corner

The setup miss of flat timing is ``time_gray`` from ``u_time_base_east``
(placed at x 627 um) into ``u_port7``'s synchronizer, against the one-period
crossing bound (-135.8 ps; -507 ps in the second pass). ``core_rst_n`` into
``u_port0`` now meets its bound in shift. The hold misses in shift are inside
``u_port4`` to ``u_port7``, from port-clock to core-clock registers: the
routed core trunk reaches their ``core_clk`` pins 37 to 42 ps after the scan
trunk reaches their ``scan_clk`` pins at the fast corner (266.9 to 293.0 ps
against 251.0 to 277.4 ps over all eight), and the tree step balanced the two
trunks on their means.

The core clock's skew across the hierarchy is now within its bound at every
corner. The routed trunk brings the partitions' ``core_clk`` pins to 446.5 to
472.3 ps at the slow corner, so their registers come at 638 to 678 ps, and the
top's registers follow them (593 to 680 ps, mean 616 ps); the insertion delay
is over the 595 ps target by up to 85 ps.

Constraints mended
------------------

With the mux fix of ``4d27dcf`` the top was built again from synthesis (the
constraints are an input of every stage). In shift the tree step's delay
chain behind the divider's mux now counts, so the 96 configuration registers
are clocked, and flat timing of shift reports no unclocked register. The
layout mode, and with it the ECO's layout round, came out as before (setup
+21.2 ps, hold -11.0 ps). The layout_shift round now saw the paths from the
AXI slave to the register router in shift: routed, its hold was -217.1 ps,
and it closed to -13.1 ps with hold buffers on those paths, up to 20 of them
in a row. In func50 those buffers cost setup on the same paths across the
cfg_clk to core_clk crossing, and the cfg_clk tree came later (mean 469.8
ps against 438.5 ps at the slow corner, as the flow's final report estimates
it).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c43941e``
     - ``4d27dcf``
   * - Flat setup, func50 and func25, slow
     - -135.8 ps (``time_gray``)
     - -181.1 ps (``u_axi_lite_slave.request`` to ``u_register_router``)
   * - Flat hold, func50 and func25, fast
     - +4.8 ps
     - +5.8 ps
   * - Flat hold, shift, slow
     - -37.1 ps, 96 registers unclocked
     - -36.9 ps, none unclocked
   * - Sign-off setup, func50, slow
     - -34.3 ps, 3 endpoints
     - -171.2 ps, 57 endpoints: 53 from ``u_axi_lite_slave`` into
       ``u_register_router``, 4 from the side repeaters
   * - Sign-off hold other than the client pins, fast
     - -15.2 ps, 6 endpoints
     - -15.2 ps, the same 6 endpoints
   * - Sign-off output setup other than the client pins
     - none
     - 11 AXI outputs, up to -74.6 ps (``s_axi_rresp[0]``)
   * - Clock check
     - core 679.6 ps, skew 86.6 / 85.2 / 92.7 ps; cfg 446.3 ps
     - the same

``signoff run signoff/fallback_switch.toml --only slack,electrical,parasitics,corners -j 6``
on this layout::

   OPEN  electrical   18 of 19 items passed, 1986 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_wvalid
   PASS  parasitics   3 of 3 items passed, 1990 s
   OPEN  slack        29 of 54 items passed, 1995 s
           fail setup/func50/SS: -0.17116 ns (at least 0), u_axi_lite_slave.request$_DFFE_PP_/QN
           to u_register_router.bus_wdata[10]$_DFFE_PP_/D; 57 of 27992 endpoints miss, by 2.907 ns in all
   PASS  corners      14 of 14 items passed, 1997 s

The scan shift (36 chains) and the cell check (SLVT 16.7%) pass on this
layout too. It is the layout that this stop lands: with the constraints
mended, the configuration registers are timed in shift, and the hold that
they need there, which the second pass's layout never saw, now costs setup
in func50. Balancing the configuration tree with the core tree in shift, so
that those paths need no hold buffers, is the next step.

