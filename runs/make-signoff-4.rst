make-signoff-4: make signoff on commit 893ef81 with signoff 1.6d
===================================================================

``make signoff SIGNOFF_JOBS=4`` in a clean checkout of commit 893ef81 that has the
specification's limits beside it, so the lock check ran. Its build folder was the one that
make-signoff-3 filled from empty, with the final partition and the final top rebuilt on the
commits since (run top-final-held-1), so every stage was up to date and the run made the
sign-off runs and the project's own checks only: 1 h 35 min, from 21:58 to 23:33. It is not a
run from an empty build folder. The machine's ``signoff`` command is now version 1.6d; the base
levels' verdicts and figures are those of make-signoff-3.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (SS)
     - hold
     - notes
   * - ``wred_partition``
     - SIGNOFF PASS, 29 passed (lock among them)
     - +23.3 ps
     - +1.8 ps
     - 110.99 mW, cell area 3,720.4 um2, 22,020 synthesized cells
   * - ``wred_top``
     - SIGNOFF PASS, 30 passed (lock among them)
     - +5.7 ps
     - +0.7 ps
     - 896.93 mW, cell area 3,185.1 um2 of the top's own
   * - ``wred_partition_final``
     - SIGNOFF OPEN, 29 passed, open on goals (utilization 49.338% against 48%, on the
       pending list)
     - +16.1 ps
     - +4.0 ps
     - 110.29 mW, cell area 4,233.3 um2, 25,709 synthesized cells
   * - ``wred_top_final`` (the final top of top-final-held-1)
     - SIGNOFF FAIL, 26 passed; failed grid, routing, ir and drc; open on levels
     - +3.0 ps
     - +4.6 ps
     - 891.34 mW; the failures and their causes are in runs/top-final-held-1.rst

The verdicts::

    SIGNOFF PASS wred_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN wred_partition_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wred_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL wred_top_final (not signed off): 26 passed; failed: grid, routing, ir, drc; open: levels; not applicable: antenna, rebuilt, faults

The project's own checks
------------------------

- Base: scan shift through every chain of both levels, four-state simulation of the RTL and the
  netlist, flat timing across the hierarchy (setup +5.7 ps at slow, hold +1.9 ps at fast, +8.3 ps
  across the partitions' edges) and the targets: all pass.
- Final, on the final top of top-final-held-1: scan shift, four-state simulation and flat timing
  (setup +3.0 ps at slow, hold +5.8 ps at fast) pass; targets fail on the final partition's
  utilization, 49.3% against 48%.

What it decided
---------------

The base revision stays signed off at both levels under signoff 1.6d. The final top of
top-final-held-1 is not signed off; its ECO was rebuilt (run top-final-route-5).
