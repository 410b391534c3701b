top-signoff-2: full sign-off run of the routed top before its ECO
=================================================================

The ECO stage of top-route-2 found misses on extraction and sent the router over the whole
top again, which would not end in time for a sign-off run in this session. The routed
database before the ECO was therefore taken through the final and GDS stages into a folder
of its own (``build/wred_top_routed``, the same scripts with ``5_2_route.odb`` as the ECO's
output), and ``signoff run`` judged it with a copy of ``signoff/wred_top.toml`` whose files
point there (``-j 6``, beside the ECO's router, 76 minutes). That copy is not part of the
repository, and the run was not recorded in ``runs/signoff.csv``. It gave ``SIGNOFF FAIL
wred_top`` with 23 checks passed. Against the pending list of top-signoff-1, equiv, rtl,
ir and electrical failed only because nothing failed under their rows any more, and record
failed because the recorded figures are top-signoff-1's.

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-1
     - top-signoff-2
   * - slack
     - setup -2.7 ps at SS (1 endpoint), hold -25.9 ps at FF (179 endpoints), -23.9 ps at SS
     - setup -6.6 ps at SS (8 of 10,621 endpoints), hold -15.8 ps at FF (115 endpoints in
       func mode, 133 in shift mode), -0.1 ps on one input port in shift mode at TT; hold
       +13.0 ps at SS and +0.8 ps at TT in func mode
   * - electrical
     - 33 slew pins up to 507 ps
     - no miss, 281 ps the highest
   * - clocks
     - port registers within 55.3 ps (1 over), 5 clock pins at 98 ps at TT
     - port registers within 69.3 ps at SS (113 over) and 54.1 ps at TT (49 over); 24 clock
       pins up to 106 ps at TT
   * - ir
     - 2.13% on VSS, 1.77% on VDD
     - 0.63% on VDD, 0.60% on VSS
   * - equiv, rtl
     - the partitions' ``scan_in[0]`` differ
     - pass
   * - drc
     - pass
     - pass
   * - power
     - 898.5 mW
     - 896.7 mW
   * - lvs, routing, structure, crossings, sdc, constrained, exceptions, bench, gatesim,
       coverage, mutants, macros, grid, placement, size, design, levels, goals, lock
     - pass
     - pass

Setup fails on the configuration response's path from ``u_edge_5.response_valid`` to
``u_edge_0``'s decision FIFO, about 270 um, and hold at FF on paths between the top's
regions (``u_edge_6.request_valid`` to ``partition_request_valid``, FIFO words to the
decision output registers).

Clock arrivals on the extracted parasitics (``scripts/clock_arrivals.tcl`` on this database
and on top-signoff-1's):

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-1, SS
     - top-signoff-2, SS
     - top-signoff-2, FF
   * - partitions' registers (pin plus the view's tree latency)
     - 574.8 to 645.9 ps
     - 617.1 to 642.9 ps
     - 374.2 to 391.9 ps
   * - regions' mean arrivals
     - 587.5 to 636.4 ps
     - 599.6 to 651.7 ps
     - 377.7 to 421.1 ps
   * - the top's registers
     - 551.2 to 653.3 ps, mean 611.6
     - 556.8 to 672.1 ps, mean 632.2
     - 357.1 to 443.1 ps, mean 407.6

The partitions came within 25.8 ps of each other at SS, from 71.1. The two partitions of a
column are within 0.2 to 14.4 ps, and the columns differ by the trunk's routes, which the
balancing saw only as placement estimates. The regions were balanced at SS, also on
placement estimates, and once extracted they spread over 52 ps. At FF the south strip's
regions come 20 to 37 ps after the partitions' registers, since the top's long clock wires
and the partition's own tree scale differently between corners. That is the cause of the
hold misses at FF and of the port skew: the balancing must run on extracted-like parasitics
and at both corners, and it does not yet.

The IR drop, slew and equivalence failures of top-signoff-1 are gone, with the grid over
the partitions' centre lines, the nets buffered by length and the chains that keep the
RTL's scan links.

Flat timing across the hierarchy
--------------------------------

``make flat-timing`` on this run's netlists and parasitics (with the partition's from
signoff-3) fails. Hold at FF reads -15.8 ps, as sign-off, and +1.2 ps across the partitions'
edges. Setup at SS reads -69.9 ps, from ``scan_in[7]`` through four repeaters and five of
the partition's input hold buffers to the first flop's ``SI`` in ``u_partition_7`` (and
-23.9 ps from ``scan_in[6]``), then the -6.6 ps that sign-off found. Across the edges setup
has +51.1 ps. OpenSTA keeps the ``SI`` checks in func mode, although their Liberty
condition (``when (D * SE)``) is false while the scan enable is held low. The partition's
scan input therefore has a 1 ns check from the west edge in the flat run that the top's
flow and sign-off, which time the partition by its view with those checks disabled, do not
see. The comment above that ``set_disable_timing`` in ``flow/constraints/wred_top.sdc``
says that the case analysis covers the flat layout, and this run shows that it does not.
