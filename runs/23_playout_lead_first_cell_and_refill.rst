Playout lead, first-cell release and refill
============================================

Three faults at the client transmit ports of ``745dc3f`` lost frames or held
a client past its delay. This round adds a testbench run for each, mends the
playout, and rebuilds both levels with ``NUM_CORES=4``. The RTL is that of
``68a1823``, the top's ECO edits those of ``a387f79``.

Testbench runs
--------------

Each run was written from the *Interface specification*, "Client transmit",
and the *Fallback switch specification*, "Latency and throughput", with the
delays of the rule in "Client transmit" (receive time, time to the queue,
two round trips and one tick). Each fails on ``745dc3f`` at every seed from
1 to 16 and passes on ``68a1823``.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - ``745dc3f``
     - ``68a1823``
   * - ``leadwrap``
     - one 50G flow on every other cycle each way, ``lead`` 255, the egress
       port held in reset for 1 us after 2 us with about 60 cells left
       queued, counted over 4 us from 0.5 us after the release
     - 28 to 36 error blocks inside frames and 27 to 35 runs of inserted
       idle blocks, 130 to 134 cells still queued
     - no underrun at any seed
   * - ``firstslot``
     - four 25G pairs, every client on one slot in 12 cycles each way,
       streams without idle blocks, delays 2 to 13 ticks over the rule
     - a first cell 64.0 to 104.1 ns past its delay, against 51.2 ns (one
       slot spacing and eight port cycles)
     - at most 45.0 ns
   * - ``fullport``
     - 50G pair, calendar of 48 cycles drawn from the seed, client 0 on 39
       slots with ``lead`` 24, client 1 on six and clients 2 and 3 on one
       with ``lead`` 16, the egress port reset for 1 us after 2 us
     - client 1 plays 1 to 11 error blocks inside frames in 4 us
     - no underrun
   * - ``fullport_steady``
     - as ``fullport`` with client 0 on 40 slots, so every slot is used, and
       no reset
     - client 1 plays 1 to 6 error blocks inside frames in 6 us
     - no underrun

The sign-off takes at most 12 bench entries, so the runs join two of them as
``+test=port_reset,firstslot,fullport_steady`` and
``+test=limits,leadwrap,fullport``, at both levels. Every entry passes on
``68a1823``. Run alone, the deletion count of ``leadwrap`` fails at seeds 4,
5, 10, 11, 12 and 13 and that of ``catchup`` at seeds 2, 4, 5 and 7, with no
underrun, because the testbench's count does not follow the rule (V32). At 12
clients ``fullport_steady`` underruns once at seeds 1 and 4 (V38).
``make bench-clients12`` passes, with the one-slot clients of the 25G port at
most 54.9 ns late against 171.8 ns allowed (V31).

Cause and mend
--------------

A late client adds one block for each cell ahead to its ``lead``. The sum had
eight bits, so a ``lead`` of 254 or 255 wrapped, and the client asked for its
next cell only when its blocks ran out. The sum now has nine bits.

A held first cell was released at the client's slot only if it was not more
than two ticks late there, and otherwise waited for the client's requests to
settle. Where a client's slots lie more than two ticks apart, a cell that was
complete well before its due time is often more than two ticks late at the
first slot after it, and then waited a round trip or more. The playout now
compares the current cell's age with the delay in every cycle. A cell that is
in place before it is more than two ticks late plays at the next slot, and
only one that is in place later waits for the requests, as the catch-up after
a reset needs. A client at the refill's common level is released once its
next block is in place, because its copy gets only the refill cycles that
the fast clients leave. At 12 clients eight one-slot clients started their
first cells 300.7 ns late for this reason (V31).

The refill grants one position a port cycle for the whole port. An idle word
filled alone skips the read but still took the cycle, so on a port with
every slot used the refill had no cycle to spare, and a cycle lost while no
client could be filled was lost for good. The refill now fills the lowest
free position together with the next one whenever either holds the idle
block, and reads only the other. A single free position that could form such
a pair waits for the next played block, which comes a whole cell before the
word is needed. Every cell with an idle block then takes at least one refill
cycle less than it has blocks, so a client that deletes one idle block a
cell needs no more refill cycles than it plays slots. The CRC takes an idle
block after its word with masks of the word followed by a zero word. A first
trial that also made a new head wait for its idle marks lost a cycle on every
cell of a full-rate client and underran in five of the twelve entries, and
was not kept.

Layout
------

The partition was rebuilt once. Synthesis gave 55,319 cells (54,179 before),
and its estimate of the worst port-clock path, through the playout's request
and refill logic, rose from 188 to 262 ps over the 1,280 ps period. Routing left -37.9 ps, and the ECO met setup by +2.0 ps and hold by
+9.3 ps on the flow's parasitics.

The top was built three times on that partition, each time from the same
routed database, which reproduced exactly. The rounds of its ECO differ only
in the hand edits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Edits of ``745dc3f``
     - No ``cfg_phase`` cells, scan buffers in round 1
     - Second scan buffer in round 5 (landing)
   * - Last layout round, setup / hold (open extractor)
     - -0.2 / +3.8 ps
     - -4.4 / +3.8 ps
     - -4.4 / +3.8 ps
   * - Sign-off hold in shift, fast, scan inputs
     - -5.1 ps (14 inputs)
     - -2.8 ps (10 inputs)
     - +8.5 ps (``scan_in[9]``)
   * - Flat setup, func50 slow
     - -60.5 ps (``cfg_phase``)
     - -38.9 ps (``cfg_phase``)
     - -38.9 ps (``cfg_phase``)
   * - Flat hold, func50 fast
     - +4.7 ps
     - +4.7 ps
     - +4.7 ps
   * - Flat hold in shift, slow / fast
     - -41.1 / -45.1 ps
     - -41.5 / -45.4 ps
     - -41.5 / -45.4 ps
   * - core_clk insertion, slow (max / mean)
     - 640.0 / 614.6 ps
     - 640.0 / 614.5 ps
     - 640.0 / 614.5 ps
   * - core_clk skew, slow / typical / fast
     - 49.9 / 58.9 / 70.6 ps
     - 50.4 / 58.9 / 70.5 ps
     - 50.4 / 58.9 / 70.5 ps

The first build's sign-off slack check (``--only slack``) found 14 scan
inputs short of hold in shift at the fast corner, by up to 5.1 ps
(``scan_in[34]`` into ``u_switch_core.u_write_arbiter.pair_data[2][82]``).
The ECO's shift rounds had repaired them to just under 0 on the open
extractor's parasitics. A buffer on each scan input in the first round was
taken into the shift round's repair, and the miss fell only to 2.8 ps. The
last round now adds a second buffer, after the shift rounds.

Flat timing misses setup on the ``cfg_phase`` output at the slow corner. Its
register is clocked at 675.5 ps with the late derate, 23 ps later than on
the layout of ``745dc3f``, and reaches the port through twelve repeaters
(333 ps), against a budget counted from the mean clock arrival over both
levels. Sign-off, which counts the budget from the top's own registers,
meets it by +36.5 ps. The three delay cells that the ECO put on ``cfg_phase``
for hold at the fast corner took 60.9 ps of setup, while the output kept
161.6 ps of hold with them, so they are left out
(``eco/fallback_switch_edits_745dc3f.tcl`` keeps the edits as they ran up to
``745dc3f``). Without them the miss is 38.9 ps.

The routed core trunk came later at the slow corner than on the layout of
``745dc3f``: the partitions' registers come at 608.5 to 619.5 ps, against
593.6 to 605.4 ps, and the core clock's insertion misses its target by more
(V19). At the fast corner the partitions' scan pins come 1.6 to 27.8 ps after
their core pins (27.9 ps at most on the layout of ``745dc3f``), and flat hold
in shift misses by 45.4 ps, against 53.2 ps before (V20).

Sign-off
--------

``signoff run signoff/fallback_port.toml`` on ``77e3b49`` failed only its
record check, because the new registers raised the endpoints under timing
exceptions from 4,012 to 4,036. ``signoff run signoff/fallback_port.toml
--record`` then gave SIGNOFF PASS with 27 checks::

  PASS  crossings    29 of 29 items passed
  PASS  slack        63 of 63 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS fallback_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +8.3 ps, hold +9.1 ps, the drop 0.94%, coverage 99.1% of lines and
99.2% of branches, and 27 of 30 mutants and 16 of 20 in control are caught.
The partition's clock check (``FLAT_LEVEL=fallback_port``) passes: core
insertion 197.2 ps mean, legs A and B 390.1 and 387.5 ps, skew 13.2 ps.

``signoff run signoff/fallback_switch.toml --record -j 8`` on ``a387f79``
gave SIGNOFF FAIL in 2 h 50 min::

  OPEN  slack        31 of 54 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  FAIL  clocks       18 of 21 items passed
        fail slew/func50/TT: 95.956 ps (at most 60), u_cfg_reset_sync.stage1$_DFF_P_/CLK; 2 of 10332 pins over
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  SIGNOFF FAIL fallback_switch (not signed off): 26 passed; failed: clocks; open: mutants, slack; not applicable: frozen, antenna, rebuilt, faults, record

Slack misses only on the partitions' client and scan pins, under the four
``tool:`` rows, which fail as before. Among the other endpoints in the
timer's lists, setup meets by +2.5 ps (``u_port7/cell_rd_data[46]``, slow) and
hold by +6.8 ps (``u_port3/cell_rd_data[352]``, fast), and the scan inputs keep
+8.5 ps of hold in shift at the fast corner. The same five mutants survive
as on the RTL of the request turns, and 17 of 20 in control are caught.
The drop is 1.75% (VDD) and 1.95% (VSS), coverage 99.3% of lines and 99.1%
of branches. The top has 79,469 cells.

The clock check fails on slew at the typical corner on the two flops of
``u_cfg_reset_sync``. They stand at the north edge near the ``cfg_rst_n``
pin, and the tree step hung them on the leaf buffer ``cfg_clk_tree_leaf1``
with the AXI slave's flops, about 225 um away. The ECO rounds do not change
the tree, so all three builds of this round share it. A buffer on that
branch beside the two flops is the mend, and it was not made in this round.
The miss stands in ``signoff/pending``.

Other checks
------------

``make ci`` in a clean clone at ``a387f79`` with an empty HOME passed in
1,435 s with ``NUM_CORES=4``. On the landing layout the scan shift of both
levels (4 and 36 chains), the cell checks (SLVT 2.1% and 25.6%, the
partition at 53.3% from the synthesized netlist and 58.3% final, every
channel 9.936 um), the mux pulse and reset checks, ``bench-wrap`` and
``bench-clients12`` pass, and each ``-fails`` twin reports its miss. Flat
timing and the clock check of the top fail as the table above gives, and
their ``-fails`` twins were not run in this round.
