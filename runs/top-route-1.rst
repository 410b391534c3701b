top-route-1: the top on route-3's partition, routed, with its ECO unfinished
============================================================================

``make gds LEVEL=wred_top THREADS=8`` built the top from the current RTL on the views of
the partition from route-3, with the register trees by region, the scan chains' lead
flops, the placement density of 0.45 and the relaxed layer adjustments of top-cts-2. The
outline follows the partition's and is now 439.78 by 360.72 um (1.22:1).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 18 s
     - 10,287 cells of its own, 4,786 flops, 153 clock gates
   * - placement
     - 5 min
     - +41.3 ps at SS, 11,994 cells, SLVT 0.5%
   * - clock tree
     - 261 s
     - regions within 15 ps of the partitions' registers (632.5 ps) after 54 delay buffers;
       +11.7 ps setup and +8.2 ps hold after repair, with 5,134 hold buffers reported
   * - global route
     - 549 s
     - no overflow after 14 iterations, 304,080 um; -15.7 ps before repair, -10.5 ps (TNS
       -43.9 ps) and +3.7 ps hold after, no slew miss
   * - detailed route
     - 9,441 s
     - 0 violations after seven passes; 92,573 fillers
   * - ECO
     - running
     - on extraction, -0.1 ps setup, -26.9 ps hold on 186 endpoints and 33 slew misses;
       169 hold buffers inserted; the router's first pass over them stood at 468
       violations 40% of the way through, 15 minutes in, when this record was written

The regions are balanced on placement estimates. On the global route's parasitics the
worst paths were the decision FIFOs' ``count`` registers behind ``pipeN_decision_ready``
(-10.5 ps on pipe 4), whose update takes 16 levels of logic from the port, and whose
register was clocked at 582 ps against the 674 ps that the port budget counts from. The
``rst_n`` paths of top-cts-1 and top-cts-2 are gone.

Detailed routing is the top's longest stage by far, 2 hours and 37 minutes at 8 threads.
Its passes left 7,521, 931, 584, 8, 2, 2 and 0 violations; the first three took 37, 49 and
34 minutes, mostly on M2 and M3 spacing and end-of-line rules in the densest stretches of
the strip. The last two violations, a short on M2 at a FIFO flop's pin and an M4 spacing
between a clock net and VDD, both at x = 103.7 um in the strip, took two passes of about
ten minutes each.

After extraction the ECO stage read -0.1 ps of setup and -26.9 ps of hold at FF, with 186
hold endpoints, and 33 pins over the slew limit, which the ECO does not repair (the
partition's record route-2 gives the reason).

Not run: the end of the ECO stage, GDS, the sign-off run of the top, flat timing across
the hierarchy on the top's parasitics, and the targets table on the routed top.

The routed database of this run went on to runs top-eco-1 (the ECO, stopped by the router)
and top-signoff-1 (GDS and the full sign-off run).
