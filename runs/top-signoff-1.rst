top-signoff-1: the routed top to GDS, and its first full sign-off run
========================================================================

``make gds LEVEL=wred_top THREADS=8`` took the routed top of top-route-1 through the ECO stage
with its repairs off (top-eco-1 gives the reason), the final stage and the GDS. Then
``signoff run signoff/wred_top.toml -j 14 --out build/signoff/wred_top --record`` judged
it, on the partition's views and GDS from route-3 and the partition's run signoff-2. The
run took 39 minutes, 2,341 s of which in drc.

Verdict: ``SIGNOFF FAIL wred_top``, 23 checks passed. Equiv, rtl, ir, slack, clocks and
electrical failed. Every failed item is on the pending list (``signoff/pending``), and a
second full run with that list (``--out build/signoff/wred_top_open``) is recorded below.

Final stage
-----------

21,099 standard cells of the top's own (10,921 buffers, 4,786 flops, 153 clock gates,
1,867 inverters, 3,372 logic cells), LVT 38.0%, RVT 61.4%, SLVT 0.7%, and 8 partitions. The
stage's own timing on the extracted top: -7.3 ps setup (TNS -9.0 ps), -25.9 ps hold (TNS
-1,985 ps), 33 slew misses.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -2.7 ps at SS (1 of 10,637 endpoints: ``pipe0_event_data[50]`` to
       ``pipe7_event_ready``), +138.2 ps at TT, +221.2 ps at FF; hold -23.9 ps at SS (22
       endpoints), -21.9 ps at TT (80), -25.9 ps at FF (179) in func, the same in shift
       (186 at FF). The worst hold paths are scan paths into ``SI`` pins between clock
       regions: ``u_edge_5`` decision FIFO entry to ``pipe5_decision_data[12]`` at SS,
       ``u_edge_3`` FIFO entries at FF.
   * - electrical
     - 33 pins over the 320 ps slew limit at SS (up to 507 ps on ``place3077/A``), 20 at
       TT, 15 at FF, in both modes; no capacitance miss
   * - clocks
     - skew 91.9 ps, latency 589.6 ps; port registers within 55.3 ps of the mean at SS
       against 50 (1 of 869 over, ``u_edge_5.u_decision_fifo.count[3]`` at 517.6 ps against
       572.9); clock-pin slew 98.0 ps at TT against 60 on 5 of 4,786 pins
   * - equiv, rtl
     - 8 of 944 partition inputs differ: ``u_partition_N/scan_in[0]``. The RTL ties each to
       the top's ``scan_in[N]`` port; the stitching puts the top's own flops of chain N
       ahead of the partition's first chain, so in functional mode the pin carries a
       flop's output. ``[[inserted]]`` can name only the level's ports, not a partition's
       pins (tried: "matches no port of the final netlist").
   * - ir
     - static drop 1.77% on VDD (12.4 mV) and 2.13% on VSS (14.9 mV) against 1.5%, inside
       ``u_partition_1``'s outline, with the top's grid fed over its 41 M7 pin shapes
   * - drc
     - 0 violations in 326 of the die's 1,628 windows; 122,871 markers in 15 rules that
       stock blocks break too, not judged
   * - lvs
     - pass (metal and vias traced to the cells' pins; the partitions are not checked
       inside at this level)
   * - levels
     - pass, on the partition's run signoff-2 and the same GDS
   * - power
     - 898.5 mW, 888.8 mW of it the eight partitions' (111.1 mW each, from their own run)
   * - bench, coverage, mutants
     - pass: 1,000 events per kcycle, 13 cycles event to decision, 14 cycles configuration
       response; lines and branches 100%; mutants 100% and control mutants 85%
   * - routing
     - 0 router violations, 272,203 um of wire, 203,705 vias
   * - size
     - 10,287 cells synthesized, 21,099 placed; all levels 179,195 cells

Why each miss stands
--------------------

- Hold, setup and slew: the top's ECO repairs nothing in this revision, since its router
  stopped on a pin without access points after rerouting the whole top (top-eco-1). The
  same repairs must come before detailed routing at the next top build: the hold misses
  come from clock regions whose arrivals differ by 50 to 100 ps on extracted parasitics,
  and the slew misses from two-pin nets of about 174 um on M3, which the global route's
  estimate passed.
- Port skew and clock-pin slew: the region trees were balanced on placement estimates.
- Equivalence: the scan stitch order at the top.

The run's mutation check drew three survivors among the control mutants. Each was run again
on a copy of the sign-off's mutated netlist with the full bench (12 runs each, all pass) and
traced in the RTL. Mutant 105 (``loop_profile_p7`` stuck at 0 in ``u_partition_0``'s
subscriber engine) needs a profile write followed one slot later by an event on the same
entry. Partition 0 takes only pipe 0, whose ready stays low until a configuration response
is in its decision FIFO, so its next event comes 12 slots after the write at the earliest
(counted from the RTL), when the read already sees it. In a copy of the RTL, the same select
held at 0 in partition 1's subscriber engine, partition 2's VLAN group engine or partition
3's port engine fails the bench's ``config_state`` test (a profile read after the write
returns 0 instead of 1). Mutants 94 and 95 (a subscriber bank's read enable,
``curve_enable``) only add memory reads whose data no output uses.
- IR drop: the top's grid.

Second run with the pending list
--------------------------------

``signoff run signoff/wred_top.toml -j 14 --out build/signoff/wred_top_open``, on the same
databases with the twenty rows of ``signoff/pending``: ``SIGNOFF OPEN wred_top``, 24 checks
passed (drc in 2,657 s, again with 0 violations) and the same six open, each item on the
list. It ran no ``--record``.

Own checks
----------

``make own-checks`` (``scripts/signoff.mk``) on the final databases of both levels and the
sign-off runs signoff-2 and top-signoff-1:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation, partition (final netlist)
     - pass: four chains of 1,267 flops, 64 bits each after exactly the chain's length (40 s)
   * - scan shift simulation, top (final netlist, the partition's final netlist in each place)
     - pass: eight chains of 5,666 or 5,667 flops, each through its partition's four chains,
       64 bits each (Icarus, 1,396 s)
   * - four-state simulation
     - pass on the RTL (every pipe ready at cycle 266, 614 cycles) and on the partition's
       synthesized netlist
   * - flat timing at SS
     - fail: worst setup -2.7 ps (the port path that sign-off also reads,
       ``pipe0_event_data[50]`` to ``pipe7_event_ready``), total -2.7 ps; across the
       partitions' edges +6.7 ps (``partition_request_data[20]`` to partition 7's
       configuration endpoint)
   * - flat timing at FF
     - fail: worst hold -25.9 ps (the top's scan paths that sign-off also reads), total
       -1,829.6 ps against sign-off's -1,830 ps on the top alone, so the partitions' own
       paths add no hold miss in the flat netlist; across the partitions' edges +8.2 ps
       (``u_partition_1`` configuration response to the top's ``response_data[29]``)
   * - targets
     - pass: partition 41.0% at the floorplan, 46.8% routed, 95.04 x 168.48 um (1.77:1), SLVT
       2.9%; top 439.78 x 360.72 um (1.22:1), widest channel 12.00 um, SLVT 0.7%. Reported,
       not judged: partition insertion 177.0 to 238.5 ps at SS and 101.9 to 142.1 ps at FF;
       top insertion 483.9 to 617.9 ps at SS and 218.7 to 425.3 ps at FF

The flat timing script changed in this run in two ways. It read the flow's SDC, whose port
budgets count from the register nearest the mean clock arrival. In the flat netlist those
are mostly the partitions' registers, and the reference moved to a partition register 25
ps later, which read -28.0 ps on the same port path. It now reads the top's sign-off
constraints for the corner (``timing/func/SS`` and ``FF/effective.sdc``), so its port
budgets are sign-off's. And ``report_checks -through`` the 1,200 boundary pins had not
ended after 35 minutes at SS, and the worst crossing now comes from the slack of each boundary
net's leaf pins beyond the edge, and both corners together took about seven minutes. The check of
unannotated drivers prints about 4,000 warnings of an object ``NULL`` not found: they come
from drivers whose output has no net at all (the tree builder's ``clkload`` cells, unused
SRAM outputs), which it counts among the 4,749 drivers without loads. Some of those are leaf
clock buffers of the top whose net has no load left, such as
``clkbuf_leaf_12_clock_region_south_1_clock``.
