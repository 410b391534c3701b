top-final-route-1: the final top as an ECO on the base top
==========================================================

Until this run the final top was the base top's database byte for byte, with the final
partition's views. The final partition's clock-to-output arcs differ from the base
partition's by up to 15 ps either way (top-route-6), and flat timing then missed hold by
2.8 ps on one path (top-final-signoff-3). The final top now starts from the base top as it
leaves its flavour passes (stage 6_3 of top-route-6), loads the final partition's views,
and goes through the shared ECO with the top's hold margins, the extra 9 ps at registers fed
by partition outputs included (``flow/scripts/wred_top/view_hold.tcl``), and then through the
flavour passes. Unchanged cells are locked while the new ones are legalized, so no cell of
the base top moves.

``make gds LEVEL=wred_top REVISION=final`` (10 threads), after top-route-6:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - start (6_2)
     - 0 s
     - the base top's stage 6_3 database
   * - shared ECO (6_eco)
     - 1,928 s
     - offsets +1.32 ps at SS and -0.73 ps at FF, so hold repaired to 4.32 ps: 4 endpoints
       missed, 1 hold buffer (2 new cells in all, 4 nets routed again); the router over the
       whole top all the same (395, 395, 395, 0 violations)
   * - flavour passes (6_3)
     - 357 s
     - 14 balance moves, none undone; 20 registers or clock buffers moved a flavour for
       hold; port registers within 45.1 ps of the mean at SS
   * - final stage and GDS
     - 114 s
     - 17,178 cells of the top's own, 6,683 of them buffers; SLVT 1.8%; the flow's own
       report reads setup +5.5 ps and hold +2.9 ps in func mode

Check before sign-off
---------------------

``signoff run signoff/wred_top_final.toml --only timing,frozen -j 4`` (into a folder of its
own, not recorded) passed both groups. frozen passed its four items (pins, pin order,
outline and placement against the base top of top-route-6), so sign-off now judges the final
top, and the pending row on which its frozen check stood ('tool:', a start equal to the
layout) is removed. Setup +4.3 ps at SS, hold +2.4 ps at its lowest. ``make flat-timing`` on
that run's netlist and parasitics with the final partition's passed: setup +4.3 ps, hold
+3.6 ps at FF, +8.6 ps across the partitions' edges (against -2.8 ps in
top-final-signoff-3). The full sign-off of this top is part of run make-signoff-1.

Two stages of a two-cell ECO took 38 minutes, nearly all of it in the router's pass over
every net (README, Open).
