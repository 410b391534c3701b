make-signoff-5: make signoff on commit 8433ad2
==============================================

``make signoff`` (``SIGNOFF_JOBS=4``) in the main checkout at commit 8433ad2, which has the
specification's limits beside it, so the lock check ran; signoff 1.6d. Its build folder was that
of top-final-route-5, with the final top's ECO stage of top-final-route-6 up to date, so the run
built the final top's hold pass, flavour passes, final stage and GDS (run top-final-route-6) while
the base levels' sign-off ran beside it. It is not a run from an empty build folder. It started at
04:01; the sign-off runs ended at 06:45.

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
     - 110.99 mW, 46.02% utilization, as in make-signoff-3 and -4
   * - ``wred_top``
     - SIGNOFF PASS, 30 passed (lock among them)
     - +5.7 ps
     - +0.7 ps
     - 896.93 mW, as in make-signoff-3 and -4
   * - ``wred_partition_final``
     - SIGNOFF OPEN, 29 passed, open on goals (utilization 49.338% against 48%, on the
       pending list)
     - +16.1 ps
     - +4.0 ps
     - 110.29 mW, as in make-signoff-4
   * - ``wred_top_final`` (the final top of top-final-route-6)
     - SIGNOFF FAIL, 29 passed; failed frozen; open on levels
     - +8.4 ps
     - +7.8 ps at FF, +21.2 ps at SS
     - 891.35 mW; IR drop 0.52% on VDD and VSS; port registers within 41.6 ps of the mean at
       SS; clock-pin slew 52.0 ps at TT; routing 0 violations, 0 opens, 0 shorts; DRC, LVS,
       gate simulation, mutants and record pass

The verdicts::

    SIGNOFF PASS wred_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wred_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN wred_partition_final (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL wred_top_final (not signed off): 29 passed; failed: frozen; open: levels; not applicable: antenna, rebuilt, faults

The frozen check's line::

    FAIL  frozen       3 of 4 items passed, 55 s
            fail placement: 1 changes: _14654_ (was 140.076 9.45 MX, is 139.968 9.45 MX)

Its cause and fix are in runs/top-final-route-6.rst (commit b6de8d0, run top-final-route-7).

The project's own checks
------------------------

- Base: scan shift through every chain of both levels, four-state simulation of the RTL and the
  netlist, flat timing across the hierarchy (setup +5.7 ps at slow, hold +1.9 ps at fast, +8.3 ps
  across the partitions' edges) and the targets: all pass.
- Final, on the final top of top-final-route-6: scan shift through every chain, four-state
  simulation and flat timing (setup +8.4 ps at slow, hold +8.1 ps at fast, +12.8 ps across the
  partitions' edges) pass; targets fail on the final partition's utilization, 49.3% against 48%
  (the top's own targets pass: SLVT 1.6% of 17,569 cells, 12.00 um channels).

The run ended at 07:05, after 3 h 4 min, with ``sign-off runs without SIGNOFF PASS:
wred_top_final`` (the final partition's OPEN counts as not failed) and the final targets' miss.
