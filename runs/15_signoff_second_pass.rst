Sign-off, second pass
=====================

Both levels went through a whole sign-off run in every mode, with
``signoff run signoff/LEVEL.toml --record``, the partition first. The
partition's layout is that of ``runs/11_partition_signoff.rst`` (built at
``ae9bef6``, unchanged since); its bench is the top's, so the run was made
again for the top's RTL of ``78bd229``. The top's layout is the final
database of ``runs/14_top_second_pass.rst`` (commit ``064f564``). ``make
own-checks`` ran on both final layouts at the same time, on 4 threads.

Partition
---------

The partition signs off::

   PASS  bench        18 of 18 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  crossings    28 of 28 items passed, 296 s
   PASS  electrical   19 of 19 items passed, 442 s
   PASS  slack        63 of 63 items passed, 450 s
   PASS  lvs          7 of 7 items passed, 496 s
   PASS  routing      6 of 6 items passed, 884 s
   PASS  drc          3 of 3 items passed, 1034 s
   PASS  gatesim      24 of 24 items passed, 1268 s
   PASS  mutants      2 of 2 items passed, 1317 s
   PASS  ir           2 of 2 items passed, 1670 s
   PASS  clocks       21 of 21 items passed, 2496 s
   PASS  sdc          32 of 32 items passed, 2499 s
   SIGNOFF PASS fallback_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold slack, worst mode and corner
     - +9.1 ps, +4.0 ps
   * - Lines and branches covered
     - 98.6%, 98.7%
   * - Mutants caught, all and control
     - 86.7%, 85.0%
   * - Power at the workload
     - 35.9 mW
   * - Static drop
     - 0.92% (6.5 mV)
   * - Core clock insertion, port skew
     - 388 ps, 44 ps
   * - Router and deck markers
     - 0, 0

``runs/signoff.csv`` holds its recorded figures.

Top
---

The top's run is OPEN where it has finished. Function, logic, power,
parasitics and corners pass; electrical and slack fail and stand in
``signoff/pending``::

   PASS  bench        32 of 32 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  crossings    11 of 11 items passed, 440 s
   PASS  gatesim      24 of 24 items passed, 564 s
   PASS  mutants      2 of 2 items passed, 1316 s
   PASS  power        19 of 19 items passed, 1775 s
   PASS  grid         7 of 7 items passed, 2246 s
   PASS  macros       23 of 23 items passed, 2768 s
   OPEN  electrical   13 of 19 items passed, 2882 s
           fail slew/func50/SS: 20 pins over; worst load_slew50925/A 0.4048 ns (at most 0.32)
   OPEN  slack        31 of 54 items passed, 2889 s
           fail setup/func50/SS: -0.4258 ns (at least 0), u_read_repeater_east.cell_rd_data[290]$_DFFE_PP_/QN
           to u_port7/cell_rd_data[290]; 1461 of 27992 endpoints miss
           fail hold/func50/FF: -0.16811 ns (at least 0), port7_rx_data[63] to u_port7/rx_data[63]; 623 of 27802 endpoints miss
   PASS  corners      14 of 14 items passed, 2892 s

lock, design, size, placement, rtl and parasitics passed as well.

.. list-table::
   :header-rows: 1

   * - Item
     - First pass (``runs/12_top_signoff.rst``)
     - Second pass
   * - Setup, func50, slow corner
     - -793 ps
     - -426 ps
   * - Hold misses other than the client inputs
     - none
     - 15 endpoints at the fast corner, up to -13.6 ps, from
       ``u_read_repeater_west`` into ``u_port3``
   * - Slew misses, slow corner
     - 95 pins, worst 747 ps
     - 20 pins, worst 405 ps
   * - Structure and crossings
     - failed on configuration
     - pass

The hold misses at the slow and typical corners are the 608 client inputs
alone, and output setup the 568 client outputs, timed from the top's pin
through the partition's func50 view. The sign-off command, version 1.6d,
still times them so, and they stay tool rows, with flat timing standing in.

The DRC deck passes. It ran on 701 of the die's 3,503 windows, drawn by the
command, in 130 minutes::

   FAIL  drc          3 of 4 items passed, 7901 s
           fail pending/*: nothing fails under the pending row fallback_switch:drc: remove the row
           note: the deck ran on 701 of the die's 3503 windows; --seed draws others

Its one failure is the row of ``signoff/pending`` that listed the first
pass's unfinished deck, which is now removed.

Not finished
------------

The top's VDD drop solve finished and its log reads 2.02% (14.2 mV) at
387 mW, worst at the register file of ``u_free_list_1``, against 2.0% (2.93%
in the first pass), but the ir check had not reported, and the VSS solve had
not started, when this stop landed. The three timing audits behind sdc,
constrained and exceptions had run for over two hours on one thread each,
and routing, lvs, clocks, levels and record had not reported. The run ends
with the session. Each of these is a row of ``signoff/pending``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``mux-pulse``
     - pass
     - 8 runs, shortest pulses 640 ps high and low
   * - ``reset-check``
     - pass
     - every control output of both levels known for 768 core cycles; the
       top's run ends with exit code 1 from the head_sources assertion under
       an unknown reset (finding V5)
   * - ``fallback_port-scan-shift``
     - pass
     - 4 chains of 1,344 to 4,628 flops
   * - ``fallback_switch-scan-shift``
     - pass
     - 36 chains
   * - ``fallback_port-cell-check``
     - pass
     - SLVT 1.6% of cells, floorplan utilization 53.9% (59.1% final)
   * - ``fallback_switch-cell-check``
     - pass
     - SLVT 9.1% of cells, 8 partitions, channels 9.936 um
   * - ``flat-timing``
     - miss
     - func50 and func25: setup -507.0 ps slow, +172.0 ps fast, hold +20.2
       ps slow, +7.1 ps fast; shift: setup -408.7 ps slow, hold -104.4 ps
       slow and -77.6 ps fast
   * - ``clock-check``
     - miss
     - core_clk at most 701.8 ps (mean 645.1 ps), skew 145.2, 117.4 and
       109.5 ps at the slow, typical and fast corners; cfg_clk at most 450.6
       ps; every port clock leg at most 392.7 ps with 10.8 ps of skew, legs
       A and B 2.5 to 3.4 ps apart

Each check's faulty input failed, as it must: the select driving the port
clock mux directly, ``cell_wr_valid`` without its reset, a chain cut at one
flop at both levels, 600 ps of setup uncertainty in flat timing, a slow
buffer on the partition's ``core_clk`` pin for the clock check, and an
SLVT-only netlist and a widened channel for the cell checks.

The flat timing is the top's real timing. Its worst setup paths are
``time_gray`` from ``u_time_base_east`` to ``u_port7`` (-507 ps against the
one-period bound) and the east repeaters into ``u_port7`` (up to -453 ps):
placement put the side repeaters by the centre, 480 um from ``u_port7``. In
shift ``core_rst_n`` misses its crossing bound into ``u_port0`` by 409 ps.
Hold is met in the functional modes at both corners. In shift, paths inside
``u_port4`` and ``u_port5`` from port-clock registers to core-clock
registers miss hold by up to 104 ps, because the routed core trunk reaches
their ``core_clk`` pins later than the scan trunk reaches their ``scan_clk``
pins. The clock check shows the same trunk 60 to 100 ps later than the tree
step's estimate (partitions' registers at 658 to 702 ps, the top's at 557 to
619 ps), so the next pass measures the trunks on the routed database.
