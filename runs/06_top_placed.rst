Top placement with the real partition
=====================================

The top was placed with the partition's abstract from its final routed
database (6 clients) on the die that the partition's size calls for,
1126.224 x 264.6 um, with channels of 9.936 um. The top's own logic
synthesized to 27,476 cells, 8,773 of them registers, against its estimate
of 17,000.

::

   [FLOW-040] 27476 cells, 8773 of them registers
   [GPL-1019] Final overflow: 0.0998
   [DPL-0007] Movable instances area: 6051.04 um^2
   func50, slow corner, ideal clocks:
     core_clk worst  +17.7 ps  u_queue_manager.count -> u_queue_manager.tail
     cfg_clk worst   +32.6 ps  s_axi_wdata -> u_axi_lite_slave.request_wdata
     port clocks     -248.1 ps portN_tx_slot_client, portN_rx_*, portN_tx_data (64 endpoints)

The core clock meets with the link read of the queue manager as its worst
path class (link read data through the group choice into the queue table,
+26.9 to +35.2 ps), as the pipeline model foresaw. The write path of review
finding DR10 meets.

The 64 failing endpoints are the client pins of the eight partitions, each
about -248 ps. The partition's timing view carries its own clock tree, about
420 ps from its clock pin, in every arc, while the top times the pins from
the clock edge at the top's port with ideal clocks. The budgets count from the
mean clock arrival at the port registers (*Interface specification*), which
at the top lie inside the partitions. The partition alone meets the same
budgets. This stays open until the top's clock tree is built and the client
pins are timed flat across the hierarchy.
