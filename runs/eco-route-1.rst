eco-route-1: routing only an ECO's nets on the routed partition
================================================================

The ECO stages route the nets whose pins changed with ``global_route -end_incremental`` and
``detailed_route`` on the whole database. At the top's clock sink stage that took the router's
first pass 15 minutes at 10 threads and left 957 violations, for 19 changed nets. A test
ECO ran on the routed base partition of signoff-4, in the way the ECO stages open and legalize it,
once with that method and once with ``flow/scripts/eco_route.tcl``, both at 2 threads. The ECO
inserts a BUFx2 on ten signal nets of two to four pins, spread over the block, and a copy of
the clock leaf driver ``clock_gate_feed_5`` for its four farthest sinks. Only the 11 new cells
moved, and 23 nets changed, among them the root clock net ``clknet_0_clk``, which feeds the
copy.

Why the router takes so long
----------------------------

This OpenROAD's ``detailed_route`` has no ECO mode. When nets come with wires, its first three
passes route only the nets without wires and rip up none of the others, but they still cover
the die with every wired net loaded: the first two took 21.6 and 22.1 minutes. Before them it
computes pin access for all 86,735 pins (5.7 minutes) and assigns tracks to all 250,539 guides,
since the database keeps a guide for every net from global routing. The new pin access also
picks other access points next to the new cells than the routed database's, and the held wires
then break spacing to the new vias (228 violations after the first pass, 160 of them metal
spacing on M1 and M2). The first passes can't move held wires, so 161 were left after the
third, and the passes in DRC mode cleared them by rerouting 80 held nets. Wires of type
``FIXED`` keep a net from being ripped up at all, and ``set_nets_to_route`` limits global
routing to the changed nets, but with both the first pass still loaded every wired net on every
tile, and a tenth of it took 3 minutes. No setting routes the changed nets alone.

``eco_route`` therefore routes in a scratch session of its own. It writes the database as
DEF, and the scratch session (``flow/scripts/eco_route_scratch.tcl``) makes every other net
special, with its DEF wiring as special wires of the same shapes, routes the listed nets
globally and then in detail, and writes a DEF. Pin access then covers only the pins of the
routed nets (14,557), and after one pass over the die the router works in DRC mode only. The
new wiring comes back through the wire encoder. Every other net's DEF entry must read exactly
as before, and every routed net's exactly as in the scratch session, or the proc stops.

The copy of the clock driver sits under the M2 wires of ``_03431_`` and ``_02069_``, and the
router left a short on M2 against one of them at its input through every pass. With release
rounds, ``eco_route`` routes the held nets that the violations name in a second session, which
took ``_02069_`` (6 um).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - incremental global route and ``detailed_route``
     - ``eco_route``
   * - routing time
     - 3,593 s (pin access 340 s, first pass 1,298 s, second 1,327 s)
     - 589 s (two sessions of 367 and 216 s)
   * - router violations after the first pass
     - 228
     - 24, then 23
   * - router violations at the end
     - 0
     - 1, then 0 with ``_02069_`` released
   * - held nets whose wiring changed (of 26,113)
     - 80
     - 1 (``_02069_``)
   * - wire length of the 23 changed nets
     - 227.7 um
     - 223.3 um
   * - antenna violations (``check_antennas``)
     - 0
     - 0

The times are for 2 threads. The held nets were compared by their DEF entries before and after,
and 26,112 read exactly as before. At 4 threads two runs of ``eco_route`` took 380 and 409 s,
and every run gave the same wiring, byte for byte. Making the 472,507 special shapes of the
held wiring takes about 20 s of each session in Tcl, whatever the thread count.

The top's clock sink stage also ran as the flow has it, on a copy of its input, with
``eco_route`` in place of the incremental global route and the router, at 4 threads. It made
the same ten drivers and 19 changed nets. ``eco_route`` took 464 s in two sessions (278 s and
182 s), released ``net7737`` and ``_08678_``, held nets that shorted on M2 with two new
drivers' nets, and held the other 17,295 nets' wiring exactly. The stage's own routing had
taken 48 minutes at 10 threads and changed the wiring of 558 other nets.

Checks and what was not checked
-------------------------------

``drt::check_drc`` on the whole partition ran out of memory, so it ran on 38 boxes around the
routed nets' wiring, each 20 um wide at most. In those boxes the routed database of signoff-4
already reads 144 violations (96 end-of-line keep-out, 26 metal spacing, 9 corner spacing among
them) that its router passed and sign-off's deck passes. The result of the incremental global
route and ``detailed_route`` reads the same 144, and ``eco_route``'s reads 3 more, all corner
spacing of 18 nm diagonal against 20 nm between a router patch and a held via, for example:

::

    violation type: Corner Spacing
        srcs: net:_08315_ net:net3002
        bbox = (77.1040, 65.9700) - (77.1070, 65.9880) on Layer M2

The router found these clean even with both nets routed in its session. Sign-off's DRC deck,
LVS, extraction and timing were not run on either result, nor ``drt::check_drc`` on the top's.

In the scratch session the held wiring keeps its shapes but not its nets' non-default rules,
so a routed net may pass a held clock net at the normal spacing, not the double spacing of the
tree's rule. A changed net is routed whole, such as ``clknet_0_clk`` here for the one pin that
the copy added. ``eco_route`` repairs no antennas, and the ECO stages remove the fill before it
and place it again after it, as they do now.

No stage of the flow calls ``eco_route`` yet. The ECO stages' scripts are stage inputs, so
putting it into them sends the top through its clock and shared ECO stages again (and, for
the shared script, the partition through its flow), which is left for the next rebuild.
