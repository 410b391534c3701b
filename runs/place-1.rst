place-1: first placement of the partition
=========================================

The first run of the full-size partition through detailed placement (``make place``,
8 threads) met timing at SS with almost nothing to spare, and every one of the worst paths
was the commit loop::

    Startpoint: u_subscriber_engine.loop_p7$_DFF_P_
    Endpoint: subscriber_commit[47]$_DFF_P_
        ...
        16   14.3   38.0   41.6  119.3 ^ place3922/Y (BUFx5_ASAP7_75t_SL)
        11    8.7   39.9   41.3  160.6 ^ place3921/Y (BUFx3_ASAP7_75t_L)
        ...
                                  1.1   slack (MET)

The loop starts at the distance-1 select register ``loop_p7``, which drives the 54 select
lines of the 2:1 forward mux in each engine. The placer buffered it in three levels, which
costs about 100 ps before the select, and most of the rest of the path was still in RVT
cells. The clock tree will add skew to this path, so a slack of 1 ps after placement would
not survive the tree.

Fix: timing repair after placement now works to a 30 ps setup margin (``setup_margin``
in the partition's settings), so the loop keeps room for the skew of the clock tree. The RTL could also duplicate ``loop_p7`` per bit slice to remove the buffer
tree. That change is held back until the routed timing shows whether it is needed.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS at SS (ps)
     - +1.1
     - +31.8
   * - TNS (ps)
     - 0
     - 0
   * - SLVT share of cells
     - 2.3%
     - 3.1%

Not checked in this run: hold, clock tree, routing.
