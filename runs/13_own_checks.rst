Own checks
==========

``make own-checks`` ran on the routed partition of ``runs/11_partition_signoff.rst``
and the routed top of ``runs/10_top_first_pass.rst``, at commit ``86bdc24``,
on 4 threads in 48 minutes. Each check also ran on its faulty input, and
each of those runs failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
     - Faulty input caught
   * - ``mux-pulse``
     - pass
     - 8 leg phases, 242 switches and 158 take-backs each, shortest pulses
       640 ps high and low
     - yes, the select driving the output mux directly
   * - ``reset-check``
     - pass
     - every control output of both levels known for 768 core cycles after
       reset
     - yes, ``cell_wr_valid`` without its reset
   * - ``fallback_port-scan-shift``
     - pass
     - 4 chains of 1,344 to 4,628 flops, at their traced length and polarity
     - yes, a chain cut at one flop
   * - ``fallback_switch-scan-shift``
     - pass
     - 36 chains of 96 to 4,628 flops, the top's own 2,892, 2,893, 2,892 and
       96
     - yes
   * - ``flat-timing``
     - miss
     - setup -822 ps at the slow corner in func50 and func25, -236 ps in
       shift; hold -22 ps (func50, func25) and -72 ps (shift)
     - yes, 600 ps of setup uncertainty
   * - ``clock-check``
     - miss
     - core_clk at most 706 ps (mean 656) against 595 ps plus 5%, skew 96,
       106 and 109 ps at the slow, typical and fast corners against 100;
       cfg_clk 445 ps against 441; port legs 386 and 383 ps, 3.4 ps apart,
       skew 11 ps
     - yes, delay cells behind the partition's ``core_clk`` pin
   * - ``fallback_port-cell-check``
     - pass
     - SLVT 1.6% of cells, floorplan utilization 53.9%, final 59.1%
     - yes, every cell SLVT
   * - ``fallback_switch-cell-check``
     - pass
     - SLVT 9.3% of the top's own cells, every channel 9.936 um
     - yes, ``u_port3`` moved 5 um east

Flat timing
-----------

The setup misses are those of the top's own paths: the register answers
from ``u_port0``, the AXI slave's request into the register router, the read
trunk to the end partitions and the write pairs, all long wires that the ECO
round did not repair (``runs/10_top_first_pass.rst``). In shift, the worst
are ``core_rst_n`` into the reset synchronizers of ``u_port0`` and
``u_port7`` against the one-period bound. The client pins do not appear
among the worst paths, because flat timing counts their budgets from the
partitions' registers. Each session reported 92 drivers without parasitics
and 74 endpoints (38 in shift) left unconstrained, where the top's bounds
name partition pins that flat timing does not have.

Clocks
------

The partitions' registers in the middle (``u_port3`` to ``u_port5``) sit at
630 to 645 ps and those at the ends at 689 to 702 ps, because the partitions'
branch reaches its pins at different times (``runs/10_top_first_pass.rst``).
The top's registers average 619 ps. The spread over both levels is 96 ps at
the slow corner, and just over the limit at the other two.
