Request turns, catch-up and the comparison after block 7
=========================================================

Three faults at the client transmit ports of ``076826a`` lost frames or left
a client behind its delay. This round adds a testbench run for each, mends
the RTL, corrects the top's allowance for the routed core trunk at the fast
corner, and rebuilds both levels with ``NUM_CORES=4``. The RTL is that of
``b293e09``.

Testbench runs
--------------

Each run was written from the *Interface specification*, "Client transmit",
and the *Fallback switch specification*, "Egress buffer share", and each
fails on ``076826a``.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - ``076826a``
     - ``b293e09``
   * - ``turns``
     - 50G pair, calendar of 48 cycles, client 0 on 40 slots with lead 24,
       clients 1, 2, 3 and 5 on one slot each, no idle blocks, delays of the
       receive time plus 320 ns
     - client 5 plays 0 of 12 cells due in 6 us, 16 cells queued
     - every client plays every block due, no underrun
   * - ``bench-clients12``
     - ``turns`` at 12 clients, with a 25G pair beside it: clients 0 to 2
       on 16, 8 and 8 slots, clients 3 to 10 on one slot, client 11 on four
       slots with lead 8
     - client 11 plays 0 of 24 cells, 32 queued, four other clients short
     - every client plays every block due, client 11 at most 87.0 ns late,
       but clients 3 to 10 start 300.7 and 423.6 ns late (V31)
   * - ``catchup``
     - one full-rate 50G flow, delay 40 ticks, lead 24, the egress port held
       in reset for 1 us with about 120 cells left queued
     - 15 underruns inside frames and 20 between them in 4 us
     - no underrun, one deletion in every late cell with an idle block
   * - ``boundary``
     - one flow on one slot in eight, every cell ending on its idle block,
       the egress port reset for 1 us
     - 20 deletions in 39 late cells
     - one deletion in every late cell

The new runs join the sign-off's bench entries as
``+test=playout,deletion,priority,turns`` and ``+test=faults,catchup,boundary``.
Every entry passes on ``b293e09``. Run alone at seed 1, ``catchup`` counts
441 deletions in 443 late cells with an idle block, one more miss than it
allows (V32).

Cause and mend
--------------

The dequeue requester kept one round-robin turn for both priority levels.
After each request of a fast client, the slow clients numbered just above it
came first, and the last slow client of the port never got a turn. Each
level now keeps its own turn. A fast client that holds every cell of its
queue also asked again at the priority level after each empty answer, and at
25G three such clients took every calendar slot. A client now loses the
request priority after an empty answer until a cell comes. The refill keeps
its own levels.

A late client deletes one idle block a cell, so a lead counted in blocks
covers fewer slots than it names, and at 50G three cells of seven slots only
just cover the round trip of 20 port cycles. While the last cell compared was
late, the lead now counts one block more for each cell requested or resident
and for an owed deletion. The first mend passed ``catchup`` alone but
underran once in its sign-off entry, 38 ns after the release: a late first
cell was released at once, while the client's share still stood at two after
the reset. A late first cell now waits until the client's requests have
settled or one was answered empty.

A deletion of block 7 plays the next cell's first block in the same slot,
and the wrap cleared that cell's comparison. The head's comparison is now
taken in the slot of such a deletion.

The partition's whole run on ``b480c09`` failed its crossings check, because
the request priority reached the core clock's synchronizer through an AND of
two registers. ``b293e09`` gives it a register of its own.

Receive to queue
----------------

The *Interface specification* now gives the longest time from a cell's last
block to its queue at the top. The count runs from the port clock edge that
registers the cell's eighth block in the segmenter to the core clock edge at
which the queue manager links the cell. It was derived stage by stage from the
RTL at ``076826a``, whose ingress path this round leaves unchanged, and
measured with a monitor added to the testbench for the purpose and not kept.

.. list-table::
   :header-rows: 1

   * - Part
     - 50G
     - 25G
   * - Port side: decode, queueing behind the port's other five finished
       cells (35 port cycles), eight reads, FIFO write and commit
     - 48 port cycles, 69.1 core cycles
     - 48 port cycles, 138.2 core cycles
   * - Core side: synchronizer, eight FIFO reads, output register, up to
       eight cycles of write arbitration, pair and quad registers, link
     - 28 core cycles
     - 27 core cycles
   * - Bound
     - 97.1 core cycles (86.3 ns)
     - 165.2 core cycles (146.9 ns)
   * - Measured maximum (workload, func25, mixed)
     - 84.3 ns
     - 143.6 ns

The arbitration wait comes from a cycle model of the eight cell writers and
the write arbiter, which reproduced every link time of the three runs, and
not from a proof. Write holds, which need more than 256 cells in one bank
group, are left out. At 12 clients the queueing behind the port's other
cells gives 158 and 287 core cycles.

Layout
------

The top's tree step aimed the partitions' scan_clk pins 5 ps ahead of their
core_clk pins at the fast corner. On the landing layout of ``076826a`` the
routed core pins came at 325.1 ps and the scan pins at 287.1 ps, 38 ps ahead,
and flat hold in shift missed by 61.5 ps on the crossings inside the
partitions (V20). ``CORE_TRUNK_ROUTING_FAST`` goes from 65 to 98 ps.
The rebuilt top shows that no fixed allowance holds. The tree step's
estimate of the core pins at the fast corner stayed at 218 to 219 ps on
three builds of the same flow, but the routed pins came 107, 93 and 65.5 ps
later (the egress share's layout and this round's two builds). On the landing
layout the core trunk came out fast, the scan pins followed the core pins by
28 ps, and the paths from core-clock registers to port-clock synchronizers
inside the partitions miss hold in shift by 53.2 ps, short of the 44.0 ps
aimed for (V20). The same trunk put the core clock's insertion at 625.1 ps,
0.3 ps over, and its skew at 39.2 ps (V19).

Both levels were built twice in this round. The first top build met flat
hold in shift to -35.5 ps (fast) and -20.4 ps (slow), but its partition
failed the crossings check, and the rebuild on ``b293e09`` is the landing
layout. Its top ECO took five rounds: the first found the read answer into
``u_port7`` and ``u_port0`` 174.3 ps short on the open extractor's
parasitics, and the fourth met setup by +1.3 ps and hold by +9.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Egress share (``076826a``)
     - Request turns (landing)
   * - Partition cells, synthesized
     - 54,021
     - 54,179
   * - Partition sign-off setup / hold
     - +7.7 / +8.1 ps
     - +13.5 / +6.4 ps
   * - Flat setup, func50 slow
     - +7.7 ps
     - +2.8 ps
   * - Flat hold, func50 fast
     - +5.9 ps
     - +8.7 ps
   * - Flat hold in shift, slow / fast
     - -16.5 / -61.5 ps
     - -53.2 / -53.0 ps
   * - Scan pins after core pins, fast
     - -38.0 ps
     - +27.9 ps
   * - core_clk insertion, slow (max / mean)
     - 651.4 / 625.8 ps
     - 625.1 / 601.4 ps
   * - core_clk skew, slow / typical / fast
     - 66.5 / 77.5 / 86.2 ps
     - 31.5 / 31.5 / 39.2 ps
   * - Top cells, SLVT share
     - 80,695, 25.6%
     - 77,066, 26.5%

Sign-off
--------

``signoff run signoff/fallback_port.toml --record -j 8`` on ``b293e09`` gave
SIGNOFF PASS with 27 checks in 2,734 s::

  PASS  crossings    29 of 29 items passed
  PASS  slack        63 of 63 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS fallback_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +13.5 ps (``cell_rd_data[1]`` into the requester's payload), hold
+6.4 ps, the drop 0.94% (VDD) and 0.92% (VSS), coverage 99.1% of lines and
99.2% of branches, and 27 of 30 mutants and 16 of 20 in control are caught.
The run on ``b480c09`` had failed only its crossings check.

``signoff run signoff/fallback_switch.toml --record -j 8`` on ``b293e09``
gave SIGNOFF FAIL in about 2 h 14 min::

  OPEN  slack        31 of 54 items passed
  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  SIGNOFF FAIL fallback_switch (not signed off): 27 passed; failed: mutants; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Slack misses only on the partitions' client and scan pins, under the four
``tool:`` rows, which were tried again and fail as before. Among the other
endpoints in the timer's lists, setup meets by +1.0 ps (``u_port7/cell_rd_data[541]``,
slow) and hold by +9.0 ps (``u_port4/reg_wdata[6]``, fast). The drop is 1.76%
(VDD) and 1.95% (VSS), coverage 99.3% of lines and 99.1% of branches, and the
control mutants 17 of 20.

The RTL change drew a new set of top-level mutants, and five of 30 survive.
Two are reset values that the logic overwrites before any use
(``u_axi_lite_slave.aborted`` and bit 0 of ``u_port2``'s ``counter_select``),
which the check does not try to prove equal at this size. Three have no run
that shows them: bit 0 of the choice in ``u_port3``'s urgent-level request
turn, bit 59 of ``u_port5``'s segmenter free map and the parity of
``u_port2``'s ingress release pointer. A trial of the ``priority`` run with
its pattern on all eight ports caught the control survivor in ``u_port4``'s
refill turn but not the request turn, and was not kept (V34). The miss stands
in ``signoff/pending``. The mutants row was added after the run had started,
so the run counts the check as failed and not as open.

Other checks
------------

On the landing layout, in a clean clone at ``97d7b1c`` with an empty HOME,
``make ci`` passed in 1,378 s with ``NUM_CORES=4``. The scan shift of both
levels (4 and 36 chains), the cell checks (SLVT 0.8% and 26.5%), the mux
pulse and reset checks and ``bench-wrap`` pass, each ``-fails`` twin reports
its miss, and ``make bench-clients12`` fails (V31). The partition's clock
check with ``FLAT_LEVEL=fallback_port`` passes: core insertion 200.8 ps mean,
legs A and B 405.7 and 402.9 ps, skew 12.2 ps.

Both ECO edit scripts still run. The partition's buffer on the leg B enable
and the top's delay on ``u_port4/cell_rd_data[525]`` were not tried without,
so it is not known whether this layout needs them.
