make-signoff-6: make signoff from an empty build folder on the shift-mode constraints
====================================================================================

``make signoff`` (``SIGNOFF_JOBS=4``) in a clean clone at commit b95db20, on a new machine with
an empty build folder; signoff 1.6d, with the specification's limits beside the checkout, so the
lock check ran. It started at 21:15 and built both partitions and the base top; the base top's
sign-off then failed on one shift-mode hold path from ``scan_enable``, so the final top's build
was stopped in its first stage, and ``make signoff`` with it once the base top's run had ended.
The fix is a scripted ECO stage on the top (commit 3f4f954, run top-scan-enable-1 below).

Builds
------

- Base partition: detailed routing 1,227 s; every stage's result equals route-5's (flow's setup
  +14.2 ps, hold +1.9 ps, shift mode +7,686.4 ps setup), as the flow repeats at its thread count.
- Final partition (final-5): detailed routing 2,315 s, flow's setup +13.5 ps, hold +2.5 ps and
  +0.6 ps in shift mode, as final-4.
- Base top (top-route-8), 12 threads: detailed routing 3,037 s, clock-sink ECO 2,488 s (it
  routes again), clock balance 1,494 s, shared ECO 1,992 s, flavour passes 422 s, final stage
  99 s, GDS 45 s. Flow's figures: setup +5.4 ps, hold +3.3 ps in func mode; in shift mode setup
  +4,762.6 ps and hold -2.8 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - notes
   * - ``wred_partition`` (make-signoff-6)
     - SIGNOFF PASS, 29 passed (lock among them)
     - figures as signoff-5: setup +14.2 ps at SS, hold +1.9 ps at FF, 26,995 timed endpoints,
       110.99 mW; record passes on the figures renewed after signoff-5
   * - ``wred_partition_final`` (final-signoff-2, ``signoff run -j 4`` with its own ``--out``,
       on final-5 while the base top was built)
     - SIGNOFF OPEN, 29 passed, open on goals (utilization, on the pending list)
     - setup +13.5 ps, hold +0.3 ps, 30,663 timed endpoints, 110.47 mW, 26,309 synthesized
       cells, 218,720 um of wire; record passes
   * - ``wred_top`` (make-signoff-6, on top-route-8)
     - SIGNOFF FAIL, 28 passed; failed slack and record
     - slack: hold in shift mode at SS -2.74 ps, ``scan_enable`` to the SE pin of
       ``partition_event_data[88]``, 1 of 15,608 endpoints (+3.7 ps at TT, shift hold at FF
       +3.6 ps on another path); record: 26,581 timed endpoints against 21,626 and 4
       exceptions against 5, both moved by the constraints that time ``scan_enable``. DRC
       (3,590 s), LVS, routing, IR, power, gate simulation, mutants and the rest pass.
   * - ``wred_top_final``
     - not run: the final top's build was stopped when the base top's miss was found
     -

The failing path (sign-off's shift/SS hold report): the input delay counts from the reference
register's clock at 537.6 ps; ``scan_enable`` then reaches the SE pin through its port buffer
(``input4170``, BUFx12) and one repeater (BUFx16f, 37 loads) in 86.9 ps, while the flop's clock,
in clock region middle_0 behind seven balancing buffers, arrives at 608.8 ps, 71 ps after the
reference. The flow's shared ECO repairs shift-mode hold on the capture constraints with the enable
left free, so against core_clk and another reference register, and the flavour passes hold the SE
pins at 1: neither saw the miss, which the flow's own final timing shows (-2.8 ps).

top-scan-enable-1
-----------------

Commit 3f4f954 adds ``flow/scripts/wred_top/eco_scan_enable.tcl``, a stage between the shared
ECO (and the final top's hold pass) and the flavour passes. On the extracted routed database and
the shift-mode constraints it reads the enable's hold through the one pin that the port drives,
and while that is under 10 ps it puts a BUFx2 between the port and that pin; only new cells are
placed, and only nets whose pins changed lose their wires. A first version searched paths from the
port (``find_timing_paths -from``) and had not answered after 20 minutes at the top; it was
stopped and replaced before any result.

On top-route-8's shared ECO output: the enable's hold was -2.9 ps (flow, worst of SS and FF),
+23.6 ps with one buffer before placement; one buffer (``scan_enable_delay_08364``) and two nets
changed; the router's passes over the top ended with 0 violations; the stage took 2,087 s.
Its log's line "on global routes" (hold -38.3 ps) times every net on global-route estimates,
clock nets included, and is not a reading of the routed enable. The flavour passes then took
401 s, and the final stage gives setup +5.4 ps and hold +3.2 ps in func mode, and in shift mode
setup +4,734.3 ps and hold +2.1 ps (flow's extraction, worst of all paths).

top-signoff-7
-------------

``signoff run signoff/wred_top.toml -j 8`` on the base top of top-scan-enable-1 (final stage and
GDS by ``make gds LEVEL=wred_top`` at commit 3f4f954), 1,562 s, beside it a run of
``--only constrained,exceptions,record --record -j 3`` with its own ``--out``, which renewed the
two recorded figures that the constraints moved: 26,581 timed endpoints (21,626 before) and 4
exceptions (5 before). Verdict::

    SIGNOFF PASS wred_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Setup at SS +5.9 ps (func); hold +12.6 ps at SS, +7.9 ps at TT, +4.4 ps at FF (func); in
  shift mode setup +4,734.7 ps at SS, from ``scan_enable`` to ``u_partition_6/scan_enable``, and
  hold +12.6 ps at SS and +3.5 ps at FF, neither from the enable.
- Port registers within 45.0 ps of the mean at SS (34.3 ps at TT, 30.9 ps at FF); clock-pin
  slew 50.1 ps at TT; no slew or capacitance miss (266.2 ps the highest slew against 320 ps).
- IR drop 0.52% on VDD and VSS; 897.0 mW; DRC (1,562 s), LVS, routing, equivalence, gate
  simulation, mutants, coverage and record pass. 16,946 cells of the top's own after the ECOs
  (flow's cell report), 1.8% SLVT.

top-final-route-8
-----------------

``nice make -j1 gds LEVEL=wred_top REVISION=final`` from the base top of top-scan-enable-1 and
final-5's views, started beside top-signoff-7: its first stage (final views and the routes at
the grown obstructions) took 1,187 s, and the shared ECO was running when the session ended.

Not checked
-----------

The final top on the current constraints and final-5's views, and with it the final
revision's scan enable at the top; the project's own checks (flat timing across the hierarchy,
scan shift and four-state simulation) on the current constraints; one ``make signoff`` that
reaches all four configurations at the head.
