eco-route-2: the top's shared ECO with only its changed nets routed
===================================================================

The top's shared ECO (stage ``6_eco``) reroutes with ``global_route -end_incremental`` and
``detailed_route`` on the whole database. In top-route-6 it inserted 302 hold buffers (455 new
cells, 912 changed nets) and the stage took 2,202 s at 10 threads, about 32 minutes of it in the
router's passes over the whole top (first pass 11.0 minutes with 909 violations left, second
10.5 minutes with 576, third 5.7 minutes with 571). This run tried ``flow/scripts/eco_route.tcl``
(run eco-route-1) in its place at the top, to route only the changed nets.

What ran
--------

A wrapper in the top's ECO script replaced ``detailed_route`` with a call of ``eco_route`` on every
net that the shared script had left without wires, together with every net of a cell that had
changed size (none here), with up to two release rounds. The stage then ran on a copy of the
base top's ``6_2_clock_balance.odb`` (the input of top-route-6's ECO), at 10 threads, in a folder
of its own. The repair was the same as in top-route-6: 421 endpoints with hold misses, 302 hold
buffers, 455 new cells, 912 nets.

The router's lines in the scratch session (round 0):

.. code-block:: text

   Held nets: 16859, as 373764 special shapes, in 8 s
   [INFO DRT-0199]   Number of violations = 256.      (first pass, 55 s)
   [INFO DRT-0199]   Number of violations = 96.       (first pass in DRC mode, about 10 minutes)
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 18.       (and 18 after each of five more passes)
   ECO route: round 0, 912 nets, 18 router violations, scratch session 1161 s

``eco_route`` then released the 15 held nets that the 18 violations name, and its second round
began again from the DEF with 927 nets to route, with 324 violations after its first pass. The
run was stopped there, 26 minutes in.

Diagnosis
---------

Routing only the changed nets is not faster on this ECO. At 912 nets spread over the whole top,
the scratch session's first pass in DRC mode still visits most of the die and took about ten
minutes, and the last 18 violations lie against held wiring, which no pass may move. Each release
round then starts a new session that routes every listed net again from nothing. On the clock
sink ECO of eco-route-1 (19 nets) the same method took 464 s against 51 minutes; on an ECO of
hundreds of hold buffers it needs two rounds of about 20 minutes, more than the 32 minutes of the
router's own passes.

Outcome
-------

Not adopted: the top's ECO stage is unchanged, and no build input changed. What would keep an ECO
of this size short is fewer hold buffers at the top after detailed routing (the repairs ahead of
it), or a release round that keeps the wiring already made; neither was built. The ECO runtime
target of the closure (each ECO rerouting only what it changed, in minutes) stays open.
