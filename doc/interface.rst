Interface specification
=======================

The fallback switch takes 64b/66b client streams on eight ports, cuts each
client's blocks into 576-bit cells, keeps the cells in a shared memory of 512
cells and plays them out at constant rate on the egress port and client that
software has chosen for them. This document defines everything that you can
observe at the block's ports and registers. The parameter ``CLIENTS`` (clients
per port) is 6 in the delivered netlist and may be set from 6 to 12.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.125 GHz (0.8889 ns).
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to every clock. Resets the switch, every
       partition and every port clock domain. Not the AXI slave.
   * - ``cfg_rst_n``
     - in
     - Configuration reset, active low. Resets the AXI slave alone.
   * - ``port<n>_clk_a``
     - in
     - Port ``n`` SerDes word clock in 50G mode, 781.25 MHz (1.28 ns).
   * - ``port<n>_clk_b``
     - in
     - Port ``n`` SerDes word clock in 25G mode, 390.625 MHz (2.56 ns).
   * - ``port<n>_rst_n``
     - in
     - Port ``n`` reset, active low. Resets the port clock domain and the core
       side of that port's data path.
   * - ``scan_clk``
     - in
     - Scan clock, 100 MHz, used only with ``test_mode`` high.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``test_mode``
     - in
     - Selects ``scan_clk`` for every register. Low in functional modes.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - Scan chains. Bits ``4n`` to ``4n+3`` belong to port partition ``n``,
       bits 32 to 35 to the top. Tied low in the RTL, stitched in layout.
   * - ``cfg_phase``
     - out
     - High during the core cycle that ends with a rising edge of ``cfg_clk``.

``cfg_clk`` is ``core_clk`` divided by two inside the block. The AXI4-Lite
port is sampled on its rising edges, which are the rising edges of
``core_clk`` that end a cycle with ``cfg_phase`` high. An AXI master that runs
on ``core_clk`` changes its outputs only after such an edge. Just after
``core_rst_n`` is released, one ``cfg_clk`` period can last three core cycles,
and ``cfg_phase`` follows it.

Each port's rate is chosen by the ``rate_select`` bit of its ``PORT_CONTROL``
register: 0 selects leg A (50G), 1 selects leg B (25G). Change it only while
the port is held in reset by ``port<n>_rst_n``. The switch between legs is
glitch free when both clocks run, and completes when the clock being left has
stopped (the leg's enable is cleared after 32 core cycles without an edge of
that clock). The mux passes a new value to the legs at most once in 64 core
cycles, so a value that is written back before the switch has ended is taken
only after it. The output runs at the new leg's period at most 96 core cycles
after the write.

Reset behaviour
---------------

Every reset input passes through a two-flop synchronizer into each clock
domain that it resets. A domain enters reset at the second rising edge of its
clock after the assertion and leaves it at the second edge after the release,
so its clock must run while the reset is asserted. At power-on a port's
clock starts within 32 core cycles of the assertion of ``core_rst_n``, once
the port clock mux has cleared a leg enable that powered up set on a stopped
leg, and the port domain enters reset at its second edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What you see while it is asserted
   * - ``core_rst_n``
     - Queue manager, free lists, cell memory control, counters and registers
       of the top and of every partition, every port clock domain.
     - Received blocks are dropped. Transmit outputs hold the idle block with
       ``tx_valid`` low. An AXI access in progress completes with SLVERR, and
       the AXI ready signals stay low until the reset ends.
   * - ``cfg_rst_n``
     - The AXI slave alone.
     - The AXI ready and valid outputs stay low. After release they stay low
       until the core side has finished or discarded any access that was in
       flight, so that no old answer is returned for a new address.
   * - ``port<n>_rst_n``
     - Port ``n``'s port clock domain (segmenter, ingress write side, egress
       read side, playout, client counters) and the core side of its data path
       (cell writer, dequeue requester, egress write side).
     - Port ``n`` drops received blocks, sends the idle block with
       ``tx_valid`` low, offers no cell and requests none. Its configuration
       registers stay readable and writable. A read of one of its counters
       completes with SLVERR without waiting for the port clock. The other
       ports and the top run on.

After ``core_rst_n`` is released the free lists refill, which takes 256 core
cycles, and the port clock domains stay in reset until that has finished.
``STATUS.ready`` then reads 1. Cells that were queued at the reset are lost,
and no cell received before the reset is transmitted after it.

The port serves slots from the one sampled at the second edge after the
release. It takes blocks from the one sampled at the fourth edge, and blocks
sampled at the second and third edges are dropped and counted in
``PORT_RX_DROPPED``, because the client enables pass a synchronizer that the
port reset clears.

After ``port<n>_rst_n`` is released, port ``n`` starts with empty assembly
buffers, sequence numbers at 0 and every client without a cell. Cells for its
egress clients that are queued at the top are kept and played out normally.

Client receive
--------------

Per port ``n``, on the south edge, clocked by the port clock (leg A or B).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``port<n>_rx_valid``
     - in
     - A block is present.
   * - ``port<n>_rx_client[3:0]``
     - in
     - Ingress client of the block.
   * - ``port<n>_rx_header[1:0]``
     - in
     - 64b/66b sync header. ``2'b01`` is a data block, any other value is
       carried as a control block.
   * - ``port<n>_rx_data[63:0]``
     - in
     - Block payload, first transmitted byte in bits 7:0.

Blocks of different clients may interleave in any order and the port may
carry a block in every cycle. A block is taken into client ``c``'s stream when
``c`` is below ``CLIENTS`` and ``rx_enable`` of that client is set. Other blocks
are dropped and counted in ``PORT_RX_DROPPED``. A block is also dropped and
counted there when no assembly unit is free, and when it is sampled at the
second or third port clock edge after a reset of the port domain ("Reset
behaviour").

Every eight blocks of a client form one cell. The first block sets the cell's
timestamp. A partial cell waits for its client's next blocks however long
that takes.

Client transmit
---------------

Per port ``n``, on the south edge, clocked by the port clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``port<n>_tx_slot_valid``
     - in
     - A transmit slot is announced.
   * - ``port<n>_tx_slot_client[3:0]``
     - in
     - Egress client that owns the slot.
   * - ``port<n>_tx_valid``
     - out
     - A block is present.
   * - ``port<n>_tx_client[3:0]``
     - out
     - Egress client of the block, equal to the slot's.
   * - ``port<n>_tx_header[1:0]``
     - out
     - Sync header, ``2'b01`` for data and ``2'b10`` for control.
   * - ``port<n>_tx_data[63:0]``
     - out
     - Block payload.

The block for a slot that is sampled at rising edge ``k`` of the port clock is
driven after edge ``k+4`` and sampled by the shim at edge ``k+5``. Every slot
of a client below ``CLIENTS`` gets a block, and ``tx_valid`` is high for it.
A slot of a higher client gets the idle block with ``tx_valid`` high. Outside
slots ``tx_valid`` is low.

The block is the next one of the client's egress stream, or a block that the
playout inserts:

.. list-table::
   :header-rows: 1

   * - Block
     - Header
     - Data
   * - Idle
     - ``2'b10``
     - ``64'h0000_0000_0000_001E``
   * - Error
     - ``2'b10``
     - ``64'h3C78_F1E3_C78F_1E1E`` (type 0x1E and eight /E/ codes)

A client is inside a frame after a control block of type 0x78, 0x33 or 0x66
(bits 7:0 of the data) and until a control block of type 0x87, 0x99, 0xAA,
0xB4, 0xCC, 0xD2, 0xE1 or 0xFF. Otherwise it is between frames.

The playout rules are:

* A client with no cell plays idle blocks, which are not counted. A client
  whose ``tx_enable`` is clear requests no cell, plays out the cells that it
  already holds, and then plays idle blocks. Its first cell after a start, a
  reset or an underrun is held until the time base reaches the cell's
  timestamp plus the client's ``delay``, and idle blocks are played
  meanwhile and are not counted. It must also be in place in the
  current-cell register: the rest of the cell for a client whose share is
  above two and that has a cell in play or whose last two slots were at most
  two port cycles apart, and its next block for any other client. A first cell that is in place before it is more than two ticks
  late plays at the client's next slot once it is due. One that is in place
  only later waits until the client's requests are answered and it asks for
  no more, or until an answer comes back empty.
* Once released, a client plays its stream in order, one block a slot.
* If the next block is not there when the slot comes, the client has underrun.
  Between frames it plays an idle block and counts ``IDLE_INSERTED``. Inside a
  frame it plays the error block and counts ``UNDERRUNS``, and the frame is
  lost to the receiver. Either way the next cell is released by time again,
  and a correction still owed is dropped. After an underrun inside a cell, the
  rest of that cell is held in the same way as a first cell.
* When a client plays the first block of a cell, the playout compares that
  cell's age (the time base minus its timestamp) with ``delay``. If the age is
  more than two ticks short, the client owes one idle block. If it is more
  than two ticks long, the client owes one deletion. An owed idle block is
  played at the client's next slot between frames, in place of the next block,
  and counts ``IDLE_INSERTED``. An owed deletion is made at the next slot
  between frames whose next block is the idle block and the block after it is
  in place, which is then skipped for the block after it, and counts
  ``IDLE_DELETED``. A correction still owed
  when the following cell's first block comes up is replaced by that cell's
  comparison, in that slot. The slot of the compared first block counts. An
  owed idle block goes in front of it, and a first block that is the idle
  block is deleted. Where the deletion of a cell's last block plays the
  following cell's first block, that cell is compared in the same slot and its
  correction waits for a later slot. The age is taken at a cell's first block
  only, because later blocks of a slow client's cell arrived well after its
  timestamp.
* Idle blocks are never inserted or deleted inside a frame, and blocks are
  never reordered, repeated or changed.

A cell whose CRC does not match is still played, and counts ``CRC_ERRORS``.

Clients request their cells from the top ahead of time. A client asks for its
next cell when the blocks left in its current cell and in its requested and
resident cells fall to ``lead``, with at most three cells requested or
resident. While the last cell that it compared was late, ``lead`` counts one
block more for each cell requested or resident and for a deletion still owed,
because each of those cells plays in one slot less than it holds blocks. A
resident cell stops counting once its copy into the current cell register has
begun. A client also asks only while it holds fewer egress buffer slots than
its share, which is 2 plus its part of the shared pool by its transmit slots
in the last 64 port cycles, at most 4 (*Fallback switch specification*,
"Egress buffer share"). From a request to its cell's first block in the
current-cell register takes at most 20 port cycles at 50G and 13 at 25G, with
the crossings, the calendar slot and the copy, and each request served before
it adds 5.6 and 2.8 port cycles. With ``P`` clients of the port at the
priority level of *Fallback switch specification*, "Egress buffer share", at
most ``2P - 1`` requests are served before a priority request, which gives
48 and 27 port cycles for three priority clients. At most ``2B + 6`` requests
are served before a request of one of ``B`` clients below that level, which
gives 109.6 and 57.8 port cycles for five such clients and 154.4 and 80.2 for
nine. A client does not underrun while every
run of ``lead`` of its slots lasts that round trip. From a cell's last block on
the receive side to its queue at the top takes at most 98 core cycles at 50G
and 166 at 25G with six clients (158 and 287 with twelve), most of it while the
segmenter copies the port's other finished cells ahead of it. A client does
not underrun while its ``delay`` covers the receive time of a
cell, that time and two round trips, with ``poll`` no longer than a round
trip. A client that has no cell asks once every ``poll`` port cycles until it
gets one. An empty answer costs nothing but the request and its turn.
Requests, empty ones included, take turns among the port's clients, one in
eight core cycles, so polls take turns from the clients that have cells. At
50G the polls of ``k`` clients leave a full-rate client of the same port its
requests when ``poll`` is at least ``18.2 * k`` port cycles (91 for five
clients, 200 for eleven), and at 25G at least ``9.1 * k``.

Cell format
-----------

A cell is 576 bits: a 64-bit header and eight 64-bit payload words, word 0
holding the first block.

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Field
     - Meaning
   * - 63:48
     - ``sequence``
     - Per ingress client, from 0 after reset, wrapping.
   * - 47:32
     - ``timestamp``
     - Time base when the first block was received, in ticks of 8 core cycles.
   * - 31:24
     - ``client``
     - Destination queue, egress port times ``CLIENTS`` plus egress client.
   * - 23:16
     - ``control``
     - Bit ``i`` set when block ``i`` is a control block.
   * - 15:0
     - ``crc``
     - CRC-16 of the cell.

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), starts at
0xFFFF, is neither reflected nor inverted, and covers payload words 0 to 7 and
then header bits 63:16, each word most significant bit first. The cell of
eight zero words with a header of zeros above the CRC has the CRC 0x5819, and
the reference model in ``model/reference.py`` computes any other.

On the buses between the partitions and the top, bits 575:512 hold the header
and bits ``64i+63`` to ``64i`` hold payload word ``i``.

AXI4-Lite
---------

On the north edge, clocked by ``cfg_clk``, with 32-bit data and 16-bit byte
addresses. ``AWPROT`` and ``ARPROT`` are not provided.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - Write address
     - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
   * - Write data
     - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
   * - Write response
     - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
   * - Read address
     - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
   * - Read data
     - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``

The slave serves one access at a time. The write address and data may come in
either order. When a read and a write are both waiting, the one that was not
served last goes first, and the write goes first after reset. Address bits 1:0
are ignored. A write whose ``wstrb`` is not ``4'b1111`` changes nothing and
completes with SLVERR. An access to an address that the map below does not
name, to a client at or above ``CLIENTS``, or a write to a read-only register,
completes with SLVERR and changes nothing. A read that fails returns 0.

Register map
------------

Top registers, core clock domain, reset by ``core_rst_n``:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``CONFIGURATION``
     - RO
     - ``{16'h0, 8'd8, CLIENTS}``
     - Ports in bits 15:8, clients per port in bits 7:0.
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``ready``: set when the free lists have refilled after
       ``core_rst_n``, and held until the next core reset.
   * - 0x0008
     - ``CELLS_WRITTEN``
     - RO
     - 0
     - Cells stored in the cell memory, wrapping.
   * - 0x000C
     - ``CELLS_READ``
     - RO
     - 0
     - Cells read out to the ports (empty answers not counted), wrapping.
   * - 0x0010
     - ``CELLS_DROPPED``
     - RO
     - 0
     - Cells dropped because their queue was at its limit or does not exist,
       or both groups were full.
   * - 0x0014
     - ``WRITE_HOLDS``
     - RO
     - 0
     - Cycles in which a granted write was held because the group not being
       read had no free cell.
   * - 0x0018
     - ``AUDIT_ERRORS``
     - RO
     - 0
     - Double allocations and double releases seen by the pointer audit.
   * - 0x001C
     - ``FREE_CELLS``
     - RO
     - ``{7'h0, 9'd256, 7'h0, 9'd256}`` once ready
     - Free cells of group 1 in bits 24:16 and of group 0 in bits 8:0.
   * - 0x0100 + 4q
     - ``QUEUE_LIMIT[q]``
     - RW
     - 32
     - Most cells that queue ``q`` may hold, bits 9:0.
   * - 0x0280 + 4q
     - ``QUEUE_COUNT[q]``
     - RO
     - 0
     - Cells in queue ``q``, bits 9:0.

Queue ``q`` exists for ``q`` below ``8 * CLIENTS``, at most 96. Port ``n``'s registers
start at ``0x1000 + 0x400 * n``. Offsets within that window:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``PORT_CONTROL``
     - RW
     - 0
     - Bit 0 ``rate_select``: 0 for 50G (leg A), 1 for 25G (leg B).
   * - 0x004
     - ``PORT_STATUS``
     - RO
     - 1
     - Bit 0: the port clock domain is in reset.
   * - 0x008
     - ``PORT_RX_DROPPED``
     - RO, port domain
     - 0
     - Received blocks dropped.
   * - 0x040 + 0x40*c
     - ``CLIENT_CONFIG[c]``
     - RW
     - 0
     - Bit 0 ``rx_enable``, bit 1 ``tx_enable``, bits 15:8 destination queue
       of ingress client ``c``. A cell takes the destination queue that
       ``CLIENT_CONFIG`` holds when its last block is taken. A cell for a
       queue that does not exist is dropped and counted in
       ``CELLS_DROPPED``.
   * - 0x044 + 0x40*c
     - ``CLIENT_DELAY[c]``
     - RW
     - 0
     - Playout delay of egress client ``c`` in ticks, bits 15:0.
   * - 0x048 + 0x40*c
     - ``CLIENT_RATE[c]``
     - RW
     - 0
     - ``lead`` in blocks in bits 7:0, ``poll`` in port cycles in bits 31:16.
       ``poll`` 0 acts as 1.
   * - 0x060 + 0x40*c
     - ``RX_BLOCKS[c]``
     - RO, port domain
     - 0
     - Blocks taken into cells.
   * - 0x064 + 0x40*c
     - ``RX_CELLS[c]``
     - RO, port domain
     - 0
     - Cells offered to the switch.
   * - 0x068 + 0x40*c
     - ``TX_BLOCKS[c]``
     - RO, port domain
     - 0
     - Stream blocks played (inserted blocks not counted).
   * - 0x06C + 0x40*c
     - ``TX_CELLS[c]``
     - RO, port domain
     - 0
     - Cells received from the switch.
   * - 0x070 + 0x40*c
     - ``IDLE_INSERTED[c]``
     - RO, port domain
     - 0
     - Idle blocks inserted.
   * - 0x074 + 0x40*c
     - ``IDLE_DELETED[c]``
     - RO, port domain
     - 0
     - Idle blocks deleted.
   * - 0x078 + 0x40*c
     - ``UNDERRUNS[c]``
     - RO, port domain
     - 0
     - Error blocks played inside a frame.
   * - 0x07C + 0x40*c
     - ``CRC_ERRORS[c]``
     - RO, port domain
     - 0
     - Cells played whose CRC did not match.

Counters are 32 bits and wrap. Port-domain counters are reset by the port
domain's reset. Configuration registers of a port are reset by ``core_rst_n``
only, so that you can configure a port while it is down. Change a client's
configuration only while that client's ``rx_enable`` or ``tx_enable``, as
applies, is clear, because the port clock domain reads it without a
handshake. A client whose ``tx_enable`` is clear still plays out the cells
that it holds, at most four, so change its ``CLIENT_DELAY`` and
``CLIENT_RATE`` only once its ``TX_BLOCKS`` has stopped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Enqueue and dequeue of one queue in the same core cycle
     - Both take effect. The dequeue answers the head as it stood before the
       cycle, and answers empty if the queue was empty, even though the
       enqueue lands in the same cycle. The enqueued cell goes to the tail.
   * - A write and a read in the same core cycle
     - The read goes to the group that holds its cell. The write goes to the
       other group. If that group has no free cell, the write is held for a
       cycle and counted in ``WRITE_HOLDS``.
   * - Two ports offer cells in the same cycle
     - Round robin over the ports, starting after the one granted last. Every
       port that offers is granted within eight cycles.
   * - A cell for a queue at its limit, or with both groups full
     - The cell is accepted from the port and dropped, and ``CELLS_DROPPED``
       counts it. Cells already queued are not affected.
   * - Two clients of a port want a cell in the same calendar slot
     - One request a slot, round robin over the clients of that port starting
       after the one that asked last. The others ask in later slots.
   * - AXI access to a port-domain counter while that port is in reset
     - Completes within 8 ``cfg_clk`` cycles with SLVERR and read data 0.
   * - AXI write to a configuration register of a port in reset
     - Takes effect normally.
   * - ``QUEUE_LIMIT[q]`` set below ``QUEUE_COUNT[q]``
     - No cell is removed. New cells for ``q`` are dropped until the count is
       below the limit.
   * - A read and a write of the same register in one AXI cycle
     - Served one at a time as stated above, so the read returns the value
       from before or after the write according to that order.

Performance
-----------

The top writes one cell and reads one cell in every core cycle. Each port can
offer and receive a cell every 8 core cycles (140.6 M cells/s), against
97.66 M cells/s at 50G with every slot used. From the cycle in which a
partition issues a request to the cycle in which the cell's first word is
written into its egress buffer is at most 10 core cycles. The testbench's
workload measures ``switched_gcells_per_s``: stream blocks transmitted on all
ports over a steady-state window, divided by eight, per second.
