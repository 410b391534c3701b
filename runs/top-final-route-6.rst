top-final-route-6: the final top's ECO routes every net afresh, then a hold pass
================================================================================

Cause
-----

The final top's first stage reads the base top back through DEF, so that every partition takes
the final partition's LEF (flow/scripts/wred_top/final_views.tcl). DEF carries placement, wiring
and the power grid, but not the global router's guides, which the database keeps, nor the access
points that the detailed router stores in it. The base top's ECO (run top-route-6) reads a database
with the guides of every net, and its router routes every net from them: 186,093 guides, 909
violations after its first pass, none after its fifth. The final top's ECO had guides for its 140
changed nets alone (868 guides), so its router kept the wiring read back and repaired it in place:
it began at 526 violations and stopped with DRT-1231 twice on the SE pin of
``u_edge_0.u_decision_fifo.gen_entry[13].word[13]``, a register that no change touched (runs
top-final-route-4 and -5). The router raises DRT-1231 when a wire of a net ends on a pin in the
part of the die that one of its workers takes, while none of the access points that it computed
for that pin lies in that part: wiring that ends on a pin away from the access points that the
router computes afresh.

Change 1: route afresh (commit 3fc33ea)
---------------------------------------

``flow/scripts/wred_top/eco_final.tcl`` removes every signal net's wires before the router's first
run, routes every net globally with the top's layer adjustments, as the global route stage does,
and gives the detailed router up to sixteen passes. The comparison of the router's own rule check
with the base top's 206 markers is gone: it keyed markers by place, and after a route afresh they
lie elsewhere.

``make gds LEVEL=wred_top REVISION=final`` at 10 threads, on the build folder of top-final-route-5
(the first stage up to date):

- The ECO repaired the same hold miss as before (-0.1 ps, 70 hold buffers, 140 nets).
- Wires of 17,677 signal nets removed; 186,346 guides. The router: 7,940 violations after its
  first pass, then 940, 588, 29, 5, 4, 4 and 0 (48 min in all); 0 antenna violations. The stage took
  3,019 s.
- The flavour passes (6_3) then found 166 endpoints short of hold at a margin of 5.76 ps, mostly
  the port registers of ``u_edge_4`` and ``u_edge_5`` in clock region south_2: the clock wiring
  routed afresh is not the wiring that the ECO's hold repair was timed on. After the balance pass
  the flow read setup -2.7 ps and hold -10.4 ps, after the mend pass setup +4.1 ps and hold -8.4 ps
  (TNS -266.1 ps) in func mode, and the final stage's shift-mode report -19.7 ps.

Change 2: a hold pass on the new wiring (commit 8433ad2)
--------------------------------------------------------

A stage of its own, ``eco_hold`` (``flow/scripts/wred_top/eco_final_hold.tcl``), runs the top's
ECO once more on the extracted parasitics of the ECO stage's database, before the flavour passes.

A first version routed only the nets that it changed, with every other net's wires kept and their
guides taken away. On the extraction of the routed-afresh top it read setup -22.4 ps and hold
-26.3 ps before the flavour passes (whose clock balance brings setup back, as above), and
repaired with 323 hold buffers and 14 resized cells (718 nets without wires). Its router stopped
with DRT-1231 on the SE pin of ``u_edge_4.u_decision_fifo.gen_entry[15].word[6]``, ran again after
the recovery (1,781 violations after the first pass, 1,133 after the second), and stopped again
on the SE pin of ``u_edge_7.u_decision_fifo.gen_entry[15].word[3]``: DRT-1231 also stops a router
that keeps wiring of its own lineage, as in runs route-2 and top-eco-1. It was stopped.

The committed version routes every net again from the ECO stage's guides, updated for the changed
nets, as the base top's ECO does, so that the wiring stays close to the one that the repair was
timed on.

Within ``make signoff`` (run make-signoff-5, commit 8433ad2, the ECO stage up to date), the
hold pass on the extraction of the routed-afresh top read setup -22.4 ps and hold -26.3 ps, as
the first version had; its setup repair resized 15 cells (2 sized up, 13 to another flavour) and
its hold repair inserted 323 hold buffers (151 endpoints, repaired to 4.27 ps). The router: wires
of 17,446 signal nets removed, 188,541 guides, 7,827 violations after the first pass, then 966,
616, 15, 7, 5, 4, 4 and 0 (55 min); the stage took 3,429 s. The flavour passes (581 s) kept 41
balance moves, and the flow's own figures after them were setup +6.1 ps and hold +6.9 ps in func
mode (final stage: +6.1 ps and +7.8 ps; its shift-mode report -1.3 ps, which reads the gated
registers as unclocked, as the README says). The final top has 17,569 cells of its own, 7,074
of them buffers; SLVT 1.6%.

Sign-off then failed the frozen check on one cell: ``_14654_`` was at 140.076 um and is at
139.968 um (two sites west). The shared ECO locks every unchanged cell before legalization but
not the cells that its repairs resized, and one of the two that the setup repair sized up was
moved by the legalizer.

Change 3: no base-top cell moves in the hold pass (commit b6de8d0)
------------------------------------------------------------------

Before the shared script's legalization, a cell that the repairs gave a master of another width
gets its own master back, and every resized cell is locked with the unchanged ones, so that the
legalizer places only the new cells. In the rebuild (run top-final-route-7) the pass reported
"Resized cells: 2 given their own masters back for their width, 14 held in place" and inserted
the same 323 hold buffers.
The rebuild, ``make gds LEVEL=wred_top REVISION=final`` in a checkout of commit b6de8d0 on a
copy of make-signoff-5's build folder (every stage before the hold pass up to date): 188,539
guides, 7,984 violations after the router's first pass, then 955, 579, 13 and 0; the stage took
3,447 s. The flavour passes (657 s) left the flow's setup at +6.3 ps and hold at +8.6 ps in func
mode.

top-final-signoff-4: its sign-off
---------------------------------

``signoff run signoff/wred_top_final.toml -j 8`` on that final top, its levels check reading the
final partition's run of make-signoff-5 (the same partition), 06:52 to 07:31 (39 min)::

    PASS  frozen       4 of 4 items passed, 72 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN wred_top_final (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

Setup +9.3 ps at SS, hold +8.8 ps at FF in func mode and +8.2 ps in shift mode; routing 0
violations, opens and shorts; DRC, LVS, gate simulation, mutants and record pass; IR drop 0.52%
on VDD and VSS; port registers within 40.5 ps of the mean at SS and clock-pin slew 53.5 ps at
TT; 891.34 mW. The levels check is open because the final partition is (its utilization,
on the pending list).

The project's own checks on it (``make own-checks-final`` in the same checkout, about 25 min): scan
shift through every chain of both levels, four-state simulation of the RTL and the netlist, and
flat timing across the hierarchy (setup +9.3 ps at slow, hold +8.1 ps at fast, +12.5 ps across
the partitions' edges) pass; the targets fail on the final partition's utilization, 49.3%
against 48%, and pass the top's own (SLVT share, channels, aspect ratio).

What it decided
---------------

The final top on final-3's partition stands: every check of its sign-off passes but its levels
check, which stays open as long as the final partition's utilization is. What is left for a
release is one ``make signoff`` from a clean checkout at this state.
