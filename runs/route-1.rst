route-1: first clock tree and routing of the partition
======================================================

``make route LEVEL=wred_partition`` (8 threads) took the placed partition through the clock
tree, global routing and detailed routing. It stopped at the fill step, so there is no
final database or GDS from this run.

Clock tree. The tree is built from ``clk`` at the middle of the west edge with BUFx12 and
BUFx8 in LVT, clock wires estimated on M5, and the SRAM clock pins on the register tree.
The clock gates' groups were balanced against the free flops in eight rounds, from up to
103 ps apart to within about 15 ps. The insertion delay to a flop is about 288 ps at SS.
Hold repair at FF, with a 20 ps margin, ran out of buffers (``RSZ-0060``, more than 5,000
buffers). With a 10 ps margin it inserted 3,173 hold buffers at 1,902 endpoints, which took
the utilization from 44% to 47%.

Routing. Global routing had no overflow (18% of the resources used, 209,351 um of wire).
Detailed routing ended with no violations after 42 minutes, and the antenna check found
nothing::

    [INFO DRT-0267] cpu time = 04:43:45, elapsed time = 00:42:07, memory = 10751.92 (MB), peak = 12947.12 (MB)
    Router violations: 0
    [INFO ANT-0002] Found 0 net violations.
    [ERROR DPL-0050] No fillers found for RVTN.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global routing
   * - WNS at SS (ps)
     - +11.0
     - -2.9
   * - TNS at SS (ps)
     - 0
     - -5.6
   * - worst hold at FF (ps)
     - +7.7
     - +6.8
   * - utilization
     - 47%
     - 47%

The worst setup path is still the commit loop, now from ``u_port_engine.loop_p7`` to
``port_commit[44]``. Its select register drives four levels of buffers (about 115 ps)
before the 2:1 select. Duplicating ``loop_p7`` for each slice of the state word would take
those buffers off the loop, and is the RTL change that this run calls for.

Causes and fixes that followed:

- The fill step named no filler masters for the RVT rows, so the filler list must name the
  kit's fillers by flavour.
- The scan stitching had removed the tie cell that synthesis shares among all constant
  inputs, which left the banks' spare write-data bits undriven. It was fixed, and the
  partition is being rebuilt from global placement.
- 3,173 hold buffers is a tenth of the partition's cells. Most hold endpoints are scan
  inputs between neighbouring flops on different branches of the tree, and the partition's
  utilization of 47% leaves little room for the final revision's 8% within 48%.

Not reached in this run: fill, extraction, the final netlist, GDS, and sign-off.
