top-route-6: a hold margin for the partitions' view difference
==============================================================

Cause
-----

Flat timing across the hierarchy (an own check) missed hold by 0.4 ps at FF on the top of
top-route-5, on four paths from ``u_partition_6``'s ``decision_data`` registers to the top's
``return_data`` registers, and by 2.8 ps on ``u_partition_6/config_response_data[0]`` to
``response_data[102]`` with the final partition (run top-final-signoff-3). Sign-off passed
both, since it times each partition by its Liberty view.

The views were compared with flat timing load pin by load pin: the slack at every top pin
that a partition output drives, at FF in func mode, once with the view (sign-off's
database, parasitics and constraints) and once flat (both netlists and both levels'
parasitics, as ``make flat-timing`` reads them). On all 312 such pins the view reads more
hold slack than flat timing, by 4.1 to 6.0 ps (median 5.4 ps) with the base partition and
4.2 to 8.1 ps (median 5.4 ps) with the final one. On ``u_edge_6.return_data[15]`` the view's
clock-to-output arc is 161.6 ps from the ``clk`` pin, where the flat path through the
partition's tree, register and output buffer takes 157.2 ps. The views are already written
one corner a session and from constraints without a driving cell
(``flow/scripts/abstract.sh``), so neither of the tool traps known for views explains it.

The final partition's arcs differ from the base partition's by up to 15 ps either way on
the same pins, so no margin in the base top covers the final revision by itself.

Fix
---

- ``flow/scripts/wred_top/view_hold.tcl``: the registers that any partition output reaches
  through logic (319 of them) get 9 ps of hold uncertainty besides the clock's 10 ps, and
  keep the clock's 30 ps for setup; the procedure stops if a sample of those registers'
  setup slack moves, which it was seen to do with the clock's setup uncertainty set to 25
  ps on the database of top-signoff-6. The clock ECO's sessions (stages 6_2 and 6_3) and
  the shared ECO at the top (through ``flow/scripts/wred_top/eco.tcl``, as soon as the SDC
  is read) use it, so every repair, mend and check keeps the difference.
- The final top no longer copies the base top's database: it starts from the base top as
  it leaves stage 6_3, with the final partition's views, and goes through the shared ECO
  and the flavour passes (run top-final-route-1).

Run
---

``make gds LEVEL=wred_top`` (10 threads) ran again from stage 6_2. Figures on the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock balance (6_2)
     - 573 s
     - 12 balance moves; port registers within 45.0 ps of the mean at SS after the mends
   * - shared ECO (6_eco)
     - 2,202 s
     - offsets +1.53 ps at SS and -0.81 ps at FF, so hold repaired to 4.53 ps (13.53 ps at
       the 319 registers): 302 hold buffers for 421 endpoints in func mode, 455 new cells in
       all (346 in top-route-5), 912 nets routed again; the router over the whole top (909,
       576, 571, 11, 0 violations)
   * - flavour passes (6_3)
     - 539 s
     - 23 balance moves, 9 of them undone for setup; 52 data path cells and 57 registers or
       clock buffers moved a flavour for hold; port registers within 44.0 ps at SS
   * - final stage and GDS
     - 115 s
     - 17,176 cells of the top's own (17,067 in top-route-5), 6,681 of them buffers; SLVT
       1.8%; the flow's own report reads setup +6.0 ps and hold +2.7 ps in func mode

Check before sign-off
---------------------

``signoff run signoff/wred_top.toml --only timing -j 4`` on this top (161 s, into a folder
of its own, not recorded) passed every timing check: setup +5.7 ps at SS, hold +1.9 ps at FF
in func mode and +0.7 ps at FF in shift mode (both on an input, ``pipe3_event_valid``), port registers within
44.0 ps (SS), 35.4 ps (TT) and 39.4 ps (FF) of the mean, clock-pin slew 50.0 ps at TT.
``make flat-timing`` on that run's netlist and parasitics then passed at both corners: setup
+5.7 ps, hold +1.9 ps at FF, and +8.3 ps on the paths across the partitions' edges (against
-0.4 ps in top-signoff-6). The full sign-off of this top is part of run make-signoff-1.
