Partition sign-off
==================

The partition of commit ``ae9bef6`` (the rate select hold of the port clock
mux included) was built from RTL to GDS with ``make fallback_port-final
fallback_port-abstract`` on 4 threads, and the whole sign-off ran with
``signoff run signoff/fallback_port.toml --record`` in 46 minutes. It ends
open, with the crossings of the new hold register as the only item that
fails, and that item stands in ``signoff/pending``.

::

   OPEN  crossings    25 of 28 items passed, 346 s
           fail unlisted/func50: 2 crossings with no [[crossing]] entry:
           u_clock_mux.select_held (core_clk) to u_clock_mux.g_leg[0].u_request_sync.stage1[1] (port_clk_a), ...
   PASS  slack        63 of 63 items passed, 495 s
   PASS  lvs          7 of 7 items passed, 548 s
   PASS  routing      6 of 6 items passed, 866 s
   PASS  drc          3 of 3 items passed, 1056 s
   PASS  gatesim      24 of 24 items passed, 1405 s
   PASS  rtl          7 of 7 items passed, 1580 s
   PASS  ir           2 of 2 items passed, 2070 s
   PASS  clocks       21 of 21 items passed, 2779 s
   SIGNOFF OPEN fallback_port (not signed off): 26 passed; open: crossings

Every other check passed (lock, design, placement, grid, size, structure,
bench, macros, coverage, equiv, parasitics, electrical, corners, mutants,
power, constrained, exceptions, sdc). ``runs/signoff.csv`` holds the run's
figures, which the record check compares from now on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func50 and func25, slow
     - +9.1 ps (shift +413 ps)
   * - Hold slack, fast
     - +4.0 ps
   * - core_clk insertion, slow / typical / fast
     - 187 / 138 / 110 ps
   * - Port clock insertion, legs A and B, slow
     - 388 ps and 385 ps
   * - Port skew (registers on port paths from the mean)
     - 44 ps
   * - Power at the workload, of which macros
     - 36.0 mW, 17.3 mW
   * - Static drop on each rail, fed at the M6 supply pins
     - 0.92% (6.5 mV) against 1.0%
   * - Coverage, lines and branches
     - 99.0%, 99.0%
   * - Mutants caught, all and control
     - 86.7%, 85.0%
   * - Router violations, DRC violations
     - 0, 0
   * - Cells synthesized, cell area
     - 47,890, 8,474 um2 on a core of 15,695 um2

An earlier whole run on the partition of commit ``fff278b`` (before the hold
register) passed the same checks except crossings, where no entry was listed
yet, and was stopped before its clocks check once the mux was changed.

The crossing entries were written from the drafts of the first run, and the
draft for ``u_clock_mux.select_held`` replaces the old entry for
``u_port_registers.rate_select`` in the next run.
