route-4: the partition with its chains ordered by clock leaf and the shared ECO
==============================================================================

``make gds abstract LEVEL=wred_partition THREADS=8`` rebuilt the partition from synthesis
with the same RTL as route-3 and four flow changes. The clock tree stage orders each scan
chain again by clock leaf once the tree is built, and runs its repair in a session of its
own. The ECO stage is now the top's: it renames nets that share an instance's name,
extracts in a session of its own, and repairs slews as well as setup and hold, with no
margin. The outline is fixed at the one frozen at RTL freeze (95.04 x 168.48 um), for the
final revision too, instead of being computed from the netlist's area. Global route buffers
nets over 100 um.

Hold buffers by class
---------------------

``scripts/hold_buffers.tcl`` counts each hold buffer once, by the pins that its chain of
hold buffers reaches. Two thirds of route-3's ended on a flop's scan input: the chains were
stitched by location after global placement, before the tree, so a chain's neighbours
often sat on different leaves, and their skew needed a buffer. Ordered by leaf, the chains
change leaf 614 times instead of 3,380, and those buffers are mostly gone.

.. list-table::
   :header-rows: 1

   * - class
     - route-3
     - route-4
   * - scan input (``SI``)
     - 1,742
     - 174
   * - logic, then a scan input
     - 206
     - 34
   * - logic
     - 451
     - 543
   * - flop ``D``
     - 113
     - 110
   * - SRAM input, alone or behind logic
     - 103
     - 104
   * - all hold buffers
     - 2,615
     - 965

The largest class left is logic on input ports' paths. The ports' minimum input delay is
zero from the registers' mean clock arrival, and the port registers sit on leaves up to 20
ps later than that mean, so each input bit needs one or two buffers. That class is not
reworked in this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - synthesized cells
     - 22,020
     - 22,020
   * - WNS / hold at global route, after repair (ps)
     - -5.7 / +5.3
     - -6.4 / +7.0
   * - detailed routing
     - 0 violations, 51 minutes
     - 0 violations, 54 minutes
   * - setup / hold after extraction (ps), route stage's SPEF
     - +21.4 / +3.4
     - +23.3 / +5.7
   * - setup / hold after extraction (ps), ECO stage's renamed nets
     - not run
     - +23.3 / +1.8
   * - standard cells, buffers
     - 27,416
     - 25,790, 3,782
   * - utilization (sign-off's figure)
     - 46.75%
     - 46.02%

The ECO stage found nothing to repair. Its parasitics, with 18 nets renamed apart from
their instances, read 3.9 ps less hold than the route stage's own extraction, which had
lost those nets' parasitics (STA-1652). The signed-off hold of route-3 (+3.4 ps) came from
sign-off's own extraction and is not affected.

Stage times at 8 threads: synthesis 43 s, global placement 251 s, placement 105 s, clock
tree 235 s, global route 537 s, detailed route 3,230 s, ECO 132 s, final 208 s, GDS 49 s,
views 134 s.

The partition's hold at FF is 1.8 ps, thinner than route-3's. Hold inside a block can read
a few ps worse in flat timing than alone, so the flat check of the top may show it. The
utilization is 0.5 points above the 45.5% that the final revision's budget needs (plan
review row R16). The sign-off run of this database is signoff-3.
