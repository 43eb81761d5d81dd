Full-rate client underrun
=========================

The testbench (commit ``26d367e``) passed nine of its ten runs. ``mixed``
failed when a 50G client at the full port rate played an error block inside
a frame.

::

   BENCH FAIL 3536.651 ns: queue 0: underrun in steady state

The trace of port 0 showed requests every 10.24 ns. The cell needed at about
3531.5 ns was requested at 3510.4 ns, dequeued at 3519.6 ns after missing one
calendar slot, and read out at 3524.0 ns, which is two cells of lead, not
three. The playout counted the head cell as outstanding until its last word
was picked, although its blocks were already standing in for the current
cell's. At most two further cells could then be requested.

The fix in commit ``c0b0df1`` stops counting the head cell once its copy has
begun, and the *Interface specification* says so. All ten runs then pass,
with the calendar's extra cycle of the same commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``mixed``
     - fail at 3516 ns
     - pass
   * - other nine
     - pass
     - pass
   * - ``workload`` figure
     - 0.7812 G cells/s
     - 0.7812 G cells/s
