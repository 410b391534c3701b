final-3: the final partition with a lighter clock tree
======================================================

The fourth attempt on the final partition's utilization (48% at most; 50.2% in final-2). It
changes the final revision's flow only: the RTL, bench and constraints are those of final-2,
and the base revision's flow and databases are unchanged.

Where final-2's area went
-------------------------

Cell area of final-2's routed partition by kind, from its database (the macros, 3,318 um2, do
not change; the core is 15,448 um2, so 154 um2 is one point):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - um2
   * - scan flops (all SDFHx1)
     - 5,714
     - 2,083
   * - logic
     - 13,948
     - 1,466
   * - inverters (3,532 of them on a flop's QN)
     - 4,918
     - 218
   * - clock tree: 470 BUFx8 leaves of about 10 sinks each and 333 BUFx12 above them, 25
       buffers of the flow's clock gate and SRAM steps, and 499 dummy loads that the tree
       builder puts at leaves to even their loads
     - 1,327
     - 225
   * - buffers from placement's electrical repair (slews on about 200 nets)
     - 2,316
     - 187
   * - hold buffers
     - 1,248
     - 91
   * - other buffers (ports, long wires, slews at global route, setup)
     - 373
     - 66
   * - taps, ties, clock gates
     - 3,008
     - 102

The clock tree is the largest share that the flow, not the RTL, decides: 1.5 points. Its leaves
drive half the sinks that a BUFx8 can take within the clock slew limit, and its dummy loads do
no work once the tree is balanced by the flow's own clock gate and SRAM steps.

Trials at global route
----------------------

Each trial started from final-2's own checkpoint, at 4 threads, in a folder of its own, and ran
to global route. "Design area" is the flow's figure, cells and macros, against the core.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - design area after the tree / at global route
     - hold buffers (tree, global route)
     - WNS at global route
   * - final-2
     - none
     - 7,738 / 7,755 um2 (50.2%)
     - 1,175, 73
     - -2.9 ps
   * - dummy loads off
     - ``-dont_use_dummy_load``
     - 7,677 / 7,692 um2 (49.8%)
     - 1,173, 60
     - -3.9 ps
   * - lighter tree
     - dummy loads off, leaves of up to 20 sinks within 60 um
       (``-sink_clustering_size 20 -sink_clustering_max_diameter 60``), BUFx12 out of the
       builder's list (it stays the root buffer)
     - 7,604 / 7,622 um2 (49.3%)
     - 977, 40
     - -7.5 ps
   * - placement's repair kept out of global placement
     - ``global_placement -keep_resize_below_overflow 0``
     - 7,437 um2 after placement, against 7,427
     -
     -

Placement's repair adds the same buffers whether the global placer keeps them or not, so that
change was dropped. The lighter tree has 220 leaves and 505 clock buffers against 803, and its
registers' mean clock arrival at SS is 277.6 ps against 266.9 ps at global route. The same tree
on the base partition's checkpoint gave 6,991 um2 after the tree against 7,098, and 7,003 um2
(45.3%) at global route against 7,109 (46.0%).

The build
---------

The final revision's flow is now the frozen flow with ``eco/flow.patch`` applied, in the final
sources' copy (``build/final_src/flow``), which the final partition's stages read: the lighter
tree above. ``make gds abstract LEVEL=wred_partition REVISION=final`` rebuilt the partition from
synthesis at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to global route
     - 19 s synthesis, 232 s global route
     - as the lighter tree's trial
   * - detailed route
     - 1,101 s
     - 0 violations
   * - ECO (6_eco)
     - 58 s
     - nothing left to repair on the extraction
   * - final stage, GDS, views
     - 94 s, 18 s, 61 s
     - 29,438 cells (4,258 buffers, SLVT 3.1%); design area 7,622 um2, **49.3%**
       utilization; the flow's own report reads setup +16.1 ps and hold +3.4 ps in func mode

Result
------

The lighter tree takes the final partition from 50.2% to 49.3%, and it still misses the 48%
goal by 1.3 points (about 200 um2 of cells). The four attempts (final-1, final-2, route-4 and
this one) leave the cause where final-2 found it: the decay's RTL costs 530 um2 of cells
against the 270 um2 of the plan's budget (the stamp carried past the third pipeline stage,
about 270 flops; 160 port stamp flops; the decay shifters).

Sign-off of the rebuilt partition
---------------------------------

The partition was built again on a new machine by run make-signoff-3 (commit 3417155), with
the same figures as above (setup +16.1 ps, hold +3.4 ps, 7,622 um2 in the flow's reports). Before
that run's own sign-off of the final partition, which waits for the final top,
``signoff run signoff/wred_partition_final.toml --only
size,frozen,placement,macros,grid,routing,power,ir,drc,corners,parasitics,slack,clocks,electrical,goals
-j 3``, into a folder of its own, judged the database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - goals
     - OPEN: utilization 49.34% against at most 48% (the pending goal)
   * - slack, corners, electrical, parasitics
     - pass: setup +16.1 ps at SS, hold +4.0 ps at FF (func and shift)
   * - clocks
     - pass: latency 226 ps at SS, skew 29.7 ps, port registers within 9.1 ps of the mean,
       clock-pin slew 30.8 ps
   * - frozen, placement, macros, grid, size
     - pass: same outline, pins and pin order as the base partition
   * - routing, drc
     - pass: 0 router violations, no DRC violation
   * - power, ir
     - pass: 110.3 mW (112.9 mW in final-2; the clock's share 3.4 mW against 5.2 mW in the base
       partition), static drop 1.21%

The lighter tree met every clock check of the base tree, with about a third less clock power.
The full sign-off run of the final partition is part of run make-signoff-3.
