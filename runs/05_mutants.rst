Mutants and coverage
====================

The first mutation runs of both levels (commit ``c0b0df1``, sign-off with
``--only lock,design,bench,mutants,coverage``) met the coverage bars and
the control-logic bars, and missed the bar over all modules.

::

   fallback_port    mutants  fail all: 76.667 % (at least 85), 23 of 30 caught
   fallback_switch  mutants  fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
   both             coverage 3 of 3 items passed

The survivors show what no run exercises: no run stops a port clock leg, so
the stopped-clock detector of the port clock mux (review case DR13) is
untested; no checked traffic crosses bit 10 of the time base (7.28 us); no
run fills all eight egress slots of a port; deletions always find the blocks
after an idle in place; and the queue limit of most queues is never written
to a value that a run then depends on. Each gets a testbench run. The
assembly register file's write clock inverted cannot be seen in a
zero-delay simulation, because no cycle reads the word that it writes.

The mutation runs took 279 s at the partition and 1006 s at the top.
