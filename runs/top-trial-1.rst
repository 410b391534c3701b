top-trial-1: the top's clock, chains and repairs tried to global route
=======================================================================

Five trials of the top ran from the current flow to global route in a scratch checkout, on
the partition views of route-3, at 6 threads. None went further, since the partition was
being rebuilt at the same time (route-4). They decided the changes that the top's next build
(top-route-2) carries. The figures below are the flow's own, on placement and global route
estimates.

Scan chains by clock leaf
-------------------------

The routed top of top-signoff-1 had 7,424 hold buffers, and 4,901 of them ended on a flop's
scan input (``scripts/hold_buffers.tcl`` counts each hold buffer once, by the pins that its
chain reaches). The chains were stitched by location after global placement, so
neighbours in a chain were often clocked from different leaves or regions. The clock tree
stage now orders each chain again once the tree is built (``flow/scripts/scan_order.tcl``):
a chain keeps its flops, its first and its last, and takes the others region by region and
leaf by leaf. On the top's tree the chains changed leaf 555 times instead of 3,625. The top's
lead flops, which stood between each ``scan_in`` port and its partition, are gone, so the
RTL's link from ``scan_in[c]`` to ``u_partition_c/scan_in[0]`` stands as written.

The first trial stopped in the clock tree stage: ``repair_design`` crashed (signal 11 in
``findFlatDbNet``) on the reordered chains, in the same session. The tree and the chains are
now written to ``4_1_tree.odb``, and the repair runs in a session of its own
(``flow/scripts/cts_repair.tcl``).

Partition clock pins
--------------------

On the routed top, extraction put the partitions' registers 71 ps apart (574.8 to 645.9 ps
at SS, ``scripts/clock_arrivals.tcl`` on top-signoff-1's database). Each partition now has
a clock driver beside its ``clk`` pin, and each column's two drivers share a feed from the
tap that nothing else loads. With the drivers on the tap's own net, the lower partition of
each column came up to 71 ps late on placement estimates too (537.5 to 608.7 ps), because
its pin lay on the way to the south strip's region driver. With the feed, the balancing
loop, which now adds delay at each partition's driver until the partitions are within 6 ps
of the latest, left them 2.2 ps apart (614.6 to 616.8 ps), and the regions within 15 ps of
their mean.

Scan inputs in the partition's view
-----------------------------------

Without the lead flops, the global route read -71 ps, and after repair -99 ps, from
``scan_in[7]`` on the west edge to ``u_partition_7`` in the east column. The partition's
timing view keeps setup and hold checks on its scan inputs, because ``write_timing_model``
ignores the case analysis on the scan enable (the view came out the same with the enable
held low). The first flop's ``SI`` checks hold only ``when (D * SE)`` in the Liberty, so
the path does not exist in func mode, and the top's SDC drops those checks in func mode
where the partition is a view. Sign-off times the top by the partition's view too. Flat
timing in OpenSTA keeps the checks, as top-signoff-2 later showed.

Clock wires and the last hold repair
------------------------------------

With those changes the global route ended with two clock pins over the slew limit
(``clock_delay_*/A`` at 356 ps, a region driver 180 um below its tap, and a moved clock
gate's feed at 327 ps). The top's tree now runs ``repair_clock_nets`` with the 100 um wire
limit before the balancing, which then counts the new buffers. The shared global route
stage ended 9 ps short of hold at input ports and decision FIFO counts, since its second
slew repair reroutes the clock nets. The top repairs hold once more on the final routes
(``flow/scripts/wred_top/global_route.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - last trial
   * - hold buffers after global route
     - 5,134 from the tree stage, 7,424 routed
     - 2,689
   * - of these, ending on scan inputs
     - 4,901 routed
     - 358
   * - setup / hold at global route, after repair (ps)
     - -10.5 / +3.7
     - +6.1 / +9.9
   * - slew pins over the limit at global route
     - 0 (33 after extraction)
     - 0
   * - nets buffered by length (100 um)
     - none
     - 632

The hold buffers that remain sit mostly on input ports (1,478 ending in logic and 849 on
flops' ``D`` pins). The ports' minimum input delay is zero from the registers' mean clock
arrival, so each input bit needs its path to outlast the capture register's lateness, the
library hold time, the 10 ps uncertainty and the 10 ps repair margin. That is one to three
buffers an input bit. The last trial also took the RTL change of the configuration decode
(commit "Configuration decode registered at pipe 0's edge"), with which the path from
``pipe0_event_data`` to the far pipes' ready registers no longer shows among the worst.
