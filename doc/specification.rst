Fallback switch specification
=============================

The fallback switch carries the client streams that the chip's slot calendar
cannot cross-connect, up to ``CLIENTS`` of them on each of eight 50G ports.
Each port partition cuts its clients' 64b/66b blocks into cells and offers
them to the top. The top keeps every cell in one shared memory, queues it for
its egress client, and hands it back when the partition of that client asks
for it. The partition then plays the client's blocks out at constant rate. The
top is a shared-buffer switch after *Switching System Architectures for
Multimedia Communication*, chapter 6, and *ATM Switch Architectures for
Broadband ISDN*, section 4.4. What you can observe at the ports and registers
is defined in the *Interface specification*.

The top level is ``fallback_switch``. With the estimates of 24,000 cells per
partition and 17,000 of the top's own, the block has about 209,000 cells and
37 SRAM macros.

The RTL is frozen at commit ``ebfc96c``. At that commit the partition
synthesizes to 47,890 cells and the top's own logic to about 27,500, and the
outlines below follow from it: a partition die of 129.6 um square and a top
die of 1126.224 x 304.56 um. A later change to the RTL needs a reason from a
report, a review finding or a failing test. Commit ``78bd229`` is such a
change: it adds the repeater registers described under "Partition boundary",
for the setup misses of the top's first whole sign-off run on the wires to
the end partitions. The layout round after it enlarges the egress buffer
("Egress buffer share") and mends the playout, segmenter and port clock mux
faults that the testbench's later runs show.

Data flow
---------

Data flows in a U through each partition. Client blocks enter on the
south-west and are assembled into cells by the segmenter. Full cells cross to
the core clock in the ingress FIFO and leave for the top on the north-west.
Cells come back from the top on the north-east, cross to the port clock in the
egress FIFO and are played out on the south-east.

At the top, the write arbiter grants one offering partition in each core
cycle, in round robin. The cell is written into the cell memory and its
pointer is linked to the tail of the queue named in its header. A queue
belongs to one egress client, which makes ``8 * CLIENTS`` queues. The dequeue
calendar lets port ``n`` ask for the head cell of one of its clients only in
core cycles whose count modulo 8 is ``n``. The queue manager answers with the
head of that queue, or answers empty, and the read data goes to every
partition with a valid for the one that asked.

The cell memory has two bank groups of 256 cells. A cell goes to the group
that is not read in the same cycle, and otherwise to the group with more free
cells. Each group has its own free list. A pointer is always in exactly one
place: a free list, a queue, or the read pipeline. The pointer audit keeps an
ownership bit per cell and counts a double allocation or release, like the
buffer-number monitor in *Switching System Architectures for Multimedia
Communication*, section 6.5.

Because a queue can be dequeued in consecutive cycles, the link memory's read
data feeds both the new head of the queue and the next link read address in
the same cycle. An enqueue that meets a dequeue of the same queue is bypassed,
with the outcome given in the *Interface specification*, "Where requests
meet".

A client asks for its cells ahead of time, with at most three cells requested
or resident beyond the one being copied into its current-cell register. The
partition issues a request only when it has reserved an egress buffer slot
for the answer, and an answer does not wait at the top. The playout holds a
client's first cell until its release time, plays one block a slot, and
inserts or deletes idle blocks between frames to hold the playout delay, by
the rules of the *Interface specification*, "Client transmit".

Egress buffer share
-------------------

A client holds an egress slot from its request until the slot is released,
at once for an empty answer and otherwise when the cell's copy into the
current-cell register ends. That copy runs block by block as the cell before
it is played, so every active client holds at least one slot for as long as
it plays, whatever its rate. The buffer therefore has ``EGRESS_SLOTS`` slots,
16 for up to 6 clients and 32 for 7 to 12, which leaves a pool of
``SHARE_POOL = EGRESS_SLOTS - 2 * CLIENTS`` slots beyond two per client (4 at
6 clients, 8 at 12).

The playout counts the transmit slots of each client in windows of 64 port
cycles. The client's share is ``2 + floor(SHARE_POOL * count / 64)``, at most
4, where the count is that of the last whole window or, once it is larger,
that of the window in progress, so that a faster calendar or a start after
reset raises the share within the window. After a reset every share is 2.

A client requests only while it holds fewer slots than its share, and a slot
beyond its second comes from the pool. The playout counts the pool slots in
use, the slots that clients hold beyond two each, and grants at most one pool
slot a port cycle, only while that count is below ``SHARE_POOL``. Every
client can therefore always reach two slots, even when a share has just
fallen, and a request finds a free slot apart from the few core cycles in
which a release crosses to the core clock. Such a request waits for the
port's next calendar slot.

The dequeue requester serves first the requests of clients whose share is
above two, that have a cell in play and whose last request was not answered
empty, and serves the rest in round robin. Each level keeps a round-robin
turn of its own. A request below that level, a poll included, becomes due
once eight priority requests have been served while it waited. Due requests
go ahead of the priority level in their own turn, but never two in a row
while a priority request waits. A priority request therefore waits for at
most one request of each other priority client and one request below the
level after each priority request. A request below the level waits for at
most eight priority requests and then, for each other client below the level,
one of its requests and one priority request. A fast client that holds every
cell of its queue asks again after each empty answer, and those requests take
their turns with the slow clients until a cell comes.

The refill of the current-cell registers, one read of the egress macro a port
cycle for the whole port, serves first the client whose first free position
is needed soonest. That time is the number of words ahead of the position,
those in the register and those already read for it, times the client's slot
spacing. The spacing is the share window's 64 port cycles over the client's
slot count, by the same rule as the share, or the gap before the client's
last slot where that is shorter, so that a run of slots is served as fast as
it plays. The product is taken as a sum of base-two logarithms, each to a
quarter, and times are compared in steps of half a binary order.
Clients whose times fall in the same step are served in number order, which
starves none of them, because a client that is served has one word more
ahead.

The core side marks each cell's idle words as it writes the cell, and the
marks travel with the slot entry. The refill fills a client's lowest free
position together with the next one whenever either of them holds the idle
block, and reads only the other. A single free position that could form such
a pair waits until the next position is played, which comes a whole cell
before its word is needed. Every cell that holds an idle block therefore takes
at least one refill cycle less than it has blocks, so a client that deletes
one idle block a cell never needs more refill cycles than it plays slots, even
when it owns every slot of its port. A stream without idle blocks needs one
refill cycle a block.

Units
-----

.. table:: Port partition

   =====================  ==============  ==============================================================
   Unit                   Clock           Contents
   =====================  ==============  ==============================================================
   ``port_clock_mux``     A, B, core,     Glitch-free mux of ``port_clk_a`` and ``port_clk_b`` with the
                          scan            select synchronized into each leg, both legs built alike. A
                                          new select reaches the legs at most once in 64 core cycles. A
                                          detector on ``core_clk`` clears the enable of a leg that shows
                                          no edge for 32 core cycles. A test mux after it selects
                                          ``scan_clk``.
   ``segmenter``          port            Per client the sequence number, running CRC, control bits and
                                          block count. The assembly RAM is a pool of 64 two-word units
                                          with a free map. A filling cell holds four unit numbers, and
                                          units are freed as they are copied. Full cells go to the
                                          ingress FIFO in order.
   ``ingress_fifo``       port to core    Payload of 8 cells in the macro, headers in an 8-entry
                                          register array, Gray cell pointers through two-flop
                                          synchronizers.
   ``cell_writer``        core            Two staging registers of one cell each. One is offered on
                                          ``cell_wr_*`` while the other fills.
   ``dequeue_requester``  core            Turns the playout's request toggles into ``deq_*`` requests,
                                          one in the port's calendar slot, and reserves the lowest free
                                          egress slot for each.
   ``egress_fifo``        core to port    16 cell slots in the macro (32 in two macros above 6 clients),
                                          headers in a register array. An
                                          answer is written into its reserved slot. The port side
                                          releases slots in any order, each release crossing back by a
                                          toggle. An empty answer goes to its client without payload.
   ``playout``            port            Per client a current-cell register, refilled position by
                                          position from the client's oldest resident cell. Release and
                                          age checks, idle insertion and deletion, the CRC check, the
                                          block for each announced slot, and each client's egress share.
   ``time_receiver``      port            Synchronizes the Gray-coded time base bit by bit and converts it
                                          to binary.
   ``client_counters``    port            Per-client counters, read from the core side by a request and
                                          acknowledge handshake.
   ``port_registers``     core            Client configuration, ``PORT_CONTROL`` and the register bus
                                          slave.
   =====================  ==============  ==============================================================

.. table:: Top

   =====================  ==========  ==================================================================
   Unit                   Clock       Contents
   =====================  ==========  ==================================================================
   ``write_arbiter``      core        Round robin over the eight ``cell_wr_valid``. A cell is written,
                                      held for a cycle when the group not being read has no free cell,
                                      or dropped and counted. Registers at each merge of the mux tree.
   ``cell_memory``        core        Two bank groups, each of four payload slices and one header slice.
   ``free_list`` (two)    core        One per group, 256 pointers four to a word, written one slot at a
                                      time by the write mask. A prefetched word serves each pop at once,
                                      and a push into that word also updates the copy. Refilled in 256
                                      core cycles after reset.
   ``queue_manager``      core        Head, tail, count and limit of each queue. Link pointers in the
                                      link memory, four 16-bit slots a word.
   ``dequeue_calendar``   core        Counts core cycles modulo 8 for the ports' request slots, and
                                      reads the head cell or answers empty.
   ``read_distribution``  core        Registers the read data and drives it to every partition with a
                                      valid per partition.
   ``pointer_audit``      core        A 512-bit ownership map, set at allocation and cleared at release.
   ``time_base``          core        A 16-bit count of ticks of 8 core cycles (7.1 ns), Gray coded. It
                                      changes less often than the slowest port clock samples it.
   ``axi_lite_slave``     cfg         AXI4-Lite slave, one access at a time.
   ``register_router``    core        Sends each AXI access to the top registers or to the register bus
                                      of one partition, one access at a time.
   ``switch_registers``   core        The top registers.
   ``cfg_divider``        core, scan  ``cfg_clk`` as ``core_clk`` divided by two, ``cfg_phase``, and a
                                      test mux to ``scan_clk``.
   ``u_core_clock_mux``   core, scan  Clock mux in ``fallback_switch`` that selects ``scan_clk`` for the
                                      core tree in ``test_mode``.
   =====================  ==========  ==================================================================

Partition boundary
------------------

The port partition ``fallback_port`` is hardened once and placed eight times
as ``u_port0`` to ``u_port7``. Its ports are the top-level client, clock,
reset and scan ports of its port without the ``port<n>_`` prefix, and the
core-side ports below. Every core-side output leaves a register and every
core-side input is captured by a register on the receiving side.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - Core clock and the raw core reset.
   * - ``switch_ready``
     - in
     - The top's free lists are full. Port clock domains stay in reset until
       it is high.
   * - ``time_gray[15:0]``
     - in
     - Time base in ticks of 8 core cycles, Gray coded.
   * - ``cell_wr_valid``, ``cell_wr_data[575:0]``
     - out
     - A cell is offered, header in bits 575:512.
   * - ``cell_wr_ready``
     - in
     - One-cycle acceptance pulse.
   * - ``deq_slot``
     - in
     - High for one cycle in every eight. The port may request only in the
       second cycle after it.
   * - ``deq_valid``, ``deq_client[3:0]``
     - out
     - A request for the head cell of the port's egress client.
   * - ``cell_rd_valid``, ``cell_rd_empty``, ``cell_rd_data[575:0]``
     - in
     - The answer to the port's request. ``cell_rd_data`` is shared by all
       ports.
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - Register access, word address within the port's window.
   * - ``reg_done``, ``reg_error``, ``reg_rdata[31:0]``
     - out
     - Completion of the access.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Two chains on ``core_clk`` (bits 0 and 1) and two on the port clock
       (bits 2 and 3).

The read answer and the register bus in both directions pass through a
repeater register on each side of the top, one for ``u_port0`` to ``u_port3``
in the west and one for ``u_port4`` to ``u_port7`` in the east. ``time_gray``
comes from a separate copy of the time base on each side. Both copies leave
the core reset together and count alike.

Cell write
   The partition holds ``cell_wr_valid`` and ``cell_wr_data`` until the rising
   edge at which it samples ``cell_wr_ready`` high, and may offer its next cell
   from the following cycle. The top drives ``cell_wr_ready`` from a register,
   high for one cycle per accepted cell and at most once in three cycles for a
   port, because its own copy of ``cell_wr_valid`` lags by one register. A
   dropped cell is accepted like a stored one.

Dequeue
   ``deq_valid`` is high for at most one cycle, the second cycle after
   ``deq_slot`` was high, because ``deq_slot`` is captured in a register
   before any logic. The answer's ``cell_rd_valid`` arrives 6 cycles after
   ``deq_valid``, including the repeater register, and would arrive after 7
   with a second one, so always before the port's next request.
   ``cell_rd_empty`` set means the queue was empty and ``cell_rd_data``
   carries nothing.

Register bus
   ``reg_req`` is high for one cycle. The partition answers with ``reg_done``
   high for one cycle, 2 cycles after the request for a configuration register and after
   the port-domain handshake for a counter. ``reg_error`` set with
   ``reg_done`` maps to SLVERR. A counter read completes at once with an error
   while the port domain is in reset, and a pending one completes with an
   error if the port domain enters reset. The top issues one access at a time.

Top and partition macros
------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Macro
     - Wrapper
     - Count
   * - ``segmenter`` (assembly RAM, both ports on the port clock)
     - ``fakeregfile_128x64``
     - ``regfile_128x64``
     - 8
   * - ``ingress_fifo`` (write port clock, read core clock)
     - ``fakeregfile_64x64``
     - ``regfile_64x64``
     - 8
   * - ``egress_fifo`` (write core clock, read port clock)
     - ``fakeregfile_128x64``
     - ``regfile_128x64``
     - 8 (16 above 6 clients)
   * - ``cell_memory`` payload slices
     - ``fakeram_256x128``
     - ``ram_256x128``
     - 8
   * - ``cell_memory`` header slices
     - ``fakeram_256x64``
     - ``ram_256x64``
     - 2
   * - ``queue_manager`` link memory
     - ``fakeregfile_128x64``
     - ``regfile_128x64``
     - 1
   * - ``free_list``
     - ``fakeregfile_64x64``
     - ``regfile_64x64``
     - 2

The register files read synchronously: ``rdata_out`` shows the word addressed
at the last rising edge of ``rclk`` with ``ren_in`` high. A write with
``wen_in`` high stores the bits whose ``wmask_in`` is set. The single-port RAMs
read or write at each rising edge of ``clk`` with ``ce_in`` high, ``rd_out``
showing the word read.

Cell format
-----------

The cell format, its CRC and the bit order on the buses between the partitions
and the top are defined in the *Interface specification*, "Cell format". The
segmenter takes the header's ``client`` field, the destination queue, from
``CLIENT_CONFIG`` of the ingress client when the cell's last block is taken,
and keeps it with the completed cell until the cell is copied.

Latency and throughput
----------------------

A 50G port carries one 64-bit block in each cycle of its 781.25 MHz word
clock, which is 97.66 M cells/s of eight blocks, and eight ports need 0.78125
G cells/s. The top writes one cell and reads one cell in each core cycle,
which is 1.125 G cells/s each way and 1.44 times the need. The dequeue
calendar gives each port one read in eight core cycles (140.6 M cells/s), the
same factor over a full 50G port. When all ports offer, the round robin grants
each of them one write in eight cycles, which is the same rate.

A request reaches the first word of its cell in the egress FIFO in 8 core
cycles after ``deq_valid`` leaves the partition's request register. The cycles
are the top request register, the queue lookup, the memory address register,
the memory read, the read data register, the repeater register of the
partition's side, the partition input register and the first write into the
egress FIFO.

Because a port requests only in its calendar slot, no request waits. The
partition boundary allows a second repeater register where placement needs
one, which gives 9 cycles against the bound of 10 in the *Interface
specification*, "Performance". The testbench asserts the bound. The write path
has no latency bound, and its mux tree has a register at each merge.

Clocks and modes
----------------

=================  ===============  =========  ===================================  =================
Clock              Source           Period     Insertion delay target               Skew target
=================  ===============  =========  ===================================  =================
``core_clk``       Chip PLL         0.8889 ns  595 ps from the ``core_clk`` pin to  100 ps across the
                                               every sink of both levels            hierarchy
``cfg_clk``        ``cfg_divider``  1.7778 ns  420 ps from the ``core_clk`` pin     None set
``port<n>_clk_a``  SerDes, 50G      1.28 ns    420 ps from the partition pin        80 ps
                                               through the mux
``port<n>_clk_b``  SerDes, 25G      2.56 ns    Within 40 ps of leg A                80 ps
``scan_clk``       Test pin         10 ns      Not balanced                         None set
=================  ===============  =========  ===================================  =================

These are targets, and the clock tree runs give the measured values in the run
records. Setup uncertainty is 3% of each period and hold uncertainty 8 ps.
Timing uses 5% OCV derates, and 10% on the SRAM macros, which have typical
views only. At most 35% of the cells may be SLVT. Because the port clocks are
asynchronous to ``core_clk`` and to each other, mixed port rates add no path
that the functional modes do not time. All three modes time one netlist and
one layout.

==========  =============  ===========  ===================================
Mode        ``test_mode``  ``scan_en``  Clocks
==========  =============  ===========  ===================================
``func50``  0              0            Port clock mux on leg A by case analysis
``func25``  0              0            Port clock mux on leg B by case analysis
``shift``   1              1            ``scan_clk`` on all registers
==========  =============  ===========  ===================================

The CORE insertion delay is split between the levels. Inside the partition the
tree from the ``core_clk`` pin to the sinks takes 200 ps. The top's tree brings
``core_clk`` to the eight partition pins at 395 ps and to the top's sinks at the
full target, which balances the core sinks of both levels.

As built, the trunk to the partitions' pins takes about 450 ps at the slow
corner once routed, more than the 395 ps of that split, and the partitions'
registers come about 180 ps later. The top's tree follows them rather than the
595 ps target, so that the skew across the hierarchy stays within its bound;
the insertion delay of both levels is then over the target. The run records
give the measured values.

The divider is clocked from a tap near the root of the top's core tree and is
left out of the CORE balance, because a divider balanced with the core sinks
would put the cfg sinks near 800 ps. The cfg sinks then lead the core sinks by
175 ps. A path from ``cfg_clk`` to ``core_clk`` is captured by the core edge
that follows its launch by that lead, and hold repair must add delay on these
paths. Paths from ``core_clk`` to ``cfg_clk`` keep about 690 ps for setup (one
core period less the lead and the setup uncertainty).

The top's core clock splits at its mux into a branch for the top's
registers, built by the tree builder, and a trunk for the partitions'
``core_clk`` pins. The trunk, like the one for their ``scan_clk`` pins, is a
binary tree of strong buffers with a repeater every 150 um, so that all eight
pins see the same levels and wire. The configuration registers, which sit in
one cluster by the AXI slave, hang on a buffer chain and one leaf buffer for
every 16 registers. In shift the scan clock reaches the configuration tree
past the divider, and a delay chain on the divider mux's scan input levels it
with the core registers, so that the paths between the two need little hold
repair in that mode.

The shortest output pulse of the port clock mux while both legs run is a high
phase of leg A (640 ps), against the 600 ps limit that a four-state simulation
of the mux checks.

Resets
------

Every reset input passes through a ``reset_sync`` into each clock domain that
it resets. Inside a domain the reset is synchronous and active high, which
lets each register become a scan flop. The outcomes that you can observe are
given in the *Interface specification*, "Reset behaviour".

=================  ================================================================
Reset              What it resets
=================  ================================================================
``core_rst_n``     Queue manager, free lists, cell memory control, time base,
                   counters and registers of the top and of all partitions, and
                   all port domains.
``cfg_rst_n``      The AXI slave alone.
``port<n>_rst_n``  The port domain of ``u_port<n>`` (segmenter, ingress write side,
                   egress read side, playout, counters) and the core side of its
                   data path (cell writer, dequeue requester, egress write side).
=================  ================================================================

``core_rst_n`` resets the port domains too, because their FIFO pointers,
request toggles and timestamps all refer to the core side. A port domain
leaves reset only when ``switch_ready`` shows that the free lists have
refilled.

``port<n>_rst_n`` leaves ``port_registers`` alone, so that you can set a port's
rate and clients while it is down. An answer that reaches the core side of the
port while it is in reset is discarded, and its cell is lost. Cells still
queued at the top for the port's clients stay queued.

``cfg_rst_n`` leaves the core side of the register bus alone. An access that
was in flight finishes there, and its answer is discarded.

Floorplan
---------

The partition is square at 54% utilization on M1 to M6. The plan estimated
its cell area at 4,080 um² (24,000 cells at an average of 0.17 um², between a
two-input NAND and a scan flop of ASAP7), which with the macros' 750 um² (one
fakeregfile_128x64 of 8.36 x 33.6 um and two fakeregfile_64x64 of 8.36 x 28
um) would need a square of 95 um. The synthesized partition at 6 clients has
47,920 cells in 7,575 um², and the floorplan sizes the core for 54% of the
netlist with its scan flops. That gives a core of 125.28 um and a die of
129.6 um square. After the clock tree, repair and routing the cells fill
58.7% of the core (run record ``07_partition_back_end``).

The assembly RAM sits south-west near the receive pins, the ingress FIFO
north-west under the cell write pins, and the egress FIFO north-east under the
cell read pins. The playout registers fill the south-east over the transmit
pins. Each macro has a keep-out of 2 um, and its pins face the logic that it
serves.

The north edge carries 1,257 pins: both cell buses of 578 pins, the dequeue,
register bus and time signals, ``switch_ready``, ``core_clk`` and
``core_rst_n``. At one pin per 76 nm they need both vertical layers, M3
(36 nm pitch) and M5 (48 nm). The cell write pins take 578 of the 989 M5
tracks over the west half. The cell read pins take 578 of the 2,308 M3 and M5
tracks over the east half. The south edge carries the 161 client, port clock,
reset and scan pins.

The top routes signals on M1 to M7. The partitions stand along the south edge,
``u_port0`` in the west to ``u_port7`` in the east, with channels of 9.936 um
(23 steps of the 0.432 um placement grid) between neighbours and at each end,
which gives the end partitions the same room for the top's buffers and wires
as the others. The width is 8 x 129.6 + 9 x 9.936 = 1126.224 um. From south
to north the die holds these rows:

==============  ========  ===================================================
Row             Height    Contents
==============  ========  ===================================================
South margin    6.48 um   Top pins and their wires to the partitions' pins
Partitions      129.6 um  ``u_port0`` to ``u_port7``
Bus band        80 um     Write mux tree and read trunk
Memory row      84 um     Slice pairs, queue manager, AXI slave and registers
North margin    4.48 um   AXI and core clock pins
==============  ========  ===================================================

The die is 1126.224 x 304.56 um, and its core is 1112 rows high. The plan's
850 x 230 um rested on the partition estimate of 95 um. With a band of 40 um
the first global routing of the routed top ended at an overflow of 137,000
tracks at the centre of the band, so the band was doubled.

Because the write mux tree merges neighbours first, no cut carries more than
two cell buses besides the read trunk. The widest cut, at the centre, carries
about 1,740 wires (two write buses of 578 and the read trunk of 585). There
the band's M4 and M6 give 1,458 horizontal tracks and M6 over the memory
macros 1,312 more, of which the buses use about two thirds. The global routing
runs give the measured overflow.

The cell memory stands in five slice pairs at the centre of the memory row.
Each pair puts a group 0 macro and a group 1 macro face to face, mirrored so
that their pins meet the slice's write register and read mux in the 6 um
between them. Four pairs are fakeram_256x128 of 16.72 x 84 um and one is
fakeram_256x64 of 16.72 x 42 um. A pair is then about 40 um wide, and the five
pairs, 39.744 um apart, span about 360 um over ``u_port2`` to ``u_port5``, so
that the wires from the band to the pairs spread over more of its width. The
queue manager with its link memory and free lists sits west of the pairs,
because its 33.6 um macros would block most of the band at the widest cut. The
AXI slave, the registers and ``cfg_divider`` sit at the north edge east of the
pairs.

The top's own logic synthesized to 27,476 cells against the estimate of
17,000, and after placement its cells cover about 6,050 um² of the die outside
the partitions and macros (run record ``06_top_placed``). The
partition row and the buses set the size of the top, and its timing depends on
wires more than on cells.

Power
-----

=========  ============================================================  ===========
Level      Grid                                                          Static drop
=========  ============================================================  ===========
Partition  M1 and M2 rails, M5 and M6 straps, supply pins on M6          1.0%
Top        The partition's grid over its own area, M7 straps over the    2.0%
           whole die, M8 and M9 straps
=========  ============================================================  ===========

The drops of the two levels add, and their shares make up the limit of 3% per
rail. The bump feed points are on M9, where the power grid script places them,
and the IR analysis uses them as its sources. Macro supply pins are on M4 and
are reached from the M5 straps over the macros. For the IR analysis each
single-port macro counts 2.0 mW and each two-clock macro 0.8 mW, and the cells
take their activity from the testbench's workload run. The IR runs give the
measured drops in the run records.

Test
----

All functional registers are scan flops. In ``shift`` each register is clocked
by ``scan_clk`` through the test mux of its clock tree. The test mux of the
core tree is at the top, and the partitions' ``core_clk`` pins then carry
``scan_clk`` too.

=================  ==============================  ============================================
Level              ``scan_in``, ``scan_out`` bits  Chains
=================  ==============================  ============================================
``u_port<n>``      ``4n`` to ``4n+3``              Two on the core tree (``4n``, ``4n+1``) and
                                                   two on the port clock tree (``4n+2``,
                                                   ``4n+3``), pins on the south edge
Top                32 to 35                        Four of about equal length, the cfg
                                                   registers at the head of one, pins on the
                                                   north edge
=================  ==============================  ============================================

No chain joins two clock trees without a lockup latch, and no chain ends on
the first stage of a synchronizer. ``scan_en`` reaches the scan flops through
a buffer tree that starts at the top pin and has one branch per partition. It
is timed in ``shift`` only, because it is held low in the functional modes.

Clients per port
----------------

``CLIENTS`` was planned at 8 and may be set from 6 to 12. The first
synthesis of the partition at 8 clients gave 56,339 cells against the
estimate of 24,000, so the delivered netlist uses 6, the value nearest the
estimate. The run records give the count at 6. It moves these items:

=====================================  ================================================
Item                                   Effect
=====================================  ================================================
Queues at the top                      ``8 * CLIENTS``, from 48 to 96
Per-client registers in the partition  Current-cell register, counters, configuration
                                       and segmenter state. The partition's cell
                                       count grows nearly in proportion.
Assembly pool                          Peak use of 49 of the 64 units at 12 clients
Register map                           Client windows up to offset 0x33C of the port's
                                       0x400
Field widths                           None, because four client bits and the 8-bit
                                       ``client`` header field hold 12 clients and 96
                                       queues
Egress buffer                          16 slots in one macro up to 6 clients and 32 in
                                       two macros from 7, which adds eight macros to
                                       the block
=====================================  ================================================

The floorplan is sized from the synthesized netlist, so another value needs
a new partition size. The egress buffer has 32 slots in two macros above 6 clients.
