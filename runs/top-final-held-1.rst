top-final-held-1 and -2: the final top with an ECO that routes only what it changes
===================================================================================

The final top's build in make-signoff-3 (run top-final-route-4, commit 95be3be) stopped in its
shared ECO: the ECO added 70 hold buffers, the detailed router then went over the whole top,
stopped with DRT-1231 (no access point on the SE pin of a register that no change touched), and
the shared script's recovery failed to find that register, since it strips the escapes of the
name that the database keeps. The shared script is an input of every ECO stage of both signed-off
base levels, so a change to it would have rebuilt them.

Change
------

Commit 893ef81. The final top's ECO stage ran ``flow/scripts/wred_top/eco_held.tcl`` (since replaced by ``eco_final.tcl``), which
wraps the top's ECO (``flow/scripts/wred_top/eco.tcl``, and through it the shared
``flow/scripts/eco.tcl``) and replaces its detailed routing: every net that the shared script has
left without wiring (those whose pins changed or moved, and the new cells' nets) is routed by
``eco_route`` (``flow/scripts/eco_route.tcl``) in a scratch session in which every other net's
wiring is held as special wiring, with up to two rounds that release held nets named by router
violations. ``eco_route`` stops on any router violation and on any change to a held net's wiring,
so the wrapped ``detailed_route_num_drvs`` returns 0 once it has returned. The base top's ECO
stage is unchanged: its stage inputs hash to the same key as before (checked against its stamp).

This is the method that eco-route-2 tried on the base top's shared ECO and left, where 912 nets
needed two rounds of about 20 minutes each. The final top's ECO is seven times smaller.

The build
---------

``make gds LEVEL=wred_top REVISION=final`` in the main checkout at commit 893ef81, on the build
folder of make-signoff-3 (base levels up to date). The final partition was rebuilt from synthesis
first (8 threads), since its RTL patch changed in commit 0cd52fb (the scrub counter), although
its synthesized netlist did not: 1,310 s of detailed routing, 0 violations, and the same figures
as final-3 (29,438 cells, design area 7,622 um2, the flow's own setup +16.1 ps). The final top
then ran at 10 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - start with the final partition's views (6_2)
     - 1,027 s
     - as in top-final-route-4: the base top read back with the final partition's LEF, 90 top
       nets near its grown obstructions routed again in a scratch session of 1,005 s, 0 router
       violations, 17,681 nets held unchanged
   * - ECO (6_eco)
     - 186 s
     - hold -0.1 ps on the extraction before the ECO (``response_data[121]`` SI, -0.072 ps);
       hold repaired to 5.27 ps (offsets -2.02 ps at SS, -2.27 ps at FF): 71 endpoints, 70
       hold buffers, 140 nets. ``eco_route``: one round, scratch session 80 s, 0 router
       violations, 17,701 nets held unchanged; 0 antenna violations
   * - flavour passes (6_3)
     - 473 s
     - 17 balance moves kept, 3 undone for setup; farthest port register -35.4 ps from the
       mean at SS
   * - final stage and GDS
     - 79 s, 38 s
     - 17,246 cells of the top's own, 6,751 of them buffers; SLVT 1.8%; the flow's own report
       reads setup +3.6 ps and hold +5.9 ps in func mode

The ECO stage took 186 s against 2,206 s for the base top's shared ECO (302 hold buffers, router
over the whole top) in make-signoff-3, and against the 2,521 s after which top-final-route-4
stopped.

Sign-off
--------

In run make-signoff-4 (runs/make-signoff-4.rst) this final top was SIGNOFF FAIL on four checks:

- routing: 24 corner-spacing violations (8 on M2, 15 on M3, 1 on M4), each between a net that
  a scratch session had routed (the first stage's 90 nets or the ECO's 140) and another net;
  the deck's M2.S.6 and M3.S.6 (corner-to-corner spacing of 20 nm) found 17 of them again.
  The scratch session's router had reported none.
- grid: 184,058 supply pins on no net, those of the fillers and the 70 hold buffers that the
  ECO placed. The first stage reads the base top back through DEF, which keeps the supply
  connections of the cells then placed but not the rules that connect new ones, so the shared
  script's ``global_connect`` connected nothing (``[WARNING ODB-0378] Global connections are
  not set up``).
- ir: an error, since the current of those hold buffers could not be counted.
- drc: the corner-to-corner spacing rules above.

Timing, frozen, macros, LVS and the bench passed; setup +3.0 ps, hold +4.6 ps; 891.3 mW.

top-final-held-2: routing the markers' nets again
-------------------------------------------------

The router's own rule check (``drt::check_drc`` over the whole die, 97 s at 6 threads) on this
final top gave 244 markers, and on the base top 206 (16 of them corner spacing), of which
sign-off counts none. The 38 markers that the base top does not have were the new ones (25
corner spacing, 9 end-of-line keep-out, 3 end-of-line spacing, 1 metal spacing). A second run
of the ECO stage (``flow/scripts/wred_top/route_check.tcl``, and a loop in the ECO wrapper)
routed the nets of those 38 markers again with every other net held: 46 nets, a scratch
session of 871 s with 0 router violations, after which the check found the same 38 markers.
The scratch session's router does not see these markers even between two nets that it
routes, so further rounds could not converge; the run was stopped, and the ECO went back to
the router over the whole die (run top-final-route-5).

What is still open
------------------

- ``flow/scripts/eco_route.tcl`` routes nets that pass its own router's check and fail
  sign-off's routing check (corner spacing). The final top's first stage still uses it for the
  90 nets near the final partition's grown obstructions; the ECO's router over the whole die
  that follows routes those nets again.
- The base top's ECO still routes the whole top (eco-route-2).
