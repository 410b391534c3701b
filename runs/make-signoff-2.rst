make-signoff-2: the release run
===============================

``make signoff SIGNOFF_JOBS=7`` ran again on a clean checkout of commit ae691f2, which adds
the final bench of run final-bench-1 to the state of make-signoff-1. The build folder was
the same, so every stage of both levels of both revisions was up to date and nothing was
rebuilt; the final sources were written afresh with the new bench. It took 66 minutes. The
target exits 1 on the final revision's targets (the final partition's utilization), as
before.

The verdicts::

    SIGNOFF PASS wred_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN wred_partition_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wred_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN wred_top_final (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

Every timing, layout, power and drop figure equals make-signoff-1's (runs/make-signoff-1.rst),
since the databases are the same. The bench changes the final configurations' function
checks:

.. list-table::
   :header-rows: 1

   * - check
     - make-signoff-1
     - make-signoff-2
   * - final partition, bench
     - pass
     - pass, 33.7 s of simulation in all
   * - final partition, mutants
     - 29 of 30, control 16 of 20
     - 29 of 30, control 16 of 20 (the same survivors, of the kinds in the README)
   * - final top, mutants
     - 28 of 30, control 17 of 20 (five survivors)
     - 30 of 30, control 18 of 20 (two survivors: subscriber bank 0's compare stuck at 1,
       a curve enable stuck at 1)
   * - final top, coverage
     - 100% of lines, 99.6% of branches
     - 100% of lines, 99.6% of branches

Own checks
----------

The own checks of both revisions gave the same results as in make-signoff-1:

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - final revision
   * - scan shift simulation
     - pass, partition (four chains) and top (eight chains)
     - pass, partition (four chains) and top (eight chains)
   * - four-state simulation
     - pass, RTL and netlist
     - pass, RTL and netlist
   * - flat timing
     - pass: setup +5.7 ps at SS, hold +1.9 ps at FF, +8.3 ps across the partitions' edges
     - pass: setup +4.3 ps at SS, hold +3.6 ps at FF, +8.6 ps across the edges
   * - targets
     - pass
     - fail: partition utilization 50.2% against 48% (the pending goal)
