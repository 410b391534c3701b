final-1: the final revision's partition to global route
=======================================================

``make gds abstract LEVEL=wred_partition REVISION=final`` built the final revision's
partition from the base RTL with ``eco/rtl.patch`` and ``eco/bench.patch`` applied to a copy
(``build/final_src``), in the frozen outline, with the same scripts as route-4. It ran at a
lower priority beside the top's detailed routing and was stopped after global route, so
that the top's router had the cores. The patch was the one of 02:35; later versions of it
were not built.

.. list-table::
   :header-rows: 1

   * - figure
     - base (route-4)
     - final-1
   * - synthesized cells
     - 22,020
     - 26,439 (+20%)
   * - flops
     - 5,068
     - 5,970
   * - cell area at the floorplan, flops at their scan size
     - 3,321 um2
     - 3,990 um2 (+20%)
   * - starting utilization in the frozen outline
     - 43.0%
     - 47.3%
   * - utilization after placement
     - 44%
     - 49%
   * - utilization at global route
     - 46%
     - 51%
   * - setup / hold at global route, after repair (ps)
     - -6.4 / +7.0
     - +1.3 / -0.2
   * - hold buffers at global route
     - 965 routed
     - 1,163

The final revision misses its utilization limit of 48% by about three points. The plan
budgeted about 8% more cells (about 270 um2, two points) for the decay. Synthesis gave 20%
(669 um2): 902 more flops for the stamps, ``now`` and the scrub index carried down the
pipeline and into the history, and wider logic for the shifters and the elapsed
subtractors. Routed, the base took 46.0%, so the final would need the base at 43% or the
decay at half its present size. Neither is reached in this session.

The committed RTL patch is a later version than the one built here. The final bench passes
all twelve runs on it in an -O0 Verilator build. Synthesized with the project's script it
gives 26,494 cells and 5,940 flops, in the same range as this run.

Not run: detailed routing, the ECO, GDS and views of the final partition, the final top and
both final sign-off runs.
