Design review
=============

Each row is a fault in the plan of the fallback switch that a review showed
with a worked case, and the fix that the *Fallback switch specification* and
the *Interface specification* now carry. The last column names the model,
testbench run or layout run that covers the fix, as it stands in the run
records. A row that says open has no passing check yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Group 0 full, group 1 with 212 free cells and a read from group 1. The
       write went to group 0, popped its empty free list and overwrote a live
       cell. Separately, a push into the prefetched free-list word left a
       stale copy, and the next pop returned a duplicate pointer.
     - High
     - The write is held for a cycle when the group not being read has no
       free cell. A cell is dropped only at its queue limit or with both
       groups full. A push into the prefetched word also updates the copy.
     - The queue pipeline model with a one-pointer group, whose planted
       faults ``fault-prefetch`` and ``fault-group`` fail. Testbench run
       ``limits``, which fills the memory while cells are read and sees
       write holds.
   * - DR2
     - With ``port3_rst_n`` low at boot, a write of ``rate_select`` never
       completed, and AXI, holding its ready low, blocked the other ports and
       the top. Each port reset also restored leg A.
     - High
     - The partition registers, ``rate_select`` included, are reset by
       ``core_rst_n`` only. An access to a port domain in reset completes
       with SLVERR. Only ``cfg_rst_n`` holds the AXI ready signals low.
     - Testbench run ``port_reset``, which configures a port in reset, reads
       its counters and sees SLVERR, and has the other ports and the top
       answer meanwhile.
   * - DR3
     - A core reset alone took the egress write pointer from 11 to 0 against
       a read pointer of 9, and the port side saw 7 stale cells. The ingress
       read pointer reset made the core side send 6 old cells, a request
       toggle was lost, and timestamps referred to the old time base.
     - High
     - ``core_rst_n`` also resets the port domains, which leave reset after
       the free lists have refilled.
     - Testbench run ``core_reset``, a core reset in mid-traffic after which
       no block received before the reset is transmitted and every client
       resumes. The port-to-top model's planted fault ``fault-core-reset``
       fails.
   * - DR4
     - A client that got an empty answer, or had no cell after reset, never
       asked again, because its only trigger was its current cell falling to
       ``lead``. Its queue filled to the limit.
     - High
     - A client without a cell asks once every ``poll`` port cycles until it
       gets one.
     - Testbench run ``underrun``, in which a client's input pauses longer
       than its delay and then resumes, and the first cells after each reset
       in ``core_reset`` and ``port_reset``.
   * - DR5
     - Round robin could answer one port in consecutive cycles, but its
       egress FIFO needs 8 cycles to write a cell, and a cell was
       overwritten. With eight requests at once the last waited 7 cycles,
       15 in all against the bound of 10.
     - High
     - A fixed dequeue calendar. Port ``n`` requests only in core cycles
       whose count modulo 8 is ``n``.
     - The assertion of the 10-cycle bound in the dequeue requester, active
       in every testbench run, with all eight ports requesting in
       ``workload``.
   * - DR6
     - With 16 cell regions copied at one word a cycle, 12 equal clients
       started together needed 22 regions and 10 clients needed 18, and
       blocks were lost.
     - High
     - 64 two-word units with a free map, four unit numbers for each filling
       cell, units freed as they are copied. Peak use is 49 of 64 at 12
       clients.
     - Open. The delivered netlist has 6 clients, and no testbench run is
       built with 12.
   * - DR7
     - With one cell requested or waiting per client, a 50G client's round
       trip of about 19 ns against a cell time of 10.24 ns capped it near
       27 Gb/s. With eight 6.25G clients, loading the FIFO head in order made
       140 of 320 blocks miss their slots.
     - High
     - Egress slots are reserved and released in any order. The playout
       refills each played position from the client's oldest resident cell,
       and a client may have three cells requested or resident.
     - Testbench runs ``workload`` and ``func25`` with every client of a port
       equal. Testbench run ``mixed`` with one client at the full 50G rate
       is open, see the run records.
   * - DR8
     - With 7.1 ns ticks a 50G client's cells carried the timestamps 0, 2, 3
       and 5. Checking the release on every cell held cells by 4 ns, then
       deleted idles, and inserted idles inside frames.
     - Medium
     - The release is checked only on the first cell after a start, a reset
       or an underrun. The playout acts on an age more than two ticks off,
       and inserts or deletes idles only between frames.
     - Testbench run ``workload``, which counts no insertion or deletion in
       steady state, and ``offset``, whose slower and faster egress clocks
       see insertions and deletions only between frames.
   * - DR9
     - A divider balanced with the core sinks at 595 ps put the cfg sinks
       near 800 ps against 420 ps. Without a bypass the AXI side shifted at
       20 ns.
     - Medium
     - The divider is clocked from a tap near the core root and left out of
       the CORE balance, and its target counts from the ``core_clk`` pin.
       Hold repair on cfg-to-core paths is budgeted. A test mux follows the
       divider.
     - Open until the top's clock tree and the scan shift simulation exist.
   * - DR10
     - From ``u_port0`` to the far slice the write path is about 650 um
       through three mux levels, about 600 ps of the 650 ps that is left.
     - Medium
     - Registers at the merge points of the write mux tree.
     - Placed timing of the top at the slow corner, see the run records.

The first review also found these items sound: the link loop (about 300 ps
spare), the client pin timing at 50G, the north-edge pin count, the field
widths for 6 to 12 clients, the wrap of the time base, the minimum pulse of
the port clock mux and the partition's share of the IR drop. Its estimates of
the partition area and of 24,900 cells at 8 clients did not hold, as the run
records show.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR11
     - Eight egress slots cannot serve one 40G client beside seven 1G
       clients whose cells end together, because that mix needs ten slots.
     - High
     - The egress buffer has 16 slots (32 above 6 clients), and each client
       may hold two plus a share of the pool by its rate ("Egress buffer
       share" in the *Fallback switch specification*).
     - Testbench run ``faults``, port 1: 40 of 48 slots beside five
       one-slot clients, no underrun and no drop.
     - Fixed
   * - DR12
     - Nothing corrected a shrinking playout delay. With an egress clock
       100 ppm fast, a client underran inside a frame every 20 ms.
     - High
     - At the first block of each cell the playout compares the cell's age
       with the set delay and owes an idle block, played at the next slot
       between frames, when the age is more than two ticks short
       (*Interface specification*, "Client transmit").
     - Testbench run ``offset``, whose egress clock is fast enough that a
       tick is lost within the run. It sees insertions between frames and
       no underrun.
     - Fixed
   * - DR13
     - The port clock mux could hang when the leg being left had no clock.
     - High
     - A detector on ``core_clk`` clears the enable of a leg that shows no
       edge for 32 core cycles.
     - Testbench run ``rate_change``, which changes a port's rate with the
       leg being left stopped, and boots a port in 25G with leg A never
       running.
     - Fixed
   * - DR14
     - One staging register left half a cycle for the cell write handshake.
     - High
     - Two staging registers in the cell writer. ``cell_wr_ready`` is one
       acceptance pulse per cell.
     - Testbench run ``workload``, in which every port offers cells back to
       back at the full 50G rate and the switch carries 0.78 G cells/s.
     - Fixed
   * - DR15
     - A reset of one side of the register bus hung AXI or returned stale
       data.
     - High
     - Each reset behaves as the *Interface specification*, "Reset
       behaviour", states.
     - Testbench runs ``core_reset`` and ``cfg_reset``, each with an access
       in flight at the reset and one in the first cycle after it ends.
     - Fixed
   * - DR16
     - The interface budgets did not say where their reference clock edge
       is.
     - Medium
     - Budgets count from the mean clock arrival at the port registers, and
       the *Integration notes* give the clock latency that the shim must
       see.
     - The sdc check of the early sign-off at both levels. The budget at the
       routed layout is open.
     - Fixed

Review of the egress buffer share
---------------------------------

The enlarged egress buffer and its share per client ("Egress buffer share" in
the *Fallback switch specification*) were reviewed in the same way, against
the requirements and the plan alone, with a model of the request round trip
at the port cycle. The round trip from a request to the cell's first block in
the current-cell register is 12 to 20 port cycles at 50G and 8.5 to 13 at
25G, plus 5.6 port cycles at 50G for each request served before it. A client
that holds ``S`` slots at full rate covers a round trip of ``8 * (S - 1)`` of
its own slots.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 24 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR17
     - At 50G and 6 clients, one client owns 40 of 48 calendar slots (share
       4) and five own one each, whose cells end together. Their five
       requests come just before the fast client's, and round robin serves
       them first. The fast cell arrives after 36 port cycles against the 24
       that four slots cover, and about two error blocks follow every slow
       cell. At 12 clients it is about 8.5.
     - High
     - Requests of clients whose share is above two and that have a cell in
       play are served before the others, in the dequeue requester and in
       the refill, with a round-robin turn for each level.
     - Testbench run ``faults``, port 1, the 40-of-48 calendar with five
       slow clients.
     - Fixed
   * - DR18
     - Two clients own 32 of 64 slots each and hold four slots. The calendar
       moves their slots to two other clients, whose shares rise to four
       while the first two keep theirs until their cells are played. The
       port then needs 18 of 16 slots, and the plan did not say what a
       request does without a free slot.
     - Medium
     - Slots beyond two come from a pool that the playout counts, one grant
       a port cycle while fewer than ``SHARE_POOL`` are in use, so that every
       client can reach two slots. A request without a free slot waits for
       the next calendar slot.
     - Testbench runs ``rate_change`` and ``playout``, which change the
       calendar under traffic.
     - Fixed
   * - DR19
     - After a reset or a faster calendar, the share follows only at the end
       of the next whole window, up to 128 port cycles later. A full-rate
       client at share 2 covers a round trip of 8 port cycles and underran
       at every phase at 50G in the model.
     - Medium
     - The share also follows the count of the window in progress once that
       count is larger.
     - Testbench run ``workload``, which starts every port at full rate
       after reset.
     - Fixed
   * - DR20
     - The floorplan text still gave two 64x64 egress and ingress macros and
       750 um² of macros, against 796 um² with the 128x64 egress macro. Above
       6 clients the block has 45 macros, not 37.
     - Low
     - The floorplan section is rewritten from the new layout's run.
     - The partition's floorplan run (``runs/20_egress_share_and_port_mends.rst``).
     - Fixed

The review also left the refill bandwidth open. A client that plays in every
slot refilled one word a cycle and so had no spare word for a deletion (V1).
The idle words of each cell are now marked on the core side, and each is
filled in the same refill cycle as a neighbouring word (V37).

Findings from verification
--------------------------

V1 to V3 came from the testbench work on the survivors of the mutation runs,
V4 and V5 from the project's own simulation checks (``tests/README.rst``),
V6 to V9 from listing the clock-domain crossings for the sign-off, V10 to
V12 from the top's third pass (``runs/16_top_third_pass.rst``), V13 to V16
from the top's fourth pass (``runs/17_top_fourth_pass.rst``), V17 to V19
from the fifth pass (``runs/18_top_fifth_pass.rst``), and V20 to V24 from the
fifth pass's whole runs and the trials of the clock network
(``runs/19_whole_runs_and_clock_trials.rst``), V25 to V29 from the layout
round of the egress share (``runs/20_egress_share_and_port_mends.rst``), and
V30 to V34 from the testbench runs and the layout round of the request turns
(``runs/22_request_turns_and_catch_up.rst``), and V35 to V42 from the
testbench runs and the layout round of the playout mends
(``runs/23_playout_lead_first_cell_and_refill.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - ID
     - Case
     - Severity
     - Status
   * - V1
     - A client that takes every slot of its port never deletes an idle
       block. On an egress clock 1% slow one deletion was owed and none was
       made, because the three blocks after the idle are never all in place
       while the refill copies one word a cycle. The delay then grows
       without bound, against "Client transmit" of the *Interface
       specification*.
     - High
     - Fixed. A deletion needs only the block after the idle block, and
       idle words are filled without a read. Testbench run ``faults``,
       ports 2 and 3, holds ``IDLE_DELETED`` to 20 within 1.5 us of a port
       reset that made the client late, at every slot of its port.
   * - V2
     - A calendar with every slot used and one client bunched (a 3/8 client
       in one burst beside five 1/8 clients) underruns with equal clocks. The
       bunched client's positions go unrefilled while it holds three resident
       cells, because the refill has no spare cycle. A 7/8 and 1/8 calendar
       on a 1% slow port behaves alike.
     - High
     - Open. The refill now serves fast clients first and fills each idle
       word with a neighbour. ``fullport`` and ``fullport_steady`` run a
       calendar of 48 cycles with every slot, or all but one, used at random
       places, but no run checks the 3/8 burst itself.
   * - V3
     - The assertion ``push_not_full`` in ``free_list`` fires at time 0 from
       some random start states, because it is not gated by the reset.
     - Low
     - Fixed. The assertions of the top are disabled while their reset is
       unknown.
   * - V4
     - The port clock mux gave high pulses of 61 to 531 ps when the rate
       select was written back before the legs had handed over, because
       each leg's synchronized copy of the other enable still read low and
       both enables rose (``mux-pulse``, at four of eight leg phases).
     - High
     - Fixed. The mux passes a new select to the legs at most once in 64
       core cycles. ``mux-pulse`` passes at all eight phases, with a
       shortest pulse of 640 ps.
   * - V5
     - The assertion ``head_sources`` in ``queue_manager`` fires at the
       first core clock edge of a four-state simulation from an unknown
       start, because ``disable iff (reset)`` does nothing while the reset
       itself is still unknown. It is the same weakness as V3.
     - Low
     - Fixed, as V3. ``make bench-wrap`` exits 0 in four states.
   * - V6
     - A leg's ``stopped`` flag clears its enable asynchronously and is
       released four leg edges after the leg restarts, while that leg's
       clock runs. The enable register can go metastable at the release, and
       it has half a leg period (at least 640 ps) to settle before the gate
       opens. If a leg restarts within the two or three core cycles that the
       stop detection needs, the clear can also cut a high phase of the gated
       clock. A release through two flops on the leg clock would remove both.
     - Medium
     - Open. Listed as an "other" crossing with this reason.
   * - V7
     - The segmenter reads ``client_queue`` when a finished cell is copied,
       not when its first block arrives. With the FIFO backed up, a cell can
       wait up to 16 cells after ``rx_enable`` is cleared, and a rewrite of
       the queue that the register map allows then misroutes it. The RTL
       should capture the queue with the first block, or the *Interface
       specification* should state a wait.
     - Medium
     - Fixed. The segmenter takes the queue with the cell's last block and
       keeps it with the completed cell. Testbench run ``faults``, port 7.
   * - V8
     - Right after a reset of a port domain, the port side can answer an old
       counter request while a new read changes ``counter_select``, which
       the port side may then sample as it changes. The core side discards
       that answer.
     - Low
     - Open.
   * - V9
     - The *Interface specification* says that a client whose ``tx_enable``
       is cleared plays out the cells that it holds, while the playout plays
       idle blocks, because its lookup needs ``tx_enable``. The static
       crossing entry of the client settings relies on the RTL's behaviour.
     - Low
     - Fixed. A disabled client keeps its slot decisions and release and
       plays out its cells. Testbench run ``faults``, port 6.
   * - V10
     - In shift the 96 configuration registers had no clock: the
       constraints disabled, as an unselected mux leg, the delay chain that
       the tree step puts behind the divider's test mux under the mux's
       name. Sign-off's constrained check failed on it, and flat timing of
       shift counted 96 unclocked pins.
     - High
     - Fixed in the constraints (only the mux cell's inputs count). The
       hold that the paths from the AXI slave to the register router then
       needed in shift came from V13, fixed in the fourth pass.
   * - V11
     - ``s_axi_wvalid`` drives a logic gate beside a repair buffer in the
       third pass's layout, already after placement, and sign-off's
       port_buffers check fails on it.
     - Low
     - Fixed in ``4a6ed0f``: the layout tool keeps every input port's
       buffer. Port buffers pass on the fourth pass's builds.
   * - V12
     - The top's hold repair pads every end that meets hold by less than the
       5 ps margin: an ECO round that finds 8 failing endpoints inserts 8,890
       buffers, and 35 endpoints took 5,777. The rounds still leave 6
       endpoints up to -15.2 ps at sign-off.
     - Medium
     - Fixed in ``288efb0`` and ``ad3dc04``: the tree step, the repair after
       global routing and every ECO round aim just under 0, which ends that
       padding. The ECO's layout rounds kept 5 ps in between (``c7ff08d``),
       until V15 was fixed at its cause.
   * - V13
     - The divider's test mux is one OA222 gate, in which the scan clock
       enters two inputs, and the delay chain that balances the
       configuration tree with the core tree in shift drove one of them.
       The repair after the tree step also removed every cell of the chain,
       since the layout mode passes no clock through the mux's scan inputs.
       In shift the configuration registers came 325 ps before the core
       registers, and the ECO's hold buffers on the paths into the register
       router cost 171 ps of setup in func50.
     - High
     - Fixed in ``eec913a`` (the chain drives every scan input) and
       ``2dd1c9a`` (its cells and nets are kept from later changes).
   * - V14
     - In the crowded bus band over the partitions the router took the core
       trunk's nets onto M2 to M4 when the repair after global routing had
       filled the band with hold buffers: the partitions' core pins came 70
       to 75 ps late, and the core clock's skew across the hierarchy rose to
       130 to 151 ps.
     - High
     - Fixed in ``ddac14f``: the trunk keeps to M5 to M7. Skew 75.5, 70.8
       and 77.6 ps on the third build of the fourth pass.
   * - V15
     - The layout tool's own extraction differs from the open extractor's,
       which sign-off uses, in more than the cut resistance (over the
       partition's nets 2% less resistance and 11% more capacitance). On
       the fourth pass's layout the flow met the repeaters' hold into
       ``u_port3`` by 8.6 ps at the fast corner, sign-off found -17.8 ps on
       113 endpoints, and the flow's timer on sign-off's parasitics gave
       -17.9 ps, with the required time 25.7 ps later and the data
       unchanged.
     - Medium
     - Fixed in ``cf8366f``: each ECO round of the top repairs against the
       open extractor's parasitics of its input. On the fifth pass's first
       build sign-off finds no hold miss besides the client and scan pins.
   * - V16
     - The top's bound on a crossing into a partition cannot bind at the top:
       the partition's timing view turns the path into a setup check against
       its port clock pin whose value credits the port clock tree (about
       -230 ps for ``time_gray`` and ``switch_ready`` at the slow corner), so
       the top's 639 ps bound admitted 778 ps to ``u_port7``'s pin, and flat
       timing found the whole path 15 ps over the core period.
     - Low
     - Fixed in ``b9698a7``: those two keep a share of 400 ps, so that the
       top's bound to the pin is 488.9 ps. Flat timing of the fifth pass's
       layout meets setup in func50 and func25 (+4.5 ps).
   * - V17
     - The flat check dropped the partition's bounds and hold waivers on its
       asynchronous inputs, and the top's exceptions to the partition pins do
       not reach a flat path. In shift it therefore timed the hold of
       ``switch_ready`` and ``time_gray`` into the partitions'
       synchronizers, which both levels waive (-93.2 ps on the fifth pass's
       second build).
     - Medium
     - Fixed in ``137a9ad``: they are applied through each copy's pins.
   * - V18
     - With the open extractor's SPEF of both levels, every flat timing
       session reports 96 drivers without parasitics.
     - Low
     - Examined on the fifth pass's layout: they are the top's alone (the
       partition has none), 92 unused read-data outputs of the three
       register files and four unused AXI address inputs, whose nets have
       no load. Sign-off's parasitics check, which counts loaded nets,
       passes at both levels.
   * - V19
     - The tree step balances the core clock on the layout tool's view of
       the routed trunk. On the open extractor's parasitics of the same
       layout the partitions' core_clk pins come about 10 ps later at the
       slow corner and 30 ps later at the fast corner, while the top's
       registers move by 2.5 ps. The partitions' registers then come 37 to
       49 ps (slow) and 76 to 85 ps (fast) after the top's mean, and the
       skew across the hierarchy is 102.2 ps at the fast corner. The
       partition's own insertion is the same on both extractions (107 ps at
       the fast corner).
     - Medium
     - Open. Traced further on the fifth pass's rebuild: the routed core
       trunk weaves between M6 and M7 through the bus band (75 to 95 vias
       on an edge, against 10 on the scan trunk), and its wires take 27 to
       36 ps an edge at both corners. The partitions' pins came at 456.7 ps
       (slow), which alone puts their registers 40 ps over the target. Four
       trial builds with an SLVT clock network and corrections measured on
       the open extractor's parasitics followed. The fourth met the targets
       (at most 610.8 ps, skew 39.3 ps slow and 39.2 ps fast) and the flat
       timing of func50 and func25. That SLVT network is the top's
       default from the layout of the egress share on. On that wider top
       the skew meets (86.2 ps at the fast corner), but the partitions'
       registers still come at up to 651.4 ps at the slow corner, because
       the routed core trunk lags the estimate by 35 to 55 ps more than the
       trial measured (``runs/21_partition_signoff_and_slvt_clocks.rst``).
       On the layout of the request turns the partitions' registers come at
       593.6 to 605.4 ps, a top register at 625.1 ps (0.3 ps over), and the
       skew is 39.2 ps at the fast corner. Over three builds of the same flow
       the routed trunk's lag over the tree step's estimate at the fast
       corner was 107, 93 and 65.5 ps, so no fixed allowance in
       ``config.mk`` holds the trunk within a few ps. The trunk needs routes
       fixed on its layers (``runs/22_request_turns_and_catch_up.rst``).
       On the layout of the playout mends the trunk came later at the slow
       corner: the partitions' registers come at 608.5 to 619.5 ps, the
       insertion reaches 640.0 ps and the skew 70.5 ps at the fast corner
       (``runs/23_playout_lead_first_cell_and_refill.rst``). On the layout
       of the refill order the routed trunk reaches the east partitions'
       core_clk pins about 37 ps after the west ones, their registers come
       at up to 651.8 ps, and the tree step left no delay buffer on the
       partitions' branch to take out
       (``runs/24_refill_order_and_request_bound.rst``).
   * - V20
     - In shift the paths inside a partition from core-clock registers to
       port-clock registers, and those the other way, start and end on the
       top's two trunks, whose derates are not common. Flat timing of the
       fifth pass puts their hold slack at about -20 ps plus the lead of the
       scan_clk pins over the core_clk pins for the first kind, and about
       -9 ps less that lead for the second, so no alignment of the pins
       meets both. The partition alone, with ideal pins, meets both.
     - Medium
     - Open. It needs hold margin for these crossings inside the partition,
       or one trunk for both pins in shift. The allowance for the core
       trunk's routed lag at the fast corner went from 65 to 98 ps, measured
       on the layout of the egress share, where the scan pins led by 38 ps
       and the miss was -61.5 ps. On the layout of the request turns the
       trunk came out faster (V19), the scan pins followed the core pins by
       28 ps, and the paths from core-clock to port-clock registers miss by
       -53.2 ps (``runs/22_request_turns_and_catch_up.rst``). On the layout
       of the playout mends the scan pins follow by 1.6 to 27.8 ps and the
       miss is -45.4 ps
       (``runs/23_playout_lead_first_cell_and_refill.rst``). On the layout
       of the refill order the miss is -33.8 ps at the slow corner and
       -33.2 ps at the fast corner
       (``runs/24_refill_order_and_request_bound.rst``).
   * - V21
     - In shift the configuration registers come 71 ps (slow) and 31 ps
       (fast) after the core registers on the fifth pass's layout, because
       the tree step balances the scan chain ahead of the divider's test mux
       on its estimate at the fast corner. Hold repair in shift then puts
       delay on the AXI and register-router paths into them, which costs
       their setup in the functional modes.
     - Medium
     - Fixed with the SLVT clock network, which takes the lag measured at
       the fast corner off the chain's target. On the landing layout the
       top's sign-off meets setup by +13.8 ps and flat timing of func50 by
       +7.7 ps (``runs/21_partition_signoff_and_slvt_clocks.rst``).
   * - V22
     - The walk that finds a tree's leaf nets for the memories' clock pins
       passes buffers and inverters by name and stops at the tree builder's
       clock inverters (``CKINVDC``). On the fifth pass's layout one of them
       stands at the second level of the top's tree, so the memories near
       its quarter hang on leaves further away.
     - Low
     - Open on the landing layout (the memories' clocks are at 604.8 to
       642.2 ps at the slow corner). In a trial with two such inverters the
       ten cell memories hung on one leaf net and the last was clocked at
       812 ps. The walk was mended in the trials; the partition's tree has
       none, and its layout came out byte for byte the same.
   * - V23
     - The ``limits`` run of the testbench fails with 9 of 20 other
       testbench seeds, at the limited queue 15, with "played ... before its
       delay": after cells are dropped there the client is ahead of its
       delay, and the hold model allows only 3 ticks after an inserted idle.
     - Medium
     - Fixed. The hold model holds a cell to its delay only after an
       underrun, as the *Interface specification* does, and the bench runs
       seeds 3 and 5 beside the default seed. Every run passed on seeds 1 to
       6.
   * - V24
     - Two mutants survive every testbench run: a bit of ``free_map`` in the
       segmenter's ``spare_valid`` and the parity of the ingress FIFO's
       release pointer. Both act only when a port runs out of assembly
       units, which needs the core side stalled while the port receives at
       full rate, outside the clocks that the specification allows.
     - Low
     - Open. A testbench run that stops ``core_clk`` for 300 ns caught both
       and was taken out again, because it tests outside the specification
       and has not been run on the netlists.
   * - V25
     - Five mutants of the partition survive: the egress macro's read enable
       stuck at 1, bit 0 of the requester's second tracked slot, the reset
       value of leg B's edge detector, the refill's turn among priority
       clients, and client 0's deletion look-ahead. The first changes only
       reads that the playout never uses. The second and third need an
       answer latency or a core reset shorter than the design gives.
     - Low
     - Fixed in the testbench. The ``deletion`` run plays a late slow
       client 0 and the ``priority`` run two priority clients on one port,
       and each catches its mutant. 27 of 30 are caught (90%), and the
       first three survive (``runs/21_partition_signoff_and_slvt_clocks.rst``).
   * - V26
     - The leg enable net of the port clock mux reaches 332 ps of slew at the
       slow corner against 320 ps. Case analysis holds the enables in every
       mode, and the layout's repair did not buffer the net.
     - Low
     - Fixed. The partition's first ECO round buffers the net, and the
       electrical check passes (``runs/21_partition_signoff_and_slvt_clocks.rst``).
   * - V27
     - A client on every slot of its port that catches up after a port
       reset deletes about 87 idle blocks a microsecond, but underruns about
       53 times on the way, because deleting one block a cell uses cells
       faster than its lead of three cells covers the round trip.
     - Medium
     - Fixed. While its last compared cell was late, a client's lead counts
       one block more for each cell ahead, and a late first cell waits until
       its requests have settled. Testbench run ``catchup``, which fails on
       ``076826a`` with 35 underruns.
   * - V28
     - The dequeue requester keeps one round-robin pointer for both priority
       levels, so among slow clients the lower numbers are served first
       after each fast request, and the last slow client of a port got no
       turn. A fast client that held every cell of its queue also asked
       again at the priority level after each empty answer, and three such
       clients took every calendar slot of a 25G port.
     - High
     - Fixed. Each level keeps its own turn, and an empty answer drops a
       client to the round-robin level until a cell comes. Testbench run
       ``turns``, and ``make bench-clients12`` for the 25G case.
   * - V29
     - The port clock can give a runt at power-on, before the port domain
       enters reset, if all eleven delay flops of the leg B clear or both leg
       enables power up set with both legs running. It is never seen after
       a reset.
     - Low
     - Open. No check covers power-up before the first reset.
   * - V30
     - A deletion of a cell's block 7 plays the next cell's first block in
       the same slot, and the wrap cleared that cell's comparison, so a late
       client deleted in only every other cell of such a stream.
     - Medium
     - Fixed. The head's comparison is taken in the slot of such a
       deletion. Testbench run ``boundary``.
   * - V31
     - At 12 clients, with a 25G port's every slot used and streams without
       idle blocks, the first cells of the one-slot clients 3 to 10 start
       300.7 and 423.6 ns after their delay. Every later cell keeps that
       lateness, because no idle block can be deleted. The first cells of
       eight clients complete together and each is released only once all
       of it is copied, which the refill does after the fast clients' reads,
       so the lateness comes most likely from the refill at the start.
     - Low
     - Fixed. A client whose share is two and whose slots are not close is
       released once its next block is in place, and the refill serves the
       client whose next free word is needed soonest. ``make
       bench-clients12`` passes, the one-slot clients of the 25G port at
       most 135.3 ns late against 171.8 ns allowed
       (``runs/24_refill_order_and_request_bound.rst``).
   * - V32
     - The testbench's count of deletions in late cells expects one deletion
       in every late cell that holds an idle block and credits a deletion to
       the last idle block of a run. Where a deletion of a cell's block 7
       plays the next cell's first block and that block is idle, the next
       cell has nothing left to delete, and a window that opens inside a run
       of idle blocks can count one too many or too few. Run alone, the
       check fails on the mended RTL for ``catchup`` at seeds 2, 4, 5 and 7
       (431 deletions in 435 cells at seed 2) and for ``leadwrap`` at seeds
       4, 5, 10, 11, 12 and 13, with no underrun. Counted by the rule of
       "Client transmit" from the played blocks, the deletions equal the
       rule's count (234 of 234 at ``leadwrap`` seed 7).
     - Low
     - Fixed. The testbench counts the deletions by the rule from the blocks
       played, gap by gap. ``leadwrap`` and ``catchup`` pass alone at every
       seed from 1 to 16, and the count fails on copies of the RTL that
       delete one too many or one too few
       (``runs/24_refill_order_and_request_bound.rst``).
   * - V33
     - In shift the partition's core-clock ports are budgeted against the
       scan clock's mean arrival over all its registers, the port-clock
       registers included, which lie about 100 ps later than the core
       registers that the top drives and samples them with, so the outputs
       need hold delay in shift that the top does not ask for. The ECO's
       shift round of this layout inserted 1,701 hold buffers on 730
       endpoints, the outputs ``cell_wr_data`` among them, and in a first
       build of the same round three hold buffers left ``cell_wr_data[47]``
       7.9 ps short of setup in func50.
     - Low
     - Open. The budgets of the core interface in shift need a reference on
       the core tree.
   * - V34
     - With the ``priority`` pattern on all eight ports at once, each port
       fed by its neighbour, and run alone, client 2 of port 4 underruns
       once at its second cell, about 120 ns after it starts. Its lead of
       four slots of twelve cycles equals the worst round trip of 48 port
       cycles, so it has no margin at the start. The ``priority`` entry of
       the sign-off keeps the pattern on port 0 alone.
     - Low
     - Open. Seen in a trial of the testbench that was not kept, because it
       caught only one of the three surviving mutants it aimed at.
   * - V35
     - A late client added one block for each cell ahead to its ``lead`` in
       eight bits, so a ``lead`` of 254 or 255 wrapped and the client asked
       for one cell at a time. With ``lead`` 255 it underran 63 to 64 times
       in 4 us after a port reset.
     - High
     - Fixed. The sum has nine bits. Testbench run ``leadwrap`` (``lead``
       254 is not run).
   * - V36
     - A held first cell that was complete before it fell due counted as
       late when the client's next slot came more than two ticks after the
       due time, and then waited for the client's requests. Clients on one
       slot in twelve at 25G started their first cells 64.0 to 104.1 ns
       past their delay, and stayed late on streams without idle blocks.
     - High
     - Fixed. The age of the current cell is compared in every cycle, and
       only a cell that is in place once it is already late waits for the
       requests. Testbench run ``firstslot``.
   * - V37
     - An idle word filled alone took a refill cycle of its own, so on a
       port whose slots were all or nearly all used the refill had no cycle
       to spare, and the client served last underran inside frames with its
       head cell resident.
     - High
     - Fixed. The refill fills the lowest free position with the next one
       whenever either holds the idle block, and a single free position
       that could form such a pair waits for the next played block.
       Testbench runs ``fullport`` (after a port reset) and
       ``fullport_steady``.
   * - V38
     - At 12 clients, ``fullport_steady`` at seeds 1 and 4 has client 0 (40
       of 48 slots, ``lead`` 24) run out of resident cells with two requests
       out and its share of four held, and play one error block inside a
       frame. Its lead covers 24 port cycles where its slots come back to
       back, against a round trip of 25.6 port cycles with the other
       priority client's request ahead, so the run is at the edge of the
       rule. Seeds 2 and 3 pass, and at 6 clients every seed from 1 to 16
       passes.
     - Low
     - Open. On the RTL of the refill order, ``fullport_steady`` at 12
       clients still underruns once at seed 1 and ``fullport`` at seed 3, of
       seeds 1 to 8, each with one error block of client 0. Not part of the
       sign-off's bench.
   * - V39
     - ``fullport`` checks underruns only, and ``fullport_steady`` counts
       only error blocks and ``UNDERRUNS``, because the testbench cannot
       tell an owed idle block from an underrun between frames on a client
       that is not late. One-slot clients, whose slots lie 8.6 ticks apart,
       insert and delete idle blocks in turn around their delay (six
       ``IDLE_INSERTED`` in 5 us on both RTLs), which the two-tick rule
       allows.
     - Low
     - Open.
   * - V40
     - At 12 clients a run that is the first test of its simulation writes
       ``QUEUE_LIMIT`` 0 to queues 48 to 95, because the testbench sets up
       only as many queues as the previous test had. ``bench-clients12``
       runs ``turns`` first and is not affected.
     - Low
     - Fixed. The testbench clears every queue before each test.
   * - V41
     - On the layout of the playout mends the tree step hung the two flops of
       ``u_cfg_reset_sync``, placed at the north edge near ``cfg_rst_n``, on
       the leaf buffer of the AXI slave's flops about 225 um away, and their
       clock pins see 96.0 ps of slew at the typical corner against 60 ps.
     - Medium
     - Mended in the layout of the refill order. The clock tree's preparation
       places the two flops beside the configuration registers, so they share
       the cluster's leaves (``runs/24_refill_order_and_request_bound.rst``).
   * - V42
     - Flat timing counts the ``cfg_phase`` output's budget from the mean
       clock arrival over both levels, and the top's own timing from the
       mean over the top's registers. On the layout of the playout mends the
       output meets at sign-off by +36.5 ps and misses flat by 38.9 ps at the
       slow corner. Its register is clocked at 675.5 ps with the late derate,
       23 ps later than on the layout before, and its path to the port runs
       through twelve repeaters.
     - Medium
     - Mended in the layout of the refill order. The clock tree's preparation
       places the ``cfg_phase`` register and its repeaters by the pin, and the
       register's data path from the divider takes the whole core period
       (``runs/24_refill_order_and_request_bound.rst``).
   * - V43
     - With every slot of a 50G port used at 12 clients, every client late
       after a port reset, and six one-slot clients whose cells run out and
       that then poll every 8 port cycles, the port's requests fill every
       calendar slot. ``latecatchup12`` then has a 4-slot client, whose
       answers take 125 to 168 port cycles, play the error block or an
       inserted idle block at 5 of 8 seeds on the RTL of the refill order (6
       of 8 on ``c321f06``), and at seed 7 the 16-slot client as well. The
       polls of the one-slot clients are below the rule's ``18.2 * k`` port
       cycles, which is given for a full-rate client only.
     - Medium
     - Open. The polls take the calendar slots that the 4-slot clients' own
       requests need. A trial in which only requests of clients with a cell
       in play became due, after four priority requests, left a one-slot
       client's polls after an empty answer waiting past its delay in
       ``refill12``. A separate turn for such requests needs a level from the
       playout that no longer fits the partition's core at 54%.
   * - V44
     - "Client transmit" bounds the round trip of a request below the
       priority level by ``2B + 6`` requests, 154.4 port cycles at 50G for
       nine such clients. Sixteen slots in a row of a client with 4 of 48
       slots last 144 port cycles, so a ``lead`` of 16 covers that client
       only with eight clients or fewer below the level.
     - Low
     - Open. The bound is a worst case, in which every client below the
       level waits through eight priority requests at once.