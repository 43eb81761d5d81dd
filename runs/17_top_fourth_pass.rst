Top, fourth pass
================

This pass mended the causes of the third pass's misses at the top (``runs/16``)
and built the top three times from synthesis. The partition is unchanged
(built at ``ae9bef6``); its abstract was copied with its stage stamps into
each build folder. Every layout run used 4 threads. Meanwhile the top's whole
sign-off ran on the third pass's layout (``4d27dcf``); its results are at the
end.

Causes found on the third pass's layout
---------------------------------------

Each cause was read from the routed databases and the flow's logs of
``4d27dcf``:

- **The configuration clock's scan delay chain was gone.** Synthesis builds
  the divider's test mux as one OA222 gate, in which the scan clock enters
  two inputs, A2 and C1. The tree step's delay chain drove A2 alone. Worse,
  the repair after the tree step had taken every buffer of the chain out
  again: in the layout mode no clock passes the mux's scan inputs, so the
  chain was data to the repair. In shift the configuration registers took
  the scan clock at 291.6 ps and the register router's at 616.4 ps (slow
  corner). The ECO's shift round then padded the paths from the AXI slave
  into the register router (hold -217 ps routed) and the AXI outputs with up
  to 20 hold buffers, which cost the 53 setup endpoints and the 11 output
  misses in func50.
- **Hold repair pads ends that meet the margin.** With a margin of 5 ps the
  layout tool's repair also pads the ends that meet it narrowly: the third
  pass's layout round put 8,890 hold buffers on 8 failing endpoints, going
  on for 22 passes after its worst slack had reached +5.4 ps. The shift
  round, which times no functional setup, put 6,621 on 77. The worst
  repeater path into ``u_port7`` ran through three of these buffers (138 ps
  at the slow corner).
- **The flat miss of time_gray** was a budget: the top's bound ran to the
  partition's pin over the whole core period, and the partition's
  constraints take the whole period from its pin again. Flat timing adds the
  two (860 ps at the top and 130 ps inside ``u_port7``).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``4a6ed0f`` (tools/hooks)
     - The layout tool keeps every input port's buffer (``s_axi_wvalid``
       had met a logic gate beside its repair buffer).
   * - ``eec913a``
     - The chain on the configuration clock mux's scan inputs drives both
       of them. The ECO runs a last layout round after the shift round, and
       each round's log and database carry its number. The top's bounds on
       ``switch_ready`` and ``time_gray`` keep 250 ps of the period for the
       partition. The configuration tree aims at 405 ps, 15 ps under its
       target.
   * - ``2dd1c9a``
     - The chain's cells and nets are kept from later changes. The memories'
       grid has M5 straps of its own at 2.16 um.
   * - ``ddac14f`` (tools/hooks)
     - The core trunk's nets keep to M5 to M7 in global routing.
   * - ``288efb0``
     - The top's hold repair aims at -0.01 ps in every stage. The partitions'
       reset pins get the same crossing share, and ``core_rst_n`` names both
       ends. Four delay cells on ``cfg_phase`` (hand edit of the first ECO
       round).
   * - ``8bb45d8``
     - The tree step counts the scan trunk's routing lead (15 ps slow, 18.5
       ps fast) into the partitions' scan pins, as it counts the core trunk's
       lag.
   * - ``c7ff08d``
     - The ECO's layout rounds keep 5 ps of hold margin again
       (``LEVEL_ECO_SETTINGS``); the shift round aims just under 0
       (``LEVEL_ECO_HOLD_SETTINGS``).
   * - ``047c204``, ``3196a0b``
     - Comments only: the builds that the comments cite.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Flow
     - Outcome
   * - First
     - ``eec913a``
     - Stopped in the ECO: the routed database had no cell of the
       configuration scan chain left (the repair after the tree step had
       removed all 19 of its delay cells), and the shift arrivals were as before (AXI slave
       275.2 ps, register router 630.9 ps, slow corner). Global routing after
       its repair: 3,019 tracks of overflow; that repair put 9,204 hold
       buffers on 195 endpoints.
   * - Second
     - ``2dd1c9a``
     - Routed with 0 router markers. The chain kept its 21 cells: in shift
       the configuration registers came at 738.1 ps and the register router
       at 627.9 ps (slow; 386.1 and 345.7 ps fast). Hold buffers: 3,981 at
       the tree step, 6,834 after global routing (258 endpoints), then
       17,862, 547 and 6,903 in the three ECO rounds, the last for no
       failing endpoint. Global routing after its repair: 3,091 tracks of
       overflow in the bus band, where the router took the core trunk's nets
       onto M2 to M4: the partitions' core_clk pins came at 518.5 to 545.4 ps
       (slow), 70 to 75 ps later than on the third pass.
   * - Third
     - ``288efb0``
     - Routed with 0 router markers. Hold buffers: 1,589 at the tree step,
       2,808 after global routing (355 endpoints), then 89, 333 and none in
       the three ECO rounds. Global routing after its repair: 230 tracks of
       overflow. The partitions' core_clk pins: 455.7 to 463.7 ps (slow),
       271.9 to 279.5 ps (fast).
   * - Fourth
     - ``c7ff08d``
     - The landing layout. Routed with 0 router markers; the same placement
       as the third build, since the change acts from the tree step on. Hold
       buffers: 1,583 at the tree step, 943 after global routing (70
       endpoints); global routing: 48 tracks of overflow before its repair
       and 1,070 after. The
       layout mode routed: setup -35.1 ps, hold -14.6 ps; after the first
       ECO round +5.1 and +8.6 ps; the shift round put 331 hold buffers on
       120 endpoints (-159.8 ps routed, -21.8 ps left at ``scan_out[27]``);
       the last round found nothing to repair (setup +2.2 ps, hold +8.6
       ps). In shift the partitions' scan pins come within 6 ps of their
       core pins at the fast corner (271.5 to 273.5 ps against 266.2 to
       277.1 ps) and 17 to 27 ps after them at the slow corner.

Sign-off and own checks of the second and third builds
------------------------------------------------------

``signoff run signoff/fallback_switch.toml --only slack,electrical,parasitics,corners -j 6``
on each final layout, with its own ``--out``, and ``--only grid,ir -j 4`` on
the second build's. Parasitics and corners passed on both. The client pins
fail as before (tool rows): hold on the 608 client inputs in func50 and
func25, setup on them in func25 and shift, output setup on the 568 client
outputs, output hold on them in shift, and the partitions' scan outputs in
shift. The table gives every other item.

.. list-table::
   :header-rows: 1

   * - Item
     - Third pass (``4d27dcf``)
     - Second build (``2dd1c9a``)
     - Third build (``288efb0``)
   * - Setup, func50, slow corner
     - -171.2 ps, 57 endpoints
     - -8.1 ps, 15 endpoints: ``u_read_repeater_east`` into ``u_port7``
     - -10.7 ps, 6 endpoints: ``u_read_repeater_west`` into ``u_port0``
   * - Hold, fast corner, other than the client pins
     - -15.2 ps, 6 endpoints
     - none
     - -15.0 ps, 226 endpoints in func50 (224 into ``u_port4``) and 245
       in shift, from the east repeaters
   * - Output setup other than the client pins
     - 11 AXI outputs, up to -74.6 ps
     - none
     - none
   * - Port buffers
     - ``s_axi_wvalid``
     - pass
     - pass
   * - Drop (``--only grid,ir``)
     - 2.02% VDD, 2.27% VSS (second pass's grid)
     - 1.63% VDD, 1.87% VSS against 2.0%; grid 7 of 7
     - not run (same grid)

Own checks (``make flat-timing clock-check fallback_switch-scan-shift
fallback_switch-cell-check`` with the build folder as ``BUILD``):

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass (``4d27dcf``)
     - Second build (``2dd1c9a``)
     - Third build (``288efb0``)
   * - Flat setup, func50 and func25, slow
     - -181.1 ps
     - -7.0 ps: the east repeaters into ``u_port7`` (-7.0), ``core_rst_n``
       into ``u_port0`` (-3.1, -2.7)
     - -6.3 ps: ``time_gray`` into ``u_port7`` (-6.3) and ``u_port0``
       (-0.7), the west repeaters into ``u_port0`` (-5.3)
   * - Flat hold, func50 and func25, fast
     - +5.8 ps
     - -33.8 ps: ``cfg_phase``
     - +7.1 ps
   * - Flat hold, shift
     - -45.3 ps
     - -123.5 ps (fast), inside ``u_port4``, ``u_port5`` and ``u_port7``
     - -36.0 ps (fast), inside ``u_port7``, ``u_port6`` and ``u_port2``
   * - Core clock insertion, slow
     - at most 679.6 ps
     - at most 749.7 ps
     - at most 673.1 ps (mean 646.4 ps)
   * - Core clock skew, slow, typical, fast
     - 86.6, 85.2, 92.7 ps
     - 130.3, 141.2, 151.1 ps
     - 75.5, 70.8, 77.6 ps
   * - cfg_clk insertion, slow
     - at most 446.3 ps
     - at most 426.0 ps
     - at most 423.1 ps (mean 414.7 ps)
   * - Scan shift
     - 36 chains pass
     - 36 chains pass
     - 36 chains pass
   * - Standard cells at the top, SLVT share by count
     - 91,453, 16.7%
     - 99,403, 12.7%
     - 72,090, 23.4%

In the second build the core trunk's nets ran on M2 to M4 (see "Builds"),
which brought the partitions' core pins 70 to 75 ps late: the skew and the
insertion failed, and in shift the partitions' core pins came
after their scan pins at the slow corner (79 to 115 ps), hence the hold
misses inside them.
With the trunk on M5 to M7 in the third build the partitions' core pins
spread over 8 ps (455.7 to 463.7 ps, slow), and the skew passes again.

The hold misses of the third build are the cost of aiming just under 0 in
the ECO's layout rounds: the flow's own extraction met hold there (+7.2 ps
after the last round), and sign-off's, one corner a session, found the east
repeaters' paths into ``u_port4`` 15 ps short at the fast corner. In the
second build the last layout round, at 5 ps, had put 6,903 hold buffers on
ends that met the margin narrowly, and those covered the same paths. Commit
``c7ff08d`` keeps 5 ps in the layout rounds and aims just under 0 only in
the shift round and the stages before the ECO.

In shift the partitions' scan pins lead their core pins by 22 to 31 ps at the
fast corner in the third build (248.7 to 250.7 ps against 272.6 to 280.3 ps):
the routed scan trunk came 18.5 ps before the tree step's estimate and the
core trunk about the 35 ps allowed after it. Commit ``8bb45d8`` counts the
scan trunk's lead as well.

Sign-off and own checks of the fourth build
-------------------------------------------

``signoff run signoff/fallback_switch.toml --only slack,electrical,parasitics,corners -j 6``
and ``--only grid,ir -j 3`` on the final layout of ``c7ff08d``, each with
its own ``--out``::

   FAIL  electrical   19 of 20 items passed
           fail pending/port_buffers: nothing fails under the pending row
           fallback_switch:electrical:port_buffers: remove the row
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        (every failing item under its pending row)
   PASS  corners      14 of 14 items passed
   PASS  grid         7 of 7 items passed, 1190 s
   FAIL  ir           2 of 3 items passed, 2774 s
           drop/VDD: 1.6316 % (at most 2), 11.4 mV at u_switch_core.u_free_list_1.u_pointers.u_macro
           drop/VSS: 1.8669 % (at most 2), 13.1 mV at u_switch_core.u_free_list_0.u_pointers.u_macro
           fail pending/drop/*: nothing fails under the pending row fallback_switch:ir:drop/*: remove the row

The rows for port buffers and the drop are removed from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth build (``c7ff08d``)
   * - Setup, every mode and corner, other than the client and scan pins
     - met: no endpoint misses in func50 at any corner (57 on the third
       pass)
   * - Hold, fast corner, other than the client and scan pins
     - -17.8 ps on 113 endpoints in func50 and func25: the west read
       repeaters into ``u_port3`` (59) and ``u_port2`` (1), the east read and
       register repeaters into ``u_port4`` (53); the flow's own timing met
       these by 8.6 ps (finding V15). In shift the same 113, and
       ``s_axi_awaddr[14]`` and ``[8]`` into the AXI slave (-3.2 and -1.8
       ps), whose registers the configuration tree reaches about 40 ps after
       the mean scan clock arrival at the fast corner
   * - Client pins (tool rows)
     - hold on the 608 client inputs up to -271 ps; setup on them in func25
       (-354 ps) and shift; output setup on the 568 client outputs (-285 ps
       in func50, -1,155 ps in func25); output hold on them in shift (-57
       ps); in shift the partitions' 16 scan inputs (hold -16.7 ps) and 16
       scan outputs
   * - Output setup other than the client and scan pins
     - none
   * - Slew, load and fanout
     - none
   * - Drop
     - 1.63% VDD, 1.87% VSS against 2.0%

Own checks, ``make -k flat-timing clock-check fallback_switch-scan-shift
fallback_switch-cell-check`` with ``BUILD`` set to the build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth build (``c7ff08d``)
   * - Flat setup, func50 and func25, slow
     - -15.0 ps: ``time_gray`` from ``u_time_base_east`` into ``u_port7``
       (-15.0 and -4.2 ps); no other path misses
   * - Flat hold, func50 and func25
     - +20.2 ps slow, +12.9 ps typical, +7.1 ps fast
   * - Flat shift
     - setup +82.7 ps; hold -10.1 ps (slow) and -20.5 ps (fast), inside
       ``u_port0``, ``u_port4`` and ``u_port5`` from core-clock to
       port-clock registers, and -8.9 ps (slow) into ``scan_out[33]``
   * - Core clock
     - insertion at most 666.4 ps (mean 642.2 ps) against 624.8 ps; skew
       69.5, 60.9 and 68.9 ps (within 100 ps)
   * - cfg_clk
     - at most 420.9 ps (mean 412.7 ps), within its target
   * - Scan shift
     - 36 chains pass
   * - Cells at the top
     - 76,903 standard cells, SLVT 22.9% by count

With the scan trunk's lead counted, the partitions' scan pins now come a
little after their core pins, and the shift hold misses moved from
port-clock-to-core-clock paths (-36.0 ps) to core-clock-to-port-clock paths
(-20.5 ps) inside the same partitions: the partitions' own margin on the two
directions is not equal, and the balance point lies between the third and
fourth builds.

``time_gray`` is finding V16: the top's 639 ps bound to the partition's pin
cannot bind, because the partition's view turns the path into a setup check
that credits its clock tree (223 ps at the slow corner), and the top's
repair let the path reach ``u_port7``'s pin at 778 ps.

The tool rows for the client pins were tried again on version 1.6d with
these layouts and fail as before.

Repeatability
-------------

The comment commits after ``c7ff08d`` changed the hashes of every stage of
the top, and the build folder of the fourth build was built again from
synthesis at ``3196a0b``. Up to the first ECO round that was run, every
figure that the flow printed came out the same: the tree step's delay
chains, the stage reports of the placed, clock-tree and routed databases,
and the layout mode's routed slack (-35.1 ps setup, -14.6 ps hold).

Whole sign-off on the third pass's layout
-----------------------------------------

``signoff run signoff/fallback_switch.toml`` ran whole on the third pass's
final layout (``4d27dcf``), with the sign-off files of ``e1649c7`` (the same
constraints), from 07:38 on 2026-12-21, while the builds above used the
other cores. The machine stopped at about 12:10, 4 hours 32 minutes into the
run, before the run's end; its log and report folder went with the machine.
These results had been read from the log before then:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - PASS
     - structure, equiv, placement, rtl, gatesim, crossings, mutants,
       parasitics, corners, power
   * - PASS, at 15,823 s
     - exceptions (3 of 3), clocks (21 of 21), constrained (26 of 26),
       sdc (46 of 46)
   * - PASS, at 15,866 s
     - drc (3 of 3; the deck ran on 701 windows)
   * - OPEN
     - slack and electrical, with the misses of the third pass given in
       ``runs/16``
   * - Not reported
     - ir, lvs, routing, levels and record

constrained passes: in shift the configuration registers now have their
clock, which confirms the constraints' mend of ``4d27dcf`` (finding V10). No
line of the run was kept for lock, design, coverage, size, bench, macros
and grid. The run did not end, so it is no sign-off.
