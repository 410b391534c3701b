top-final-route-5: the final top's ECO over the whole top, with the DRT-1231 recovery
=====================================================================================

Commit c42f4c5: the final top's ECO stage runs ``flow/scripts/wred_top/eco_final.tcl``, which
wraps the top's ECO and gives it the router over the whole die again (as in top-final-route-4),
a recovery from DRT-1231 that looks the cell up as the router prints it, the supply rules that
the first stage's DEF round trip drops, with a check that no supply pin is left on no net, and
a check of the routed top by the router's own rule check against the base top's markers.

Both checks were seen to fail on a bad input, the final top of top-final-held-1:

- the supply check, run with the connection rules left out: ``184058 supply pins on no net
  after global_connect``, the count that sign-off's grid check gave;
- the route check (``flow/scripts/wred_top/route_check.tcl``): 38 markers that the base top's
  206 do not include, 25 of them corner spacing, at the places where sign-off's routing check
  found its 24.

The build
---------

``make gds LEVEL=wred_top REVISION=final`` at 10 threads, on a copy of make-signoff-4's build
folder, from the ECO stage (the first stage was up to date):

- The ECO repaired the same hold miss as before (-0.1 ps, 71 endpoints, 70 hold buffers, 140
  nets).
- The router over the whole top: 526 violations after its first pass (10 min 10 s), 465 after
  the second (10 min 38 s), and in the third it stopped with DRT-1231 on the SE pin of
  ``u_edge_0.u_decision_fifo.gen_entry[13].word[13]``, as in top-final-route-4.
- The recovery found the register, removed the wires of its seven nets (among them the
  56-sink scan-enable branch net4470 and the 11-sink clock leaf of its entry) and ran the router
  again: 991, 930, 928, 928 and 928 violations after its first five passes, about 10 minutes
  each. The run was stopped in the sixth pass, about 70 minutes into the stage, since it was not
  converging.

Where the stop lies
-------------------

No cell that this ECO added lies within 1.5 um of the register: its neighbours (hold buffers
hold7779, hold7959, hold7964 and others, a slew buffer, three register-file entries) are all
the base top's, as placed in top-route-6. The register sits in the south strip, 2 um below
``u_partition_0``'s bottom edge, where the top's port registers and the base top's hold buffers
are packed; 13 of the 24 corner-spacing violations of top-final-held-1 lay in the same rows
(9.0 to 10.3 um), under the bottom edges of the four lower partitions. The base
top's own ECO router (top-route-6) passed the same cell without DRT-1231; the final top differs
from it in the final partition's obstructions, the 90 nets routed again in its first stage, and
the database read back through DEF. Which of these takes the pin's access is not found yet.

Outcome
-------

No final top was built on final-3's partition. The shared recovery's fault (an escaped name) is
mended in the final top's wrapper, but removing the wires of the stopped register's nets did not
give the router a way out. What is left to try: keep the ECO's and the first stage's wires off
the crowded rows under the partitions' bottom edges, or route the first stage's 90 nets with the
router over the whole top rather than in a scratch session, so that the ECO starts from wiring
that the router has checked itself.
