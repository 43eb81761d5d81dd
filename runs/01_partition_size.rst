Partition size at 8 clients
===========================

The first synthesis of ``fallback_port`` at ``CLIENTS`` = 8 (RTL of commit
``f2a72e2`` before the change of ``CLIENTS``, flow of commit ``c28093c``)
gave 56,339 cells against the estimate of 24,000, and placed at 54.9% in a
die of 140.4 um.

::

   [FLOW-040] 54135 cells, 13743 of them registers, area 8488.3
   core 136.08 um square, die 140.40 um; placed utilization 54.9%

The registers are the plan's own. The playout holds a current-cell register
of 576 bits per client, the counters are 8 of 32 bits per client, and the
cell writer, ingress and egress FIFO headers add about 2,700. ASAP7 has no
flip-flop with an enable, so each such bit also takes a hold multiplexer.
Synthesis by unit gave the playout 18,633 cells, the counters 9,316 and the
ingress path 12,907.

The requirements allow 6 to 12 clients per port and ask for the value nearest
the estimate, so ``CLIENTS`` is 6. No logic was removed. Clock gating in
synthesis would save about 3,900 cells in the playout, but it puts a gated
branch under every enable and was not taken before the clock trees are built.

.. list-table::
   :header-rows: 1

   * - Run
     - Clients
     - Cells
     - Registers
     - Cell area (um2)
   * - Before
     - 8
     - 56,339
     - 14,067
     - 8,742
   * - After, commit ``c0b0df1``
     - 6
     - 47,920
     - 11,933
     - 7,575

The partition remains about twice its estimate. Its die is 129.6 um square
at 6 clients, and the top die follows from it (*Fallback switch
specification*, "Floorplan").
