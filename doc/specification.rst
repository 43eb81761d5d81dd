Fallback switch specification
=============================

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
     - High for one cycle in every eight. The port may request in the next
       cycle only.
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

Cell write
   The partition holds ``cell_wr_valid`` and ``cell_wr_data`` until the rising
   edge at which it samples ``cell_wr_ready`` high, and may offer its next cell
   from the following cycle. The top drives ``cell_wr_ready`` from a register,
   high for one cycle per accepted cell and at most once in three cycles for a
   port, because its own copy of ``cell_wr_valid`` lags by one register. A
   dropped cell is accepted like a stored one.

Dequeue
   ``deq_valid`` is high for at most one cycle, the cycle after ``deq_slot``
   was high. The answer's ``cell_rd_valid`` arrives 5 cycles after
   ``deq_valid`` with no repeater, and at most 7 with two, so always before the
   port's next request. ``cell_rd_empty`` set means the queue was empty and
   ``cell_rd_data`` carries nothing.

Register bus
   ``reg_req`` is high for one cycle. The partition answers with ``reg_done``
   high for one cycle, after 1 cycle for a configuration register and after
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
     - ``fakeregfile_64x64``
     - ``regfile_64x64``
     - 8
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
