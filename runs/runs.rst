Runs
====

One row for each run that reached a stage and was kept. Slack is the worst setup slack at
SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs and 30 ps of uncertainty. Before the
clock tree the clocks are ideal. Hold, overflow and DRC are blank where the run did not
reach the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - `place-1 <place-1.rst>`_
     - ``wred_partition``
     - detailed placement
     - +1.1
     - 0
     -
     -
     -
     - 95.04 x 166.32 um, 44% utilization
   * - `place-2 <place-2.rst>`_
     - ``wred_partition``
     - detailed placement
     - +31.8
     - 0
     -
     -
     -
     - 95.04 x 166.32 um, 44.0% utilization
   * - `place-2 <place-2.rst>`_
     - ``wred_top``
     - detailed placement
     - +39.2
     - 0
     -
     -
     -
     - 439.78 x 356.40 um
   * - `route-1 <route-1.rst>`_
     - ``wred_partition``
     - detailed routing (fill failed)
     - -2.9 (global route)
     - -5.6
     - +6.8
     - 0
     - 0 router violations
     - 47% utilization
   * - `route-2 <route-2.rst>`_
     - ``wred_partition``
     - GDS and views, then a full sign-off run
     - +25.6 (extracted), +25.6 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0 router violations, sign-off DRC clean
     - 95.04 x 166.32 um, 46.7% utilization
   * - `top-cts-1 <top-cts-1.rst>`_
     - ``wred_top``
     - clock tree (global route stopped)
     - -41.0 (tree), -1,619.9 (global route)
     -
     - +4.1 (tree)
     - 0 after 50 iterations
     -
     - 439.78 x 356.40 um
   * - `top-cts-2 <top-cts-2.rst>`_
     - ``wred_top``
     - global route, two trials (detailed routing stopped)
     - -13.2 and -5.2 (global route)
     - -29.2 and -9.5
     - +0.9 and +1.8
     - 0
     - 4,596 router violations when stopped
     - 439.78 x 356.40 um
   * - `route-3 <route-3.rst>`_, `signoff-2 <signoff-2.rst>`_
     - ``wred_partition``
     - GDS and views, then a full sign-off run (SIGNOFF PASS)
     - +21.4 (extracted), +21.4 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0 router violations, sign-off DRC clean
     - 95.04 x 168.48 um, 46.75% utilization
   * - `top-route-1 <top-route-1.rst>`_
     - ``wred_top``
     - detailed routing; ECO not finished
     - -10.5 (global route), -0.1 (extracted)
     - -43.9 (global route)
     - -26.9 (extracted, before the ECO)
     - 0
     - 0 router violations
     - 439.78 x 360.72 um
   * - `top-eco-1 <top-eco-1.rst>`_
     - ``wred_top``
     - ECO on the routed top (stopped by the router, DRT-1231)
     - -7.3 (extracted, before repair)
     - -9.0
     - -25.9 (extracted, before repair)
     - 0
     - 3,137 router violations when stopped
     - 439.78 x 360.72 um
   * - `top-signoff-1 <top-signoff-1.rst>`_
     - ``wred_top``
     - GDS, then a full sign-off run (SIGNOFF FAIL, six checks)
     - -2.7 (sign-off)
     - -2.7
     - -25.9 (sign-off, FF)
     - 0
     - 0 router violations, sign-off DRC clean
     - 439.78 x 360.72 um, 83.6% utilization with the partitions
   * - `top-trial-1 <top-trial-1.rst>`_
     - ``wred_top``
     - global route, five trials on route-3's views
     - +6.1 (global route, last trial)
     - 0
     - +9.9 (global route)
     - 0
     -
     - 439.78 x 360.72 um
   * - `route-4 <route-4.rst>`_, `signoff-3 <signoff-3.rst>`_
     - ``wred_partition``
     - GDS and views, then a full sign-off run (SIGNOFF PASS)
     - +23.3 (extracted), +23.3 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0 router violations, sign-off DRC clean
     - 95.04 x 168.48 um, 46.02% utilization
   * - `final-1 <final-1.rst>`_
     - ``wred_partition`` final revision
     - global route (stopped, to give the top's router the cores)
     - +1.3 (global route)
     - 0
     - -0.2 (global route)
     - 0
     -
     - 95.04 x 168.48 um, 51% utilization at global route
   * - `top-route-2 <top-route-2.rst>`_, `top-signoff-2 <top-signoff-2.rst>`_
     - ``wred_top``
     - detailed routing, then a full sign-off run of the database before the ECO
     - -10.7 (global route), -6.6 (sign-off)
     - -26.5 (global route)
     - -15.8 (sign-off, FF)
     - 0
     - 0 router violations, LVS pass
     - 439.78 x 360.72 um
   * - `top-eco-2 <top-eco-2.rst>`_, `top-signoff-3 <top-signoff-3.rst>`_
     - ``wred_top``
     - clock ECO on the routed top (far sinks rerouted, then flavours only), then a full
       sign-off run
     - +0.5 (extracted), -0.3 (sign-off, 1 endpoint)
     - -0.3 (sign-off)
     - +0.5 (extracted), met (sign-off)
     - 0
     - 0 router violations
     - 439.78 x 360.72 um
   * - `final-2 <final-2.rst>`_
     - ``wred_partition`` final revision
     - GDS and views, then a full sign-off run (SIGNOFF FAIL on utilization and record)
     - +23.3 (extracted), +23.3 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0 router violations, sign-off DRC clean
     - 95.04 x 168.48 um, 50.2% utilization
   * - `top-final-signoff-1 <top-final-signoff-1.rst>`_
     - ``wred_top`` final revision
     - the base top as routed with the final partition's views, then a sign-off run
     - -0.3 (sign-off, 1 endpoint)
     - -0.3 (sign-off)
     - met (sign-off)
     - 0
     - 0 router violations
     - 439.78 x 360.72 um
   * - `signoff-4 <signoff-4.rst>`_
     - ``wred_partition``, both revisions
     - rebuilt from an empty build folder, then full sign-off runs (SIGNOFF PASS, and OPEN for
       the final revision)
     - +23.3 (sign-off, both)
     - 0
     - +1.8 and +5.7 (sign-off)
     - 0
     - 0 router violations, sign-off DRC clean
     - 95.04 x 168.48 um, 46.02% and 50.2% utilization
   * - `top-route-3 <top-route-3.rst>`_, `top-signoff-4 <top-signoff-4.rst>`_
     - ``wred_top``
     - rebuilt with far-sink drivers at the tree stage, clock ECO before the shared ECO, then
       a full sign-off run
     - -13.2 (global route), +6.4 (sign-off)
     - 0 (sign-off)
     - -3.4 (sign-off, FF, 45 endpoints)
     - 0
     - 0 router violations, sign-off DRC clean
     - 439.78 x 360.72 um
   * - `top-final-signoff-2 <top-final-signoff-2.rst>`_
     - ``wred_top`` final revision
     - the top of top-route-3 with the final partition's views, then a sign-off run
     - +6.4 (sign-off)
     - 0 (sign-off)
     - -3.4 (sign-off, FF)
     - 0
     - 0 router violations
     - 439.78 x 360.72 um
   * - `top-route-4 <top-route-4.rst>`_, `top-signoff-5 <top-signoff-5.rst>`_
     - ``wred_top``
     - clock ECO measured as sign-off measures, again from stage 6_2, then a full sign-off run
     - +5.6 (flow), +6.2 (sign-off)
     - 0 (sign-off)
     - +0.7 func, -1.5 shift (sign-off, SS, 3 endpoints)
     - 0
     - 0 router violations, sign-off DRC clean
     - 439.78 x 360.72 um
   * - `top-route-5 <top-route-5.rst>`_, `top-signoff-6 <top-signoff-6.rst>`_
     - ``wred_top``
     - hold margins at every corner, again from stage 6_2, then a full sign-off run (SIGNOFF
       PASS)
     - +7.3 (flow), +4.5 (sign-off)
     - 0 (sign-off)
     - +1.3 (sign-off, FF, shift)
     - 0
     - 0 router violations, sign-off DRC clean
     - 439.78 x 360.72 um
   * - `top-final-signoff-3 <top-final-signoff-3.rst>`_
     - ``wred_top`` final revision
     - the top of top-route-5 with the final partition's views, then a sign-off run
       (SIGNOFF OPEN on frozen, a 'tool:' row, and levels)
     - +4.5 (sign-off)
     - 0 (sign-off)
     - +1.3 (sign-off, FF, shift)
     - 0
     - 0 router violations, sign-off DRC clean
     - 439.78 x 360.72 um
   * - `top-route-6 <top-route-6.rst>`_
     - ``wred_top``
     - extra hold margin at registers fed by partition outputs, again from stage 6_2
     - +6.0 (flow), +5.7 (sign-off)
     - 0 (sign-off)
     - +0.7 (sign-off, FF, shift); flat +1.9
     - 0
     - 0 router violations
     - 439.78 x 360.72 um
   * - `top-final-route-1 <top-final-route-1.rst>`_
     - ``wred_top`` final revision
     - shared ECO and flavour passes on the base top with the final partition's views
     - +5.5 (flow), +4.3 (sign-off)
     - 0 (sign-off)
     - +2.4 (sign-off, FF, shift); flat +3.6
     - 0
     - 0 router violations
     - 439.78 x 360.72 um
   * - `make-signoff-1 <make-signoff-1.rst>`_
     - all four configurations
     - ``make signoff`` on commit d9d8e06: SIGNOFF PASS for both base levels, SIGNOFF OPEN
       for the final revision on the final partition's utilization alone
     - +23.3 / +5.7 (base), +23.3 / +4.3 (final)
     - 0
     - +1.8 / +0.7 (base), +5.7 / +2.4 (final)
     - 0
     - sign-off DRC clean at every level
     - frozen outlines
   * - `final-bench-1 <final-bench-1.rst>`_
     - final bench
     - decay drain cases and traffic on all eight pipes, intervals of 16,384 and 32,768
       slots on every partition; three mutants applied by hand, each caught
     -
     -
     -
     -
     -
     -
   * - `make-signoff-2 <make-signoff-2.rst>`_
     - all four configurations
     - ``make signoff`` on commit ae691f2, with the final bench of final-bench-1: verdicts and
       figures as in make-signoff-1, the final top's mutants 30 of 30
     - +23.3 / +5.7 (base), +23.3 / +4.3 (final)
     - 0
     - +1.8 / +0.7 (base), +5.7 / +2.4 (final)
     - 0
     - sign-off DRC clean at every level
     - frozen outlines
   * - `eco-route-1 <eco-route-1.rst>`_
     - ``wred_partition``, ``wred_top``
     - ECO route of only the changed nets, on a test ECO of the routed partition (589 s against
       3,593 s) and a replay of the top's clock sink stage (464 s against 51 minutes); no stage
       calls it
     -
     -
     -
     -
     - router violations 0 after release rounds
     -
   * - `eco-route-2 <eco-route-2.rst>`_
     - ``wred_top``
     - the top's shared ECO of top-route-6 (912 nets) with only its changed nets routed: 18
       violations left after 1,161 s, a second round started over; stopped at 26 minutes,
       not adopted
     -
     -
     -
     -
     - 18 router violations after round 0
     -
   * - `final-3 <final-3.rst>`_
     - ``wred_partition`` final revision
     - GDS and views with a lighter clock tree (flow's figures; sign-off in make-signoff-3)
     - +16.1 (flow's extraction)
     - 0
     - +3.4 (flow's extraction)
     - 0
     - 0 router violations
     - 95.04 x 168.48 um, 49.3% utilization (flow's design area)
   * - `scrub-round-1 <scrub-round-1.rst>`_
     - final revision's intake
     - scrub round at 512 to 2,048 subscribers: fails before the fix at 1,536 and 2,048, passes
       after it; synthesized final partition unchanged
     -
     -
     -
     -
     -
     -
   * - `make-signoff-3 <make-signoff-3.rst>`_
     - all four configurations
     - ``make signoff`` on commit 3417155 from an empty build folder: SIGNOFF PASS for both
       base levels; the final partition OPEN on utilization after its record was renewed; the
       final top FAIL (macros, then routing against the final partition's grown obstructions)
       and rebuilt on fixes
     - +23.3, +5.7 (sign-off, base)
     - 0
     - +1.8, +1.9 (sign-off, base)
     - 0
     - base: 0 router violations, DRC and LVS pass
     - 46.02% partition, 49.34% final partition
   * - `make-signoff-3 <make-signoff-3.rst>`_ (top-final-route-4)
     - ``wred_top`` final revision
     - first stage with the final partition's LEF and 90 nets routed again, then the shared
       ECO stopped by the router (DRT-1231) and a Tcl error in its recovery
     - +10.2 (flow's extraction, before the ECO)
     -
     - -0.1 (flow's extraction, before the ECO)
     - 0
     - 465 router violations when stopped
     - 439.78 x 360.72 um
   * - `top-final-held-1 <top-final-held-1.rst>`_
     - ``wred_top`` final revision
     - built to GDS on commit 893ef81: the ECO's 70 hold buffers routed with every other net
       held (140 nets, 80 s), ECO stage 186 s
     - +3.6 (flow's final report)
     -
     - +5.9 (flow's final report)
     - 0
     - 0 router violations
     - 439.78 x 360.72 um
   * - `make-signoff-4 <make-signoff-4.rst>`_
     - all four configurations
     - ``make signoff`` on commit 893ef81, stages up to date from make-signoff-3 and
       top-final-held-1, signoff 1.6d: SIGNOFF PASS for both base levels, lock included; the
       final partition OPEN on utilization; the final top FAIL on grid, routing, ir and drc
     - +23.3, +5.7 (sign-off, base); +3.0 (final top)
     - 0
     - +1.8, +0.7 (sign-off, base); +4.6 (final top)
     - 0
     - base clean; final top: 24 corner-spacing violations
     - 46.02% partition, 49.34% final partition
   * - `top-final-held-2 <top-final-held-1.rst>`_
     - ``wred_top`` final revision
     - ECO stage again, with the nets of the router check's 38 new markers routed again with
       every other net held: the same 38 markers after the round; stopped
     -
     -
     -
     - 0
     - 38 router-check markers that the base top lacks
     - 439.78 x 360.72 um
   * - `top-final-route-5 <top-final-route-5.rst>`_
     - ``wred_top`` final revision
     - ECO with the router over the whole top (commit c42f4c5): DRT-1231 on the same SE pin, then
       the recovery's rerun stalled at 928 violations; stopped
     -
     -
     - -0.1 (flow's extraction, before the ECO)
     - 0
     - 928 router violations when stopped
     - 439.78 x 360.72 um
   * - `top-final-route-6 <top-final-route-6.rst>`_
     - ``wred_top`` final revision
     - ECO routing every net afresh (commit 3fc33ea): 0 router violations after eight passes,
       48 min; then 166 endpoints short of hold at the flavour passes' margin, -8.4 ps after them
     - +4.1 (flow's extraction)
     -
     - -8.4 (flow's extraction)
     - 0
     - 0 router violations
     - 439.78 x 360.72 um
   * - `top-final-route-6 <top-final-route-6.rst>`_ (hold pass, first version)
     - ``wred_top`` final revision
     - hold pass routing only its changed nets: DRT-1231 on two scan-enable pins, 1,133
       violations after the second pass; stopped
     - -22.4 (before the pass)
     -
     - -26.3 (before the pass)
     - 0
     - 1,133 router violations when stopped
     - 439.78 x 360.72 um
   * - `make-signoff-5 <make-signoff-5.rst>`_
     - all four configurations
     - ``make signoff`` on commit 8433ad2, building the final top's hold pass (323 hold buffers,
       every net routed again, 0 violations): SIGNOFF PASS for both base levels; the final
       partition OPEN on utilization; the final top FAIL on frozen placement (one cell moved two
       sites), every other check passed, open on levels
     - +23.3, +5.7 (base); +8.4 (final top)
     - 0
     - +1.8, +0.7 (base); +7.8 (final top)
     - 0
     - clean at every level
     - 46.02% partition, 49.34% final partition
   * - `top-final-route-7 <top-final-route-6.rst>`_
     - ``wred_top`` final revision
     - hold pass with every base-top cell held in place (commit b6de8d0): 2 sized-up cells given
       their masters back, 323 hold buffers, every net routed again, 0 violations
     - +6.3 (flow's extraction)
     -
     - +8.6 (flow's extraction)
     - 0
     - 0 router violations
     - 439.78 x 360.72 um
   * - `top-final-signoff-4 <top-final-route-6.rst>`_
     - ``wred_top`` final revision
     - ``signoff run`` on the final top of top-final-route-7 (commit b6de8d0): SIGNOFF OPEN, 30
       passed, frozen among them, open on levels (the final partition's utilization)
     - +9.3
     - 0
     - +8.2
     - 0
     - clean
     - 439.78 x 360.72 um
   * - `route-5 <scan-enable-1.rst>`_
     - ``wred_partition``
     - GDS and views on the constraints that time ``scan_enable`` in shift mode (commit 86443d2)
     - +14.2 (flow's extraction)
     - 0
     - +1.9 (flow's extraction)
     - 0
     - 0 router violations
     - 95.04 x 168.48 um, 46% utilization (flow's design area)
   * - `signoff-5 <scan-enable-1.rst>`_
     - ``wred_partition``
     - ``signoff run`` on route-5: 28 passed, record failed on the constraints' new figures
       (timed endpoints, exceptions), renewed by ``--record``
     - +14.2
     - 0
     - +1.9
     - 0
     - clean
     - 95.04 x 168.48 um, 46.02% utilization
   * - `final-4 <scan-enable-1.rst>`_
     - ``wred_partition`` final revision
     - GDS and views on the mended RTL (commit ef7f02c) and the new constraints
     - +13.5 (flow's extraction)
     - 0
     - +2.5 (flow's extraction), +0.6 in shift mode
     - 0
     - 0 router violations
     - 95.04 x 168.48 um, 50% utilization (flow's design area)
   * - `top-route-7 <scan-enable-1.rst>`_
     - ``wred_top``
     - the base top on the new constraints at 12 threads: detailed routing and the clock-sink
       ECO done, stopped in the clock balance when the session ended
     -
     -
     -
     -
     -
     - 439.78 x 360.72 um
   * - `make-signoff-6 <make-signoff-6.rst>`_
     - all
     - ``make signoff`` at commit b95db20 from an empty build folder: base partition PASS,
       base top FAIL on shift-mode hold from ``scan_enable`` (-2.7 ps at SS) and on record;
       stopped before the final top
     - +5.4 (top, flow)
     - 0
     - -2.7 (top, shift, SS)
     - 0
     - clean
     - 439.78 x 360.72 um
   * - `final-signoff-2 <make-signoff-6.rst>`_
     - ``wred_partition`` final revision
     - ``signoff run`` on final-5 (final-4 repeated): OPEN on utilization only, record passes
     - +13.5
     - 0
     - +0.3
     - 0
     - clean
     - 95.04 x 168.48 um, 49.95% utilization
   * - `top-scan-enable-1 <make-signoff-6.rst>`_
     - ``wred_top``
     - stage 6_5 (commit 3f4f954): one delay buffer at ``scan_enable``'s port, then flavour
       passes, final stage and GDS
     - +5.4 (flow's extraction)
     - 0
     - +3.2 (flow), +2.1 in shift mode
     - 0
     - 0 router violations
     - 439.78 x 360.72 um
   * - `top-signoff-7 <make-signoff-6.rst>`_
     - ``wred_top``
     - ``signoff run`` on top-scan-enable-1: SIGNOFF PASS, record renewed for the constraints
       (timed endpoints, exceptions)
     - +5.9
     - 0
     - +4.4 (FF), +3.5 (FF, shift)
     - 0
     - clean
     - 439.78 x 360.72 um
   * - `final-6 <final-6.rst>`_
     - ``wred_partition`` final revision
     - GDS and views on the RTL reworked for area (commit a9a8061)
     - +24.6 (flow's extraction)
     - 0
     - +1.3 (flow's extraction), +1.3 in shift mode
     - 0
     - 0 router violations
     - 95.04 x 168.48 um, 7,557 um2 (flow's design area)
   * - `final-signoff-3 <final-6.rst>`_
     - ``wred_partition`` final revision
     - ``signoff run`` on final-6: open on utilization (48.92%), record renewed (final-record-3)
     - +24.6
     - 0
     - +1.3
     - 0
     - clean
     - 95.04 x 168.48 um, 48.92% utilization
   * - `top-final-signoff-5 <final-6.rst>`_
     - ``wred_top`` final revision
     - ``signoff run`` on top-final-route-8 (final-5's views): routing fails on one corner
       spacing on M3; stopped in DRC once the partition was reworked
     -
     -
     -
     -
     - 1 corner-spacing violation
     - 439.78 x 360.72 um
   * - `top-final-route-9 <final-6.rst>`_
     - ``wred_top`` final revision
     - the final top rebuilt on final-6's views (commit a9a8061): ECO, hold pass, 6_5, flavour
       passes, final stage and GDS
     - +4.8 (flow's extraction)
     - 0
     - +2.2 (flow), +1.0 in shift mode
     - 0
     - 0 router violations
     - 439.78 x 360.72 um
   * - `make-signoff-7 <final-6.rst>`_
     - all
     - ``make signoff`` at commit f1fdc2b: base partition and base top PASS, final partition OPEN
       on utilization, final top OPEN on levels
     - +4.8 (final top)
     - 0
     - +2.6 (FF), +1.4 (FF, shift), final top
     - 0
     - clean
     - 439.78 x 360.72 um

