Design review
=============

Each row is a fault in the plan of the fallback switch that a review showed
with a worked case. The fixes are part of the *Fallback switch
specification* and the *Interface specification*. No testbench or layout run
exists yet, so every check below is planned.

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
     - Planned: the queue manager pipeline model with a full group and a
       one-word free list, and testbench run ``limits``, which fills one
       group while the other is read.
   * - DR2
     - With ``port3_rst_n`` low at boot, a write of ``rate_select`` never
       completed, and AXI, holding its ready low, blocked the other ports and
       the top. Each port reset also restored leg A.
     - High
     - The partition registers, ``rate_select`` included, are reset by
       ``core_rst_n`` only. An access to a port domain in reset completes at
       once with SLVERR. Only ``cfg_rst_n`` holds the AXI ready signals low.
     - Planned: testbench run ``reset_port``, which configures a port in
       reset, reads its counters, and checks that the other ports and the
       top answer meanwhile.
   * - DR3
     - A core reset alone took the egress write pointer from 11 to 0 against
       a read pointer of 9, and the port side saw 7 stale cells. The ingress
       read pointer reset made the core side send 6 old cells, a request
       toggle was lost, and timestamps referred to the old time base.
     - High
     - ``core_rst_n`` also resets the port domains, which leave reset after
       the free lists have refilled.
     - Planned: testbench run ``reset_core``, a core reset in mid-traffic
       after which no stale or repeated cell appears and every client
       resumes.
   * - DR4
     - A client that got an empty answer, or had no cell after reset, never
       asked again, because its only trigger was its current cell falling to
       ``lead``. Its queue filled to the limit.
     - High
     - A client without a cell asks once every ``poll`` port cycles until it
       gets one.
     - Planned: testbench run ``empty``, in which a client's input pauses
       longer than its delay and then resumes, and the first cells after
       each reset in ``reset_core`` and ``reset_port``.
   * - DR5
     - Round robin could answer one port in consecutive cycles, but its
       egress FIFO needs 8 cycles to write a cell, and a cell was
       overwritten. With eight requests at once the last waited 7 cycles,
       15 in all against the bound of 10.
     - High
     - A fixed dequeue calendar. Port ``n`` requests only in core cycles
       whose count modulo 8 is ``n``, and a request reaches its first word in
       8 cycles.
     - Planned: the assertion of the bound in testbench run ``workload``,
       and testbench run ``burst``, in which every client of one port
       requests at once.
   * - DR6
     - With 16 cell regions copied at one word a cycle, 12 equal clients
       started together needed 22 regions and 10 clients needed 18, and
       blocks were lost.
     - High
     - 64 two-word units with a free map, four unit numbers for each filling
       cell, units freed as they are copied. Peak use is 49 of 64 at 12
       clients.
     - Planned: testbench run ``clients12``, built with ``CLIENTS`` at 12,
       all clients started within one window and no block dropped.
   * - DR7
     - With one cell requested or waiting per client, a 50G client's round
       trip of about 19 ns against a cell time of 10.24 ns capped it near
       27 Gb/s. With eight 6.25G clients, loading the FIFO head in order made
       140 of 320 blocks miss their slots.
     - High
     - Egress slots are reserved and released in any order. The playout
       refills each played position from the client's oldest resident cell,
       and a client may have three cells requested or resident.
     - Planned: testbench runs ``workload`` and ``func25`` with one client at
       the full port rate, and ``mixed`` with eight equal clients, each
       counting no underrun in steady state.
   * - DR8
     - With 7.1 ns ticks a 50G client's cells carried the timestamps 0, 2, 3
       and 5. Checking the release on every cell held cells by 4 ns, then
       deleted idles, and inserted idles inside frames.
     - Medium
     - The release is checked only on the first cell after a start, a reset
       or an underrun. The playout acts on an age more than two ticks off,
       and inserts or deletes idles only between frames.
     - Planned: testbench run ``workload`` counts no insertion or deletion
       after start-up, and testbench run ``drift``, with a slow egress clock,
       sees deletions only between frames.
   * - DR9
     - A divider balanced with the core sinks at 595 ps put the cfg sinks
       near 800 ps against 420 ps. Without a bypass the AXI side shifted at
       20 ns.
     - Medium
     - The divider is clocked from a tap near the core root and left out of
       the CORE balance, and its target counts from the ``core_clk`` pin.
       Hold repair on cfg-to-core paths is budgeted. A test mux follows the
       divider.
     - Planned: the insertion delay of ``cfg_clk`` in the top's clock tree
       run, and the scan shift simulation through the chain that holds the
       AXI side.
   * - DR10
     - From ``u_port0`` to the far slice the write path is about 650 um
       through three mux levels, about 600 ps of the 650 ps that is left.
     - Medium
     - Registers at the merge points of the write mux tree.
     - Planned: placed timing of the top at the slow corner.

All ten are fixed in the specification. The first review also checked these
items and found them sound: the link loop (about 300 ps spare), the client pin
timing at 50G, the north-edge pin count, the partition area, the cell count
near 24,900 at 8 clients, the field widths for 6 to 12 clients, the wrap of
the time base, the minimum pulse of the port clock mux and the partition's
share of the IR drop.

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
     - None in this netlist. The partition keeps eight slots.
     - Planned: testbench run ``egress_slots``, which stays on the pending
       list while the case is open.
     - Open
   * - DR12
     - Nothing corrected a shrinking playout delay. With an egress clock
       100 ppm fast, a client underran inside a frame every 20 ms.
     - High
     - At each slot between frames the playout compares the age of the next
       cell with the set delay, and plays an idle block when the age is more
       than two ticks short (*Interface specification*, "Client transmit").
     - Planned: testbench run ``drift`` with a fast egress clock, its offset
       raised so that a tick is lost within the run, counting insertions and
       no underrun.
     - Fixed in the specification
   * - DR13
     - The port clock mux could hang when the leg being left had no clock.
     - High
     - A detector on ``core_clk`` clears the enable of a leg that shows no
       edge for 32 core cycles.
     - Planned: testbench run ``rate_change``, which stops leg A before the
       switch to leg B, and the four-state simulation of the mux.
     - Fixed
   * - DR14
     - One staging register left half a cycle for the cell write handshake.
     - High
     - Two staging registers in the cell writer. ``cell_wr_ready`` is one
       acceptance pulse per cell.
     - Planned: partition timing of ``cell_wr_*`` at the slow corner, and
       testbench run ``workload``, in which the ports offer cells back to
       back.
     - Fixed
   * - DR15
     - A reset of one side of the register bus hung AXI or returned stale
       data.
     - High
     - Each reset behaves as the *Interface specification*, "Reset
       behaviour", states.
     - Planned: testbench runs ``reset_cfg`` and ``reset_port``, each with an
       access in flight at the reset and one in the first cycle after it
       ends, and testbench run ``axi``.
     - Fixed
   * - DR16
     - The interface budgets did not say where their reference clock edge
       is.
     - Medium
     - Budgets count from the mean clock arrival at the port registers, and
       the *Integration notes* give the clock latency that the shim must
       see.
     - Planned: the port budget check of sign-off timing at both levels on
       the first routed database.
     - Fixed
