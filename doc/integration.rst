Integration notes
=================

The fallback switch is one hard block, ``fallback_switch``, that contains
eight placed copies of the port partition ``fallback_port``. You connect it to
the chip PLL, to the eight SerDes ports and their slicing shims, to an
AXI4-Lite master on the core clock and to the test pins. Its ports, registers
and reset outcomes are defined in the *Interface specification*, and its
floorplan and clocks in the *Fallback switch specification*.

Views
-----

The Makefile builds the views from the signed-off database. While sign-off is
still open they come from the best routed database, and the README says so.

=======  ====================  ===========================================================
View     Levels                Contents
=======  ====================  ===========================================================
GDS      Top                   Merged layout of the top, the eight partitions and the
                               SRAM macros
LEF      Top, partition        Abstract with pins, obstructions and supply pins
Liberty  Top, partition        Timing model per corner, slow (SS, 0.63 V, 100 C) and fast
                               (FF, 0.77 V, 0 C), written in ``func50``
Netlist  Top, partition        Routed Verilog netlist with the scan chains stitched
SPEF     Top, partition        Parasitics of the routed layout, one set for every corner,
                               from the open extractor as sign-off runs it
                               (``make flat-timing``)
SDC      Top, partition        Constraints per mode: ``func50``, ``func25`` and ``shift``
=======  ====================  ===========================================================

The Liberty models cover one mode. For ``func25``, for ``shift`` and for a
flat run of the chip, read the netlists of both levels with their SPEF and the
SDC of the mode.

The block's signals use M1 to M7. Its supply straps run on M8 and M9, and the
chip grid connects at the M9 feed points that the power grid of the block
sets. The feed points sit under the bumps: each rail has a bump every 50 um
in both directions, VDD from (25, 25) um and VSS from (50, 50) um, and each
bump feeds every M9 strap of its rail within its 16 um pad. The list that
the drop analysis uses is ``signoff/fallback_switch.feed_points.toml``. A
partition is fed over its M6 supply pins from the top's grid.

Clocks
------

=================  ==================================  ==================================
Pin                Connect to                          Note
=================  ==================================  ==================================
``core_clk``       Chip PLL, 1.125 GHz                 Drives the core tree of both
                                                       levels and the cfg divider
``port<n>_clk_a``  SerDes word clock of port ``n``     Needed while ``rate_select`` is 0
                   in 50G mode                         and the port is used, and for idle
                                                       transmit outputs from power-on
``port<n>_clk_b``  SerDes word clock of port ``n``     Needed while ``rate_select`` is 1
                   in 25G mode
``scan_clk``       Test pin, 100 MHz                   Used only with ``test_mode`` high
``cfg_phase``      The AXI master                      Output, marks the edges of
                                                       ``cfg_clk``
=================  ==================================  ==================================

``cfg_clk`` is generated inside the block as ``core_clk`` divided by two, and
you do not supply it. The leg that is not selected may run or stop. Leg A
may also be stopped from power-on, for a port that boots at 25G. Such a port
has no port clock until ``rate_select`` is set to 1 (boot step 4), and until
then its transmit outputs keep their power-up values, with ``tx_valid``
possibly high. Once leg B is selected, with ``port<n>_rst_n`` still low, they
show the idle block with ``tx_valid`` low from the second leg B edge. The
insertion delays in the *Fallback switch specification*, "Clocks and modes",
are targets, and the run records give the measured values that the chip's
clock balance must use.

AXI master
----------

Clock the AXI master on ``core_clk`` and let it update its AXI outputs only at
the edge that ends a cycle in which ``cfg_phase`` is high. That edge is a
rising edge of ``cfg_clk``, at which the slave samples its inputs, so the
master's outputs stay stable for the two core cycles up to the next one. The
master samples the slave's outputs at the same edges.

The AXI ports leave 45% of the ``cfg_clk`` period (800 ps) to the logic
outside, each way, and ``cfg_phase`` leaves 45% of the ``core_clk`` period.
These budgets count from the mean clock arrival at the block's registers on
those ports. The AXI registers are on ``cfg_clk``, about 420 ps after the
``core_clk`` pin, and ``cfg_phase`` leaves a core register, about 595 ps after
it. In the fourth pass's layout these are 412.7 ps and, for the top's core
registers, 618.1 ps on average at the slow corner
(``runs/17_top_fourth_pass.rst``).

A master whose registers are balanced with the block's core sinks sees its
clock 175 ps after the slave's. Its outputs then lose that difference from
their 800 ps, and its inputs need the same amount of extra hold delay. Give the master the
latency of the slave's clock, or add that difference to its constraints.

Client interface
----------------

The client pins leave 65% of the port period to the shim, in and out. The
budgets count from the mean arrival of the port clock at the port registers,
about 420 ps after the partition's clock pin. The top adds only the wire from
its ``port<n>_clk_a`` and ``port<n>_clk_b`` pins to the partition's pins.

Clock the shim with the same latency as the port registers, or adjust its
constraints by the difference. If the shim's clock arrives later than the
port registers' by some amount, its receive outputs lose that amount of setup
and its transmit inputs lose that amount of hold. A shim clock that arrives
earlier does the reverse.

Changing a port's rate
----------------------

Change the rate of port ``n`` only while the port is held in reset:

#. Drive ``port<n>_rst_n`` low while the leg in use still runs, and wait
   until bit 0 of ``PORT_STATUS`` reads 1.
#. Write ``rate_select`` in ``PORT_CONTROL``, 0 for leg A and 1 for leg B.
#. Start the clock of the new leg if it is stopped. The old leg may stop.
#. Wait 64 core cycles. The mux has switched by then, because a stopped leg
   loses its enable after 32 core cycles and the select synchronizers of the
   two legs take a few cycles of each leg.
#. Set the shim and the SerDes to the new rate.
#. Release ``port<n>_rst_n`` and wait until bit 0 of ``PORT_STATUS`` reads 0.

The port's configuration is kept, and cells queued at the top for its clients
are played out after the release.

Resets and boot
---------------

Every reset is synchronized inside the block, and each domain needs its clock
while its reset is asserted. Boot the block in this order:

#. Start ``core_clk`` and the port clocks. Hold ``core_rst_n``, ``cfg_rst_n``
   and every ``port<n>_rst_n`` low for at least 40 core cycles and until each
   running clock has had at least two rising edges.
#. Release ``core_rst_n``, and ``cfg_rst_n`` at least 16 core cycles later.
   The AXI slave's reset is synchronous to ``cfg_clk``, which the divider
   gives only from the core reset's release in a four-state simulation,
   although it runs from power-on in silicon.
#. Read ``STATUS`` until ``ready`` reads 1.
#. Configure the block with the port resets still low. Set ``rate_select``
   with steps 2 to 5 of the rate change above, and then ``QUEUE_LIMIT``,
   ``CLIENT_DELAY``, ``CLIENT_RATE`` and the destination queues in
   ``CLIENT_CONFIG`` with ``rx_enable`` and ``tx_enable`` clear.
#. Release each ``port<n>_rst_n`` and wait until bit 0 of its
   ``PORT_STATUS`` reads 0.
#. Set ``rx_enable`` and ``tx_enable`` of the clients in use.

Later, each reset can be used alone. ``core_rst_n`` also resets every port
domain and loses the queued cells, ``cfg_rst_n`` resets the AXI slave alone,
and ``port<n>_rst_n`` takes one port down while the others run. The
*Interface specification*, "Reset behaviour", gives what you see meanwhile.
A core reset returns every port to leg A. Hold ``port<n>_rst_n`` of a 25G
port low through the core reset, and bring the port back with steps 2 to 6
of the rate change.

Scan
----

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``,
four in each partition and four at the top, as the *Fallback switch
specification*, "Test", lists them. To shift, hold ``test_mode`` and
``scan_en`` high and clock ``scan_clk`` at up to 100 MHz. ``test_mode`` puts
every register on ``scan_clk``, including those of ``cfg_clk`` and the port
clocks. The scan ports leave 50% of the ``scan_clk`` period to the tester,
each way. Tie ``test_mode`` and ``scan_en`` low in functional use.

Only ``shift`` is a timed test mode. Capture with ``scan_clk`` is not timed,
and the run records give the chain lengths after scan insertion.

Estimates
---------

The SRAM macros are abstract models with typical timing only. These figures
rest on them and are estimates:

* the timing of paths into and out of the 37 macros, derated by 10%,
* the power of the macros (2.0 mW for each single-port macro and 0.8 mW for
  each two-clock macro) and the static IR drop that it causes,
* the sizes of the partitions and of the die, which rest on the macros'
  abstract sizes.

The run records mark each figure that rests on these models.
