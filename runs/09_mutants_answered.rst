Surviving mutants answered
==========================

Two testbench runs were added for the survivors of ``05_mutants``, and one
run was extended, without any change to the RTL.

* ``rate_change`` changes a port's rate with the leg being left stopped, in
  both directions, and boots a port in 25G with leg A never running (review
  case DR13). It catches the stopped-clock detector's mutants.
* ``playout`` fills every egress slot of a port, crosses bit 10 of the time
  base (7.28 us) with checked steady-state traffic, and runs a slightly fast
  egress clock so that deletions meet blocks not yet in place.
* ``axi`` now writes every queue limit with the complement of its reset
  value and reads each back after a write of another.

::

   fallback_port    mutants  26 of 30 caught, control bar met   (265 s)
   fallback_switch  mutants  28 of 30 caught, control bar met   (712 s)
   both             bench    12 runs pass, workload 0.7812 G cells/s

Both levels meet the bars, and the pending rows were removed. Survivors left:
the reset value of one synchronizer stage of the clock mux, a slot index that
only a second request in flight uses (reachable only with two repeater
stages), the assembly register file's write clock inverted (not visible in a
zero-delay simulation), the deletion rule's look-ahead at one position, one
bit of the segmenter's free map, and the parity of one ingress FIFO pointer.
