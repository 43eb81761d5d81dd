Refill order and request bound
==============================

Three faults at the client transmit ports of ``c321f06`` played error blocks
inside frames on inputs that the *Interface specification*, "Client
transmit", allows. This round adds a testbench run for each, mends the
playout and the dequeue requester, and rebuilds both levels with
``NUM_CORES=4`` on a new machine, from an empty build folder. The RTL is
that of ``7b7ed94``, the testbench that of ``1f14b7a``, and the top's ECO edits
those of ``5dc30c1``.

Testbench runs
--------------

The runs were written from "Client transmit" and the *Fallback switch
specification*, "Egress buffer share", with the delays of the rule in
"Client transmit". Each egress client is fed by one ingress client on the
same calendar.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - ``c321f06``, seeds 1 to 8
     - ``7b7ed94``, seeds 1 to 8
   * - ``resetrelease``
     - 25G pair, clients on 17, 13, 7, 4, 1 and 1 of 48 slots, ``lead`` 16,
       the egress port held in reset for 1 us three times, each release
       checked for 2 us, placements from a table of draws
     - fails at all 8, one underrun each, on the 13- or 17-slot client
     - passes at all 8, and at seeds 9 to 16
   * - ``refill12``
     - 12 clients, 50G and 25G pairs, clients on 16, 8, 8, 4, 2 and seven
       times 1 of 48 slots, leads 24, 24, 24, 17, 13 and 11, random frames
       without idle blocks, no reset
     - fails at all 8, the 4-slot client of the 50G pair with 1 to 10 error
       blocks
     - passes at all 8, and at seeds 9 to 16
   * - ``latecatchup12``
     - 12 clients, 50G pair with every slot used, clients on 16, 8, 8, 4,
       4, 2 and six times 1, ``lead`` 16, the egress port held in reset for
       1 us from 2.15 us, checked for 4 us from 0.5 us after the release
     - fails at 6, a 4-slot client
     - fails at 5, and at 11 of seeds 1 to 16, a 4-slot client or at five
       seeds the 16-slot client (V43)

With the reset at 2.0 us, as first written, ``latecatchup12`` passed on
``c321f06`` at all 44 seeds tried, because the one-slot clients came back
too late to run out of cells inside the window and the port never filled
its request slots. From 2.15 us the reset drops the next cell that those
clients had fetched, they poll from early in the window, and requests fill
every calendar slot, as in the fault's description (42 to 43 requests in 42
slots). The run stays in and fails on the landing RTL.

The testbench's count of deletions now follows the rule of "Client
transmit" on the blocks played, gap by gap (V32). ``leadwrap`` and
``catchup`` pass alone at every seed from 1 to 16, on ``c321f06`` and on
``7b7ed94`` (212 deletions where the rule makes 212 at ``leadwrap`` seed 7),
and the count fails on scratch copies of the RTL that keep a deletion owed
after the skip (326 made against 185) or never delete a late cell's idle
first block (429 against 441). ``resetrelease`` joins the sign-off's entry
``+test=underrun,rate_change,resetrelease`` at both levels, and
``make bench-clients12`` runs ``turns``, ``refill12`` and ``latecatchup12`` at
seed 1, where all three pass.

Cause and mend
--------------

The refill served the clients at the priority level first and each level in
turn. A client below the level waited for every free position of the fast
clients, and on a full calendar its word came after its slot. It now serves
the client whose first free position is needed soonest: the words ahead of
that position times the client's slot spacing. The spacing is the share
window over the client's slot count, or the gap before its last slot where
that is shorter, so that a run of slots is served as fast as it plays. The
product is taken as a sum of base-two logarithms in quarters, compared in
halves. A first form, a 13-bit product from a reciprocal table with a
registered order of every pair, grew the partition's cells by 235 um2 and
its core past the 133.92 um that 54% gives. The logarithms and an order
taken in the grant's own cycle brought it back to 8,881 um2 and 133.92 um.

After a port reset every share is two, so every client was released with
its next block, and a client whose slots come in a run played past its copy
at the start of the run. A client whose last two slots were at most two port
cycles apart is now released only with the rest of its cell, as a fast
client is. Releasing every client only with its whole cell, with the held
clients' copies served by the time to their release, was tried and left the
full-rate client of ``turns`` 66.6 ns late against 50.2 ns.

The dequeue requester served the priority level first without a bound. A
request below the level now becomes due once eight priority requests have
been served while it waited, and due requests go ahead of the level in their
own turn, never two in a row while a priority request waits. Polls count
too. With a limit of four, the polls of the four slow clients of ``turns``
took half the calendar slots from its full-rate client, whose queue then
overflowed. A trial in which only requests of clients with a cell in play
became due left a one-slot client's polls after an empty answer waiting past
its delay in ``refill12``. "Client transmit" now gives the bounds:
``2P - 1`` requests ahead of a priority request and ``2B + 6`` ahead of one
below the level, 154.4 port cycles at 50G for nine clients below the level
(V44).

The two points of "Client transmit" that the rules left to the reader are
closed in their sentences: a deletion waits for the block after the idle
block to be in place, and a client does not underrun while every run of
``lead`` of its slots lasts the round trip.

Layout
------

The partition was built three times on the way to the landing RTL. With the
13-bit order and its registered pairs, synthesis gave 57,714 cells and the
floorplan sized the core for 9,043 um2 of cells at 54%, 136.08 um on a side
and a die of 140.40 um, and the top's floorplan then stopped with the
memory row 0.19 um beyond the core (MPL-0034). The landing RTL gives 56,054
cells and 8,881 um2, a core of 133.92 um and the die of 138.24 um as before.
Synthesis estimates the worst port-clock path, now from a client's slot
count through the refill order to its resident queue, 648 ps over the 1,280
ps period (262 ps before). Routing left -45.5 ps, and the ECO met setup by
+1.4 ps and hold by +7.7 ps on the flow's parasitics. The final utilization
is 59.2%.

The top's clock preparation now does two things more before the trees are
built. It places the two flops of ``u_cfg_reset_sync`` beside the median of
the configuration registers, at (793.4, 228.0), so the cluster tree hangs
them on the cluster's own leaves (V41). It places the ``cfg_phase``
register and the eleven cells between it and its pin 3 um inside the pin
(V42), since the register's data path from the divider has the whole core
period. The top was built twice from one routed database. Flat timing of the
first build found the output 11.4 ps short of hold at the fast corner, where
the register is now clocked about 90 ps before the mean clock arrival, so the
last ECO round puts two buffers at the pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c321f06``
     - First build
     - Landing build
   * - Last layout round, setup / hold (open extractor)
     - -4.4 / +3.8 ps
     - -4.8 / -1.0 ps before repair
     - -4.8 / -1.0 ps before repair
   * - Flat setup, func50 slow
     - -38.9 ps (``cfg_phase``)
     - -8.0 ps (read answer bit 176 into ``u_port7``)
     - -8.0 ps (the same path)
   * - Flat hold, func50 fast
     - +4.7 ps
     - -11.4 ps (``cfg_phase``)
     - +7.0 ps
   * - Flat hold in shift, slow / fast
     - -41.5 / -45.4 ps
     - -46.2 / -35.5 ps
     - -33.8 / -33.2 ps
   * - core_clk insertion, slow (max / mean)
     - 640.0 / 614.5 ps
     - 651.8 / 620.7 ps
     - 651.8 / 620.7 ps
   * - cfg_clk insertion, slow (max / mean)
     - 447.6 / 419.8 ps
     - 419.4 / 413.3 ps
     - 419.4 / 413.3 ps
   * - core_clk skew, slow / typical / fast
     - 50.4 / 58.9 / 70.5 ps
     - 61.2 / 77.3 / 90.2 ps
     - 61.2 / 77.3 / 90.2 ps

The routed core trunk brings the clock to the east partitions' core pins
(``u_port4`` to ``u_port7``, 428.1 to 437.1 ps at the slow corner) about 37 ps
after the west ones (399.2 to 405.3 ps), so the east partitions' registers
come at 640.3 to 651.8 ps against 624.8 ps. The tree step had left no delay
buffer on the partitions' branch (409.3 ps estimated against 402.5 ps), so
the miss cannot be taken out there, and it stands as V19. The flat setup miss
is a read answer bit from the east read repeater, clocked 62 ps after
``u_port7``'s requester, over ten repeaters. Sign-off times it through the
partition's view and meets it. The flat hold misses in shift run inside the
partitions from core-clock registers to port-clock registers of the
playout, whose clock pins hang on the top's core and scan trunks (V20).

Sign-off
--------

``signoff run signoff/fallback_port.toml --record -j 5`` on ``21d3f43`` gave
SIGNOFF PASS with 27 checks. Its bench was compiled before ``1f14b7a``, which
changes only the reset time of ``latecatchup12``, a run that none of the
sign-off's entries holds::

  PASS  slack        63 of 63 items passed
  PASS  bench        18 of 18 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS fallback_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +7.5 ps, hold +8.2 ps, the drop 0.94%, coverage 99.2% of lines
and 99.2% of branches, and 27 of 30 mutants and 16 of 20 in control are
caught.

A first whole run of the top was stopped after a minute, because its
pending rows still held the clock slew of V41, which a quick look at the
layout showed mended (11 ps at the two flops), and a row under which nothing
fails fails the design check. ``signoff run signoff/fallback_switch.toml
--record -j 8`` on the tree of ``82065a7``, with that row taken out, gave SIGNOFF OPEN in
3 h 1 min::

  OPEN  slack        30 of 54 items passed
        fail setup/func50/SS: -0.009706 ns (at least 0), u_read_repeater_east.cell_rd_data[176]$_DFFE_PP_/QN to u_port7/cell_rd_data[176]; 1 of 27992 endpoints miss
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  PASS  clocks       21 of 21 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN fallback_switch (not signed off): 27 passed; open: mutants, slack; not applicable: frozen, antenna, rebuilt, faults, record

The clock check passes, so the slew at ``u_cfg_reset_sync`` is mended (V41).
Slack misses on the partitions' client and scan pins under the tool rows,
which fail as before, by up to -346 ps of setup in func25 and -281 ps of
hold, and on read answer bit 176 into ``u_port7`` by 9.7 ps at the slow
corner. The run read the tool row of setup for that bit too. The landing's
``signoff/pending`` gives it a row of its own, since its cause is the layout.
The same five mutants survive, and 17 of 20 in control are caught. The drop
is 1.96% at most, coverage 99.3% of lines and 99.2% of branches. The top has
75,965 cells.

Other checks
------------

``make ci`` in a clean clone at ``82065a7`` with an empty HOME passed in
1,780 s with ``NUM_CORES=4``, beside the top's whole run. On the landing
layout the scan shift of both levels (4 and 36 chains), the cell checks (SLVT
2.7% and 25.8%, the partition at 54.0% from the synthesized netlist and
59.2% final, every channel 9.936 um), the mux pulse and reset checks,
``bench-wrap`` and ``bench-clients12`` pass, and each ``-fails`` twin of these
and of flat timing and the clock check reports its miss. The partition's
clock check (``FLAT_LEVEL=fallback_port``) passes: core insertion 194.2 ps
mean, legs A and B 391.4 and 388.7 ps, skew 11.9 ps. Flat timing and the
clock check of the top fail as the table above gives.
