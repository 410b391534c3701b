top-eco-1: slew and timing repair on the routed top, stopped by the router
============================================================================

``make gds LEVEL=wred_top THREADS=8`` took the routed top of top-route-1 through a new ECO
stage of its own (``flow/scripts/wred_top/eco.tcl``), twice. Neither attempt finished.

Parasitics
----------

The clock tree names each clock-gate feed buffer and its net alike (``clock_gate_feed_9``),
and the route stage's SPEF then lost those nets' parasitics: 1,001 ``STA-1652`` warnings
("pin clock_gate_feed_9:16 not found"). The ECO now renames the 15 such nets and extracts
again (``flow/scripts/eco_extract.tcl``). On those parasitics the routed top reads:

.. list-table::
   :header-rows: 1

   * - reading
     - setup at SS
     - hold (worst corner)
     - slew misses
   * - route stage's SPEF (top-route-1)
     - -0.1 ps
     - -26.9 ps, 186 endpoints
     - 33
   * - SPEF of the renamed nets (this run)
     - -7.3 ps
     - -25.9 ps, 188 endpoints
     - 33

The worst hold paths run from one clock region to another along the scan chains (``SI``
pins of the decision FIFO entries of ``u_edge_3``), and the worst miss reads at SS. Top
registers' clock arrivals at SS spread 551 to 653 ps over the south strip and 589 to 623 ps
over the middle channel, and the partitions' ``clk`` pins are reached at 390 to 461 ps
(``u_partition_5`` first, ``u_partition_4`` last), although the clock tree stage balanced
them on placement estimates.

The 33 slew misses are long two-pin nets from the south strip to the middle channel, up to
506 ps against 320 ps: a ``BUFx3`` drives about 174 um of M3 in a channel between columns
(5.4 kOhm and 34 fF extracted). On the global route's parasitics the same pins read 238 to
258 ps with about the same wire capacitance (27 to 34 fF), so the estimate's resistance was
about half the extracted one. The router kept the whole span on M3, the most resistive
vertical layer in the channel. Which layers the global route had given the nets was not
read. Buffering such nets by length, not by the estimated slew, would hold whichever layer
they end on.

Attempts
--------

1. Extraction in the ECO's own session, then repair. Extraction drops the router's patches,
   and the router's first pass stood at 505,984 violations 70% of the way through, and it was
   stopped. The renamed database is now written, and extracted, in a session of its own.
2. Repair on the renamed database: ``repair_design`` (15% margins) put 62 buffers on 66 nets
   and resized 2, which cleared the slew misses, and ``repair_timing`` resized 7 cells for setup
   (+8.6 ps) and inserted 299 hold buffers (no hold miss left). Each new cell was kept one
   site clear of its neighbours when legalized (361 new, 9 resized, largest move 27.1 um),
   and the wires of 721 nets were removed. The router reran the whole top: its first pass
   took 43 minutes and left 4,051 violations (mostly M2 and M3 spacing, end-of-line and
   shorts). 16 minutes into the second, at 3,137, it stopped with ``DRT-1231``, pin ``SE``
   of ``u_edge_3.u_decision_fifo.gen_entry[3].word[5]`` has no access point.

The partition's ECO met the same stop (route-2). The top's ECO therefore repairs nothing in
this revision, and the routed top goes to GDS and sign-off with its misses (run
top-signoff-1). Each router run over the top takes at least as long as its first routing,
so an ECO there costs hours however small it is.
