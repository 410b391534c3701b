place-2: both levels placed
===========================

``make place LEVEL=wred_top`` (8 threads) builds the partition through placement, writes
its abstract LEF and its timing views (one corner per session, from ideal clocks), and then
places the top with the eight partitions as hardened blocks. Two runs in a row gave the same
figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wred_partition``
     - ``wred_top``
   * - cells after synthesis
     - 21,241 and 12 SRAMs
     - 10,282 of its own
   * - cells after placement
     - 23,026
     - 11,832
   * - flops
     - 4,893
     - 4,786
   * - clock gates
     - 23
     - 153
   * - SLVT share
     - 3.1%
     - 0.6%
   * - outline (um)
     - 95.04 x 166.32 (1.75:1)
     - 439.78 x 356.40 (1.23:1)
   * - utilization
     - 41% at floorplan, 44.0% placed
     -
   * - WNS / TNS at SS (ps)
     - +31.8 / 0
     - +39.2 / 0

The partition's worst paths are still the three commit loops (``loop_p7`` to the commit
register, about 25 stages). The top's worst paths are the queue manager inputs and the raw
``rst_n`` pin, which reach every pipe's ready and decision FIFO registers::

    Startpoint: pipe7_decision_ready (input port clocked by core_clk)
    Endpoint: u_edge_7.u_decision_fifo.count[4]$_SDFF_PN0_
                                 39.2   slack (MET)

Because every pipe's ready and ``decision_valid`` registers sample the ``rst_n`` pin
directly, up to 430 um of wire sits in a 390 ps budget. The ``rst_n`` pin was moved beside
the south channel to shorten it. The top's figures rest on partition views written from
ideal clocks and on typical-only SRAM models, so they are estimates.

The top's 4,786 flops do not all fit in the 12 um south strip, and some decision FIFOs are
placed in the vertical channels (see the layout picture).

Not checked in this run: hold, clock tree, routing, IR drop.
