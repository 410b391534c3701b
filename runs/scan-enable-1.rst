scan-enable-1: both partitions rebuilt for the shift-mode constraints and the scrub mend
======================================================================================

Two changes reach the layout. Both levels' shift-mode constraints no longer hold
``scan_enable`` high, so it is timed as data against ``scan_clk`` with the 550 ps budget of
the test pins, and the flow's shift-mode hold repairs leave the port free as well (commit
86443d2). The final revision's RTL patch makes a commit that cancels a scrub and keeps the
stamp of an entry it leaves empty apply the scrub's refresh itself (commit ef7f02c), and its
bench gains the test ``decay_cancel`` (commit c7db2aa). Every stage reads the changed
constraints, so every level is rebuilt. The machine was new, with an empty build folder.

Builds ran with ``make`` in a clean clone, the base partition and top by ``make built-top``
at commit 86443d2 (the top at 12 threads from commit 4a922f4 on), and the final partition by
``make gds abstract LEVEL=wred_partition REVISION=final`` at commit ef7f02c. The machine was
shared with bench, mutant and CI runs, so the stage times below are longer than on an idle
machine (the partition's detailed routing took 2,372 s against about 900 s before).

Runs
----

- route-5: the base partition, 3,842 s of stages. Flow's figures: setup +14.2 ps, hold
  +1.9 ps, 46% utilization. In shift mode the worst path starts at ``scan_enable`` and meets
  setup by 7,686.4 ps at SS: the port's 550 ps, then 1.6 ns down a chain of 18 buffers from
  the port buffer and the electrical repair to the SE pins.
- signoff-5: ``signoff run signoff/wred_partition.toml -j 3`` on route-5. 28 checks passed
  and ``record`` failed, since the constraints change the recorded figures: 26,995 timed
  endpoints against 21,904, and one exception against two (the case analysis on
  ``scan_enable`` in shift mode is gone). ``signoff run --only constrained,exceptions,record
  --record`` renewed those figures (commit 84e9959). Setup +14.2 ps at SS, hold +1.9 ps at
  FF, shift mode +7,686.5 ps setup and +1.9 ps hold; IR drop 1.21%; 110.99 mW; utilization
  46.02%; mutants 29 of 30; coverage 100% of lines and branches.
- final-4: the final partition on the mended RTL, 6,411 s of stages. 26,309 cells
  synthesized (25,709 before the mend), 30,337 routed. Flow's figures: setup +13.5 ps, hold
  +2.5 ps in func mode and +0.6 ps in shift mode, design area 7,716 um2 (7,622 um2 in final-3),
  50% utilization.
- final-signoff-1: ``signoff run signoff/wred_partition_final.toml -j 6`` on final-4 at
  commit 84e9959: SIGNOFF FAIL, 28 passed, open on goals (utilization 49.95% against 48%,
  on the pending list) and failed on ``record``, whose figures the mend and the constraints
  moved: 26,309 synthesized cells against 25,709, cell area 4,327.4 um2 against 4,233.3,
  30,663 timed endpoints against 24,670, one exception against two, and 218,720 um of wire
  against 213,460. ``signoff run --only size,placement,routing,constrained,exceptions,record --record`` renewed
  them (5 checks passed). Setup
  +13.5 ps at SS, hold +0.3 ps at FF (shift mode; +7,525.8 ps setup there), IR drop 1.21%,
  110.47 mW, mutants 29 of 30, coverage 100% of lines and 99.5% of branches, bench, gate
  simulation, equivalence, routing, DRC and LVS pass.
- top-route-7: the base top at 12 threads, not finished when the session ended. Its detailed
  routing took 4,409 s and the clock-sink ECO 6,013 s; the clock balance and the shared ECO
  were running. The base top's and the final top's sign-off on the new constraints, and one
  ``make signoff`` from a clean checkout, are still to run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition setup at SS, sign-off
     - +23.3 ps (make-signoff-3)
     - +14.2 ps (signoff-5)
   * - partition hold at FF, sign-off
     - +1.8 ps
     - +1.9 ps
   * - partition timed endpoints
     - 21,904
     - 26,995
   * - ``scan_enable`` to SE pins in shift mode
     - not timed
     - +7,686.5 ps setup at SS, hold met at FF
   * - final partition cells, synthesized
     - 25,709 (final-3)
     - 26,309 (final-4)
   * - final partition design area, routed
     - 7,622 um2, 49.3%
     - 7,716 um2, 50% (49.95% at sign-off)
   * - final partition hold at FF, sign-off
     - +4.0 ps (make-signoff-5)
     - +0.3 ps (final-signoff-1)

Not checked
-----------

The tops were not judged on the new constraints, so the scan enable's paths into the
partitions at the top, and the final top on final-4's views, stand unchecked.
