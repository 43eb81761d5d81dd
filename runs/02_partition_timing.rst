Partition placed timing
=======================

At 6 clients the placed partition missed the core clock by 33.6 ps in
``func50`` at the slow corner, and earlier netlists had missed by up to
86 ps, all on RTL logic depth.

::

   func50  wns -33.6  tns -291.8   deq_slot -> u_dequeue_requester.pending
   (8 clients) -85.8  u_port_registers.client_block -> reg_rdata
               -37.8  u_playout.slot_client -> lookup_current_age
               -69    u_playout.resident_state
               -60    u_segmenter.queue_crc

The fixes in commit ``c0b0df1``:

* ``deq_slot``, ``cell_rd_valid`` and the register bus are captured in
  registers before any logic. ``deq_valid`` now follows ``deq_slot`` by two
  cycles, and the dequeue calendar expects the request three cycles after
  the slot.
* The CRC terms are one XOR tree per bit. The bit-serial form in the package
  had mapped to chains of up to 19 XORs.
* Each client decides its slot from its own state, and ages are computed per
  client in byte-wide parts, so the client multiplexer left the decision.
* Round-robin and lowest-bit searches are trees.

.. list-table::
   :header-rows: 1

   * - Path
     - Before (ps)
     - After (ps)
   * - ``deq_slot`` to ``pending``
     - -33.6
     - +381.8
   * - ``cell_rd_valid`` to the cell register
     - -28.4
     - +23.3
   * - Register bus to ``reg_rdata``
     - -7.6
     - +193.4
   * - ``lookup_current_age``
     - -37.8 (8 clients)
     - +259.0
   * - ``resident_state``
     - +9 to +94.6
     - +126.0

After the fixes the placed partition meets setup in every mode (core worst
+13.6 ps, 50G port +94.5 ps, 25G port +620.7 ps) and hold by +16.4 ps, with
ideal clocks. The repair stops at zero slack, so margins under about 50 ps
move between netlists. The ``cell_wr_data`` outputs, a flop and an output
buffer, swung between +32 and -35 ps in these runs without an RTL change.
That is left to the clock tree and pin placement.
