final-6: the final partition's RTL reworked for area, and the final top rebuilt on it
=====================================================================================

The fifth attempt on the final partition's utilization (48% at most). The mend of the cancelled
scrub's refresh (commit ef7f02c) had taken the routed partition from 49.3% (final-3) to 49.95%
(final-4, final-5; final-signoff-2). Commit a9a8061 changes three parts of the final revision's
RTL so that the same words are read in the same slots with fewer flops (doc/plan.rst, Final
revision, Cells): the port store reads its flops after the P1 edge, each bank bypass takes the
written word from the level engine's commit history and holds only its stamp, and the event
counters increment without an adder each. The base revision, the constraints and both flows
are unchanged.

Synthesis
---------

``make synth LEVEL=wred_partition REVISION=final`` (the flow's synthesis, flat):

.. list-table::
   :header-rows: 1

   * - figure
     - before the mend (da6f22d)
     - with the mend (c16c991)
     - a9a8061
   * - synthesized cells
     - 25,709
     - 26,309
     - 25,526
   * - flops
     - 5,714
     - 5,765
     - 5,534
   * - Yosys chip area (um2)
     - 3,434.1
     - 3,500.1
     - 3,383.8

A synthesis of the same sources with the hierarchy kept (``read_slang --keep-hierarchy`` and
no ``-flatten``, outside the flow, for the split only) put the change at -52 um2 in the port
store, -18 in each bank store and -25 in the counters, and +4 to +6 in each engine, whose
history now also feeds a store.

RTL checks (final-rtl-1)
------------------------

``signoff run --only`` on the sources of a9a8061, each with its own ``--out``:

- ``wred_partition_final``: lock, design, bench (15 runs), coverage pass; mutants pass (26 of
  30 over all modules, 16 of 20 in control logic). The survivors are in the README's list.
- ``wred_top_final``: bench (16 runs), coverage pass; mutants pass (26 of 30, 18 of 20). Two
  survivors in the VLAN group engine of partition 1 (the stamp relation compare in
  ``previous_behind`` and the read-relation select in ``relation``) were reachable from the
  pins; commit bc2afd7 adds cases to ``decay_hazard`` and ``decay_wrap`` that catch them (the
  rebuilt mutant bench fails with either on, by 10 and 1 checks, and passes with none), and the
  final bench passes again at both levels (run final-bench-2, 900 cycles longer).

Latency 13 cycles, 1,000 events per kcycle on every pipe, configuration response 15 cycles, as
before.

Layout (final-6)
----------------

``make gds abstract LEVEL=wred_partition REVISION=final`` at 8 threads, in a build folder of its
own with the base partition's results copied in. Stage times: global placement 124 s, placement
49 s, clock tree 92 s, global route 254 s, detailed route 1,342 s, ECO 65 s (nothing to repair),
final stage 108 s, GDS 23 s, views 68 s.

.. list-table::
   :header-rows: 1

   * - flow's design area (um2)
     - final-5
     - final-6
   * - after placement
     - 7,513
     - 7,351
   * - after the clock tree
     - 7,699
     - 7,539
   * - routed
     - 7,716
     - 7,557

By kind, routed (from the databases): scan flops 5,534 (2,017 um2) against 5,765 (2,101 um2),
buffers 4,379 (436 um2) against 4,540 (458 um2). Flow's timing: setup +24.6 ps, hold +1.3 ps in
func mode; in shift mode setup +7,440.1 ps and hold +1.3 ps; 3.5% SLVT. Global route: setup
+1.2 ps, hold +7.5 ps.

final-signoff-3
---------------

``signoff run signoff/wred_partition_final.toml -j 4`` on final-6, at commit a9a8061 (before
the bench cases of bc2afd7), 2,230 s::

    SIGNOFF FAIL wred_partition_final (not signed off): 28 passed; failed: record; open: goals

- goals: utilization 48.92% against 48%, open on the pending list.
- record: synthesized cells, cell area, timed endpoints and wire length moved by more than 2%
  (25,526, 4,168.9 um2, 29,508, 210,100 um against 26,309, 4,327.4 um2, 30,663, 218,720 um);
  renewed by ``--only size,placement,routing,parasitics,constrained,exceptions,record
  --record`` on the same databases (final-record-3).
- Setup +24.6 ps at SS, hold +1.3 ps at FF, 109.82 mW; DRC, LVS, routing, equivalence, gate
  simulation, mutants, coverage, IR and the rest pass.

top-final-signoff-5
-------------------

``signoff run signoff/wred_top_final.toml -j 8`` on the final top of top-final-route-8 (final-5's
partition), started before the rework. It failed routing on one corner-spacing violation on M3
between two of the top's nets at one cell (``net4704`` and ``net6823`` at 117.567, 154.231 um),
which the router's own passes had not reported, with every check before it passing; it was
stopped in its DRC once the rework had passed its bench, since that top is replaced.

top-final-route-9
-----------------

``make gds LEVEL=wred_top REVISION=final`` at 12 threads, at commit a9a8061, on final-6's views
and the base top of top-scan-enable-1, in the build folder of make-signoff-6 with final-6's
results copied in. Stage by stage:

- First stage (final views, routes at the grown obstructions): no top net lies in a band where
  the final partition's obstructions grew, so nothing was routed (5 s).
- Shared ECO: hold -5.4 ps at one endpoint and one shift-mode hold miss on the extracted base
  wiring; one hold buffer, then every signal net routed afresh, 0 violations (3,600 s).
- Hold pass: on that wiring, setup -5.3 ps at five endpoints and hold -21.0 ps against the
  margins at 293; five flavour changes and 24 hold buffers, every net routed again from the
  same guides, 0 violations (2,842 s).
- Scan enable (stage 6_5): hold +25.8 ps through the delay buffer inherited from the base top,
  nothing to do (55 s).
- Flavour passes 1,208 s, final stage 87 s, GDS 38 s.

Flow's timing: setup +4.8 ps and hold +2.2 ps in func mode; in shift mode setup +4,514.0 ps and
hold +1.0 ps. 17,104 cells of the top's own (16,946 in the base top), 2.0% SLVT.

The recorded figures that the shift-mode constraints move (timed endpoints, exceptions) were
renewed on this top by ``signoff run signoff/wred_top_final.toml --only
constrained,exceptions,record --record`` (top-final-record-9): 26,581 timed endpoints and 4
exceptions, as the base top's.

make-signoff-7
--------------

``make signoff`` (``SIGNOFF_JOBS=4``) in a clean clone at commit f1fdc2b, on the build folder of
make-signoff-6 with final-6 and top-final-route-9 in it; signoff 1.6d, with the specification's
limits beside the checkout, so the lock check ran. Every stage of the four builds was up to
date by content, so the run only judged them. It started at 06:22.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - notes
   * - ``wred_partition``
     - SIGNOFF PASS, 29 passed
     - as signoff-5: setup +14.2 ps at SS, hold +1.9 ps at FF, 110.99 mW
   * - ``wred_top``
     - SIGNOFF PASS, 30 passed
     - as top-signoff-7: setup +5.9 ps at SS, hold +4.4 ps at FF (func), +3.5 ps at FF (shift),
       897.0 mW
   * - ``wred_partition_final``
     - SIGNOFF OPEN, 29 passed, open on goals (utilization 48.92%, on the pending list)
     - as final-signoff-3: setup +24.6 ps, hold +1.3 ps, IR 1.21%, 109.8 mW, coverage 100% of
       lines and 99.5% of branches; record passes on the renewed figures; mutants pass with the
       survivors of final-rtl-1
   * - ``wred_top_final``
     - SIGNOFF OPEN, 30 passed, open on levels (the final partition's OPEN)
     - setup +4.8 ps at SS (func); hold +20.0 ps at SS, +9.2 ps at TT, +2.6 ps at FF (func),
       +18.4, +7.5 and +1.4 ps in shift mode; shift-mode setup +4,513.9 ps at SS; frozen pins,
       pin order, outline and placement pass; routing, DRC (3,583 s), LVS, IR 0.52%, port
       registers within 42.9 ps of the mean at SS (31.7 ps at TT, 28.9 ps at FF), clock-pin slew
       49.2 ps at TT, 887.7 mW; record passes; mutants pass, and the two survivors of
       final-rtl-1 in the stamp relation are caught by bc2afd7's cases

Own checks, in the same run: scan shift through every chain of both levels of both revisions,
four-state simulation of the RTL and the partition's netlist, and flat timing pass (base top:
setup +5.9 ps at slow, hold +4.7 ps at fast, +7.5 ps across the partitions' edges; final top:
setup +4.8 ps, hold +2.6 ps, +12.4 ps across the edges). The targets pass for the base revision
and fail for the final one on the partition's utilization alone (48.9% against 48%). The run
ended at 08:49 with ``sign-off runs without SIGNOFF PASS: wred_partition_final wred_top_final``
and make's exit 2, as the pending list expects.
