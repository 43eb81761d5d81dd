Top first pass
==============

The top of commit ``ae9bef6``, with the level.mk of this commit, was taken
from synthesis through its clock trees, routing, one ECO round and the final
GDS with ``make fallback_switch-final`` on 4 threads, reading the partition
abstract of ``runs/11_partition_signoff.rst``. It is the first routed top. Its
timing is far from met, and the layout is kept as it came out so that the
whole sign-off lists every miss (``runs/12_top_signoff.rst``).

.. image:: ../doc/images/fallback_switch_final.png
   :width: 700
   :alt: The routed top level

Clock trees
-----------

The core clock splits at its mux into branches for the top's registers, the
partitions' ``core_clk`` pins and the divider's early tap, and the memories
hang on the top's register tree. The first tree showed three faults, each
mended before the next run:

- The core clock mux, a compound gate, drove the branch buffers over long
  wires and took 147 to 170 ps. The branch buffers now stand at the mux behind
  one small buffer, and the mux takes 26 ps.
- The divider's register stood by the configuration registers, 300 um from
  the mux, and its smallest scan flop drove its own feedback and the scan
  chain. cfg_clk reached its registers at 743 ps. With the divider at the mux,
  the largest scan flop and its data loads behind a buffer, it is 479 ps.
- The memories were hung on the divider's tap, 500 ps before the top's
  registers, because the leaf search started at the mux. It now starts in the
  top's register tree.

The partitions' branch is a tree of 6 to 9 levels over the 1,000 um row and
reaches the pins at 440 to 514 ps, later than the 415 ps that the partition's
own 180 ps leave of 595 ps. The top's registers are therefore delayed to the
partitions' registers, 668 ps, rather than to 595 ps.

.. list-table::
   :header-rows: 1

   * - Clock, slow corner, after the tree
     - Mean
     - Target
   * - core_clk at the top's registers
     - 662 ps (tree spread 67 ps)
     - 595 ps
   * - core_clk at the partitions' pins, plus 180 ps inside
     - 440 to 514 ps
     - 415 ps
   * - cfg_clk at its 96 registers
     - 479 ps
     - 420 ps
   * - scan_clk at the partitions' pins, fast corner, against core_clk there
     - 317 ps against 296 ps
     - equal

Floorplan and routing
---------------------

With the 40 um bus band the first global routing ended at an overflow of
137,000 tracks at the centre of the band, where the write tree and the read
trunk meet the memory. The band was doubled to 80 um (die 1126.224 x
304.56 um) and the slice pairs were spread to 39.744 um apart. Global routing
then ended at 68 tracks with no edge short. The repair after global routing
put its buffers where the read trunk turns down into u_port4 and u_port5 and
raised that corner to 163% of its capacity, so the top now routes without
it. Detailed routing took 3 minutes and left 24 violations, all of them M6
spacing between the top's M6 power straps and the edge of u_port0, whose
abstract blocks M6 to its edge. The grid of the partitions gets a halo in the
next pass.

ECO
---

The shift round repaired hold in shift from -233 ps to -5 ps and routed with
the same 24 violations. The layout round met setup misses of up to 822 ps on
the long wires to the far partitions: ``time_gray`` to u_port7, u_port7 to the
write pairs, the register answers from u_port0, and the read trunk to u_port0
and u_port7. Its repair inserted 23,000 buffers and brought setup to -39 ps,
but the router still left 372 violations after 19 passes, and the run was
stopped. The final database is the shift round's.

::

   final func50: Corner slow: setup WNS -822.2 ps, TNS -736989.7 ps, hold WNS -270.7 ps
   final shift:  Corner slow: setup WNS -5573.3 ps, hold WNS 10.7 ps
   final shift:  Corner fast: setup WNS -5667.1 ps, hold WNS -34.0 ps

The func50 and func25 figures include the client pins, which the top times
through the partition's func50 view from the pin (see
``runs/12_top_signoff.rst``), and the shift figures the same pins against the
scan clock.

What is left
------------

- The read trunk and the register bus to the end partitions are longer than
  one core period allows with repeaters alone. The plan leaves two core
  cycles of the read latency for repeater stages, which the next pass uses.
- The partitions' clock branch needs a tree of its own design to reach 415 ps.
- The halo of the partition grid, and an ECO round whose repair the router
  can finish.
