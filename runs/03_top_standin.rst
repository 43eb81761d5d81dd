Top placement on stand-ins
==========================

The first placement of ``fallback_switch`` (flow of commit ``1736c86``) ran
before the queue manager and the final partition existed. It used a partition
abstract of 95.04 um and a stand-in queue manager with the real ports and
link memory, on a die of 849.744 x 230.04 um.

::

   synthesis 30,480 cells (stand-in queue manager included)
   placed 53,783 cells, 23,204 of them buffers, 6.6% of the area outside the macros
   before repair   wns -124 ps  (write_arbiter granted loop, pulled apart)
   after repair    wns 0, worst core_clk path +19.9 ps; hold +32.5 ps
   congestion      2% of the die over 100%, 113% at the north-west corner of u_port3

The worst path after repair is the read trunk from ``u_read_distribution`` to
``u_port7``, about 690 ps of buffers. A setup repair after global placement
was added, because the stock flow repairs setup only after the clock tree.

The real partition came out at 129.6 um (*01_partition_size*), so the
partitions no longer fit the planned die: the partition step stopped with a
channel of -28.5 um. The die is now 1126.224 x 264.6 um, eight partitions
with channels of 9.936 um and the same bus band and memory row. The
partition's timing model was written in ``func50`` only, so ``func25`` and
``shift`` at the top showed false cross-clock misses on the client pins.
