Top second pass
===============

The second pass took the top from RTL to GDS five times with ``make
BUILD=... fallback_switch-final`` on 4 threads, each time reading the
partition abstract of ``runs/11_partition_signoff.rst``. It started from the
misses of ``runs/12_top_signoff.rst`` and ended at commit ``064f564``, whose
layout went to the whole sign-off run of ``runs/15_signoff_second_pass.rst``.

.. image:: ../doc/images/fallback_switch_final.png
   :width: 700
   :alt: The routed top level of the second pass

Causes found in the first pass
------------------------------

The first pass's worst setup path, from the AXI slave's request register
into the register router, was 1.5 ns of hold buffers, not wire. In shift the
scan clock reached the configuration registers through the divider's test
mux 237 ps before the core registers at the fast corner, and the shift ECO
round had padded every path between the two trees. The read trunk, the
register bus and ``time_gray`` were long wires from the top's centre to the
end partitions, repaired with chains of small buffers at about 90 ps a
stage. The memories' clock buffers stood at the macros' pins, up to 60 um
from their leaf nets, and their inputs saw 747 ps of slew, which also made
the worst point of the static drop.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``78bd229``
     - Repeater registers on the read answer and the register bus, a west
       and an east copy, and a time base on each side (an RTL change after
       the freeze, for the misses of ``runs/12_top_signoff.rst``)
   * - ``4b938ea``
     - Hand-built trunks for the partitions' ``core_clk`` and ``scan_clk``
       pins, a delay chain that levels the configuration tree with the core
       registers in shift, the memories' clock buffers beside their leaf
       buffers, a halo on the partitions' grid
   * - ``fb49073``
     - M8 and M9 straps of each rail every 5.4 um instead of 10.8 um
   * - ``8860cdc``
     - The configuration registers on a hand-built tree
   * - ``0759138``, ``12bf3ca``
     - Five-fold wide trunk wires except into the partitions' pins, branch
       delays ahead of the branch buffers
   * - ``064f564``
     - No placement regions for the side repeaters (see below)

Clock trees
-----------

The trunks gave the eight partitions' ``core_clk`` pins 1.2 ps of spread.
At minimum width their wires took about 60 ps an edge at both corners, so
with the slow corner balanced the partitions' registers came 159 ps after
the top's at the fast corner (448 against 289 ps), and hold repair then
padded every path into the partitions. Wide trunk wires and delay steps
ahead of the branch buffers brought the two within 17 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - After the tree, commit ``064f564``
     - Slow corner
     - Fast corner
     - First pass, slow
   * - Top's registers
     - 585.1 ps
     - 337.5 ps
     - 662 ps
   * - Partitions' ``core_clk`` pins
     - 411.6 to 412.8 ps
     - 247.7 ps
     - 440 to 514 ps
   * - Partitions' ``scan_clk`` pins
     - 400.0 to 400.8 ps
     - 245.7 ps
     - 524 to 557 ps
   * - ``cfg_clk`` at its registers
     - 427.5 ps
     - -
     - 479 ps
   * - Hold buffers of the tree's repair
     - 4,358
     - -
     - 11,800

Routing and ECO
---------------

Each run shows where the next one's change came from.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Repair after global routing
     - Its limit repair buffered 34,059 nets (38,962 buffers) into or over
       the partitions, and global routing stopped at 158% over u_port4 and
       u_port5. The top routes without it since.
   * - Without that repair
     - Routed clean. Layout mode on extracted wires: setup -54.5 ps, hold
       -31.4 ps. The ECO round's hold repair put 11,914 buffers on the paths
       into the partitions (the 159 ps above), and setup fell to -168.7 ps.
   * - Side repeaters in regions, all trunk wires wide
     - The router left 5 markers, two of them shorts at the ``core_clk``
       pins of u_port4 and u_port6, and extraction refused the layout.
   * - Narrow last edges
     - Routed clean, but with 1,397 slew, load and fanout misses against 62,
       and the ECO's limit repair buffered 18,050 nets and overflowed at 685%.
   * - No regions (``064f564``)
     - Routed clean. Layout mode: setup -50.6 ps, hold -34.1 ps, 11 limit
       misses. The layout round: setup -192.1 ps, hold -1.2 ps, after 7,427
       limit buffers and 7,328 hold buffers. The shift round: 14,460 hold
       buffers, shift hold -23.6 ps.

::

   routed func50: Corner slow: setup WNS -285.4 ps, TNS -141363.9 ps, hold WNS -270.7 ps
   Routed, mode layout: setup WNS -50.6 ps, TNS -1145.5 ps, hold WNS -34.1 ps, 11 slew, capacitance or fanout violations
   After the ECO, mode layout: setup WNS -192.1 ps, TNS -60502.7 ps, hold WNS -1.2 ps, 28 slew, capacitance or fanout violations
   After the ECO, mode shift: setup WNS -5522.7 ps, TNS -6659575.3 ps, hold WNS -23.6 ps, 28 slew, capacitance or fanout violations
   final func50: Corner slow: setup WNS -453.3 ps, TNS -379810.4 ps, hold WNS -270.7 ps

The func50 figures of the stage reports include the partitions' client
pins, which the top times through the partition's func50 view from the pin
(the tool row of ``signoff/pending``). The layout mode leaves them out.

What is left
------------

- The ECO rounds make setup worse than they find it. The limit repair
  buffers thousands of nets into or over the partitions for sharper edges,
  and hold repair, having mended most ends with about 2,000 buffers, spends
  thousands more on one end at a partition pin that it cannot mend
  (RSZ-0064). The shift round's 14,460 hold buffers go mostly to the client
  outputs, which the func50 view times against the A leg in shift. The next
  pass bounds hold repair and leaves the limit repair to the nets that miss.
- The write pairs from u_port7 (-328 ps routed) and the repeaters need
  places between their partitions. Regions placed the repeaters there but
  left the write pairs and the repeaters' long nets short of slew, so both
  need to be placed together.
