top-route-2: the top rebuilt on route-4's partition
===================================================

``make gds LEVEL=wred_top`` (10 threads) rebuilt the top from synthesis on the views of
route-4, with the RTL change of the configuration decode and the flow changes of
top-trial-1: chains ordered by clock leaf and no lead flops, a clock driver beside each
partition pin and per-partition balancing, leaves of at most 40 um, repeaters on long clock
wires, nets over 100 um buffered at global route, a second hold repair after the global
route's last reroute, and the M7 straps over the partitions' centre lines.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 21 s
     - 10,724 cells of its own, 4,794 flops (8 more, the registered configuration requests)
   * - placement
     - 282 s with global placement
     - +61.3 ps at SS
   * - clock tree
     - 293 s
     - partitions' registers 670.8 to 671.8 ps at SS, regions 663.0 to 673.2 ps, after 78
       delay buffers; chains change leaf 556 times instead of 3,607
   * - global route
     - 955 s
     - no overflow; -10.7 ps setup (TNS -26.5 ps) and +10.0 ps hold after the second hold
       repair; no slew miss
   * - detailed route
     - 9,375 s
     - 0 violations after eight passes (7,978, 1,031, 722, 39, 3, 2, 2, 0)
   * - ECO
     - running at the time of this record
     - on extraction, -6.6 ps setup on 8 endpoints and -15.8 ps hold on 94; two cells
       swapped to a faster flavour and 104 hold buffers inserted, then the router reran the
       whole top

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - top-route-2
   * - the top's own cells, routed
     - 21,099
     - 17,006
   * - buffers among them
     - 10,921
     - 6,511
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 7,424
     - 2,533
   * - of these, ending on scan inputs
     - 4,901
     - 364
   * - detailed routing
     - 2 h 37 min at 8 threads
     - 2 h 36 min at 10 threads

Hold buffers fell by a factor of three, not ten. What remains sits on input ports (1,445
ending in logic, 720 on flops' ``D`` pins): the ports' minimum input delay is zero from the
registers' mean clock arrival, so each input bit needs its path to outlast the capture
register's lateness, the library hold time, 10 ps of uncertainty and the 10 ps repair
margin.

Detailed routing took as long as before at two more threads. Its first three passes, on
M2 and M3 in the south strip, are most of it, as in top-route-1, and fewer cells did not
shorten them.

The sign-off run of the routed database before the ECO is top-signoff-2.
