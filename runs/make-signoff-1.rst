make-signoff-1: both revisions, both levels, one run
====================================================

``make signoff SIGNOFF_JOBS=7`` ran on a clean checkout of commit d9d8e06, with the build
folder of runs top-route-6 and top-final-route-1, so every stage of both levels of both
revisions was up to date by the content of its inputs and nothing was rebuilt. The four
sign-off runs went two at a time (partitions, then tops), and the own checks of both
revisions side by side after them. It took 69 minutes. The target exits 1, on the final
revision's targets (the final partition's utilization).

A first attempt on commit f8bf6f1 started all four sign-off runs at once and was stopped:
each top's run read its partition's folder while the partition's own run had just emptied
it, and failed its levels check ("no run of its own has judged this GDS") and its record
check (9.0 mW of power against 896.9, the partitions' share missing). Commit d9d8e06 makes
each top's run follow its partition's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold
     - other figures
   * - ``wred_partition``
     - SIGNOFF PASS, 29 passed
     - +23.3 ps
     - +1.8 ps at FF
     - 46.02%, 111.0 mW, IR 1.21%, port registers within 8.0 ps, mutants 29 of 30 (control
       15 of 20)
   * - ``wred_top``
     - SIGNOFF PASS, 30 passed
     - +5.7 ps
     - +1.9 ps func, +0.7 ps shift, at FF
     - port registers within 44.0 / 35.4 / 39.4 ps at SS / TT / FF, clock-pin slew 50.0 ps,
       896.9 mW, IR 0.64% / 0.61%, mutants 30 of 30 (control 17 of 20), DRC and LVS pass
   * - ``wred_partition_final``
     - SIGNOFF OPEN, 29 passed, open on goals
     - +23.3 ps
     - +5.7 ps at FF
     - utilization 50.2% against 48% (pending, three attempts), frozen passes (pins, pin
       order, outline), 112.9 mW, coverage 100% and 99.5%, mutants 29 of 30 (control 16
       of 20)
   * - ``wred_top_final``
     - SIGNOFF OPEN, 30 passed, open on levels
     - +4.3 ps
     - +3.6 ps func, +2.4 ps shift, at FF
     - frozen passes against the base top (2 cells added, 14 resized, none moved or
       removed, 242 nets rerouted), port registers within 45.1 ps, 912.2 mW, mutants 28 of
       30 (control 17 of 20)

The verdicts::

    SIGNOFF PASS wred_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN wred_partition_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wred_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN wred_top_final (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

The final top's levels item reads the final partition's run, which is OPEN on its
utilization goal. Both are on the pending list.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - final revision
   * - scan shift simulation
     - pass, partition's 4 chains and the top's 8
     - pass, partition's 4 chains and the top's 8
   * - four-state simulation
     - pass, RTL and the partition's netlist
     - pass, RTL and the partition's netlist
   * - flat timing, setup at SS
     - pass, +5.7 ps (+67.1 ps across the partitions' edges)
     - pass, +4.3 ps (+73.1 ps across the edges)
   * - flat timing, hold at FF
     - pass, +1.9 ps (+8.3 ps across the edges)
     - pass, +3.6 ps (+8.6 ps across the edges)
   * - targets
     - pass
     - fail: partition utilization 50.2% against 48%; the rest pass

Flat timing passes in both revisions for the first time (it missed hold by 0.4 ps and 2.8
ps in top-signoff-6 and top-final-signoff-3).

Mutant survivors
----------------

The base draws' survivors are of the kinds listed before (README, Open). The final top's
draw has five: two of those kinds (subscriber bank 0's compare stuck at 1 and a curve
enable stuck at 1), and three that the bench does not reach but the pins can show:

- ``u_partition_4.u_intake.slot_count``, bit 13 of its next value stuck at 0: an interval
  of 16,384 slots or more never ends. The bench sets intervals of 256 to 2,048 slots only.
- ``u_partition_5.u_vlan_engine.commit_drained`` inverted, and ``forward_drained_p7`` stuck
  at 1: a dequeue that empties a VLAN group entry is judged wrongly. The bench's decay
  traffic runs on pipes 0 to 3 only.

These got better tests in the final bench (run final-bench-1), and the next run,
make-signoff-2, caught all three kinds.

``make handoff`` then wrote both tops' abstract views again (55 s each) and collected the
hand-off views of both revisions in ``build/handoff/base`` and ``build/handoff/final``.
