make-signoff-3: both revisions rebuilt from an empty build folder
==================================================================

``make signoff SIGNOFF_JOBS=4`` ran on a clean checkout of commit 3417155 (the final
partition's lighter clock tree of run final-3) on a new machine of the same kind (15 cores),
with an empty build folder, so every stage of both levels of both revisions was built. It took
15,384 s (4 h 16 min). The target exits 1: the final partition's run failed its record check,
and the final top's run was therefore not made. Both were then run again by hand, the final
top after fixes to its first stage (commits 9880d6e and 95be3be, merged into main), as below.

Builds
------

Stage times at the levels' own thread counts (8 for the partitions, 10 for the top):

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to global route
     - detailed route
     - ECO stages
     - final, GDS, views
   * - ``wred_partition``
     - 389 s
     - 977 s
     - 49 s
     - 147 s
   * - ``wred_top``
     - 580 s
     - 3,303 s (7,830 violations in the first pass, 0 after the eighth)
     - 5,259 s (clock sinks 1,915 s, clock balance 570 s, shared ECO 2,206 s, flavour passes
       568 s)
     - 145 s
   * - ``wred_partition_final``
     - 468 s
     - 1,352 s
     - 74 s
     - 248 s

The base partition and the base top came out with the figures of make-signoff-2 to the
tenth of a ps and the cell (route-4's partition, top-route-6's top): the flow repeats on a new
machine at the same thread counts. The final partition came out as in final-3.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold at FF
     - other figures
   * - ``wred_partition``
     - SIGNOFF PASS, 28 passed
     - +23.3 ps
     - +1.8 ps
     - 46.02%, 111.0 mW, IR 1.21%, port registers within 8.0 ps, mutants 29 of 30
       (control 15 of 20), coverage 100% and 100%
   * - ``wred_top``
     - SIGNOFF PASS, 29 passed
     - +5.7 ps
     - +1.9 ps func, +0.7 ps shift
     - port registers within 44.0 ps, clock-pin slew 50.0 ps, 896.9 mW, IR 0.64%, mutants 30
       of 30 (control 17 of 20), DRC and LVS pass
   * - ``wred_partition_final``, in the make run
     - SIGNOFF FAIL, 27 passed, failed on record, open on goals
     - +16.1 ps
     - +4.0 ps
     - record: cell area 4,233.3 um2 and power 110.3 mW against final-2's recorded 4,366.7
       um2 and 112.9 mW (2% allowed); goals: utilization 49.34% against 48%
   * - ``wred_partition_final``, again with ``--record`` (``-j 8``, 1,157 s)
     - SIGNOFF OPEN, 27 passed, open on goals
     - +16.1 ps
     - +4.0 ps
     - utilization 49.34% (pending), frozen passes, port registers within 9.1 ps, clock skew
       29.7 ps, 110.3 mW, IR 1.21%, mutants 29 of 30 (control 16 of 20), coverage 100% and
       99.5%
   * - ``wred_top_final`` as the make run built it, with ``--record`` (``-j 14``, 1,085 s)
     - SIGNOFF FAIL, 27 passed, failed on macros, open on levels
     - 
     - 
     - macros: the layout's view of ``wred_partition`` has obstructions up to (94.163,
       167.423) um on every layer, the final partition's LEF up to (94.259, 167.639) um
   * - ``wred_top_final`` rebuilt from its first stage on commit 9880d6e (596 s), with
       ``--record`` (``-j 14``, 1,178 s)
     - SIGNOFF FAIL, 27 passed, failed on routing, open on levels
     - +4.3 ps
     - +3.6 ps func, +2.4 ps shift
     - routing: 59 violations (shorts on M2 to M5, spacing and end-of-line rules on M4 and M5)
       between top wires and the final partition's obstructions, at the right and top edges
       of the partitions; macros, frozen, DRC (on the deck's draw of windows) and LVS pass;
       port registers within 43.9 ps, 891.3 mW, mutants 30 of 30 (control 18 of 20)
   * - ``wred_top_final`` rebuilt from its first stage on commit 95be3be (run
       top-final-route-4, stopped in the shared ECO after 2,521 s)
     - not judged: no final top was built
     -
     -
     - first stage 967 s (90 nets routed again, 0 router violations, 943 s of it the scratch
       session at 10 threads); then the shared ECO read one hold endpoint at -0.1 ps, added 70
       hold buffers for 71 endpoints under its 5.27 ps margin, and its router over the whole
       top stopped with DRT-1231 (no access point on the SE pin of
       ``u_edge_0.u_decision_fifo.gen_entry[13].word[13]``) at 465 violations

The verdicts::

    SIGNOFF PASS wred_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wred_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL wred_partition_final (not signed off): 27 passed; failed: record; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF OPEN wred_partition_final (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL wred_top_final (not signed off): 27 passed; failed: macros; open: levels; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF FAIL wred_top_final (not signed off): 27 passed; failed: routing; open: levels; not applicable: lock, antenna, rebuilt, faults, record

The lock check was not applicable in the clean checkout, which has no copy of the
specification's limits beside it. ``signoff run --only lock`` in a checkout of the same
commit that has one passed for all four configurations (2, 2, 1 and 1 items).

Causes and fixes
----------------

- Record. The final partition's figures in ``runs/signoff.csv`` were final-2's. The lighter
  tree of final-3 moved its cell area by 3.1% and its power by 2.3%, and the record allows 2%.
  The run with ``--record`` wrote the new figures, which are committed with this record.
- The final top's run was not made. ``make signoff`` let a top's run depend on its
  partition's run as a make prerequisite, so a partition run that failed stopped it. Since
  commit 9880d6e a run without SIGNOFF PASS is listed in ``build/signoff/not_passed`` and the
  runs that follow it go on; the target still fails at the end.
- Macros. The final top starts from the base top's database, which holds the LEF view that
  each master was read from, and its partition master kept the base partition's obstructions.
  With final-2 the two partitions' obstructions were the same; the lighter tree of final-3
  puts cells further out, and the final partition's LEF obstructs up to 96 nm further in x and
  216 nm further in y. OpenDB can't remove a master's obstructions, so the final top's first
  stage (``flow/scripts/wred_top/final_views.tcl``) now writes the base top as DEF and reads
  it back with the final partition's LEF, and stops unless the database read back has the
  base top's counts of instances, nets, wired nets, wire entries, special net shapes, ports
  and placement statuses, and the final partition's obstructions. Its first version stopped
  there, since DEF has no LOCKED status and gave the 13,390 cells that the base top's ECO left
  LOCKED a FIXED status; they are locked again. The stage took 4 s, and the final top's shared
  ECO (46 s, nothing to repair: setup +6.0 ps, hold +2.7 ps on the flow's extraction) and
  flavour passes (404 s) followed as before.
- Routing. With the final partition's LEF in the database, the routing check saw what the
  stale view had hidden: the top's wires were routed against the base partition's
  obstructions, and 59 of their shapes now touch or come too near the final partition's,
  in the strips by which those grew. Since commit 95be3be the first stage finds every top net
  with a wire, via or patch on an obstructed layer in such a strip (from the old edge to the
  new one, widened by 0.3 um for the spacing and end-of-line rules) and routes those nets
  again with ``flow/scripts/eco_route.tcl``, every other net held. On a scratch copy at 6
  threads that found 90 nets, among them every net that the check named, and routed them
  with 0 router violations in 1,388 s, every other net's wiring unchanged.
- Still open: the shared ECO's handling of DRT-1231 (``flow/scripts/eco.tcl``) looks the
  stopped instance up with the escapes of its name stripped, while the database keeps them
  (``gen_entry\[13\]``, in the base top as in the final one), so it found no instance and
  stopped with a Tcl error (invalid command name "NULL") instead of destroying that
  instance's nets' wires and routing again. The fix is to look the name up as the router
  prints it; the script is shared by every level's ECO stage, so the fix rebuilds both
  signed-off base levels, which did not fit in this session. Why the router found no access
  point on that pin after the rerouted nets and the new hold buffers was not found.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - final revision
   * - scan shift simulation
     - pass, partition's 4 chains and the top's 8
     - pass, partition's 4 chains and the top's 8
   * - four-state simulation
     - pass, RTL and the partition's netlist
     - pass, RTL and the partition's netlist
   * - flat timing, setup at SS
     - pass, +5.7 ps (+67.1 ps across the partitions' edges)
     - not run yet (it reads the final top's run)
   * - flat timing, hold at FF
     - pass, +1.9 ps (+8.3 ps across the edges)
     - not run yet (it reads the final top's run)
   * - targets
     - pass
     - fail: partition utilization 49.3% against 48%; the rest pass

The base revision's own checks ran in the make run. The final revision's ran in it too, and
failed on flat timing and targets for want of the final top's run, and were not run again,
since no final top was built on commit 95be3be. The targets row above is from the make run, where
the utilization row reads the final partition's database and needs no sign-off run.
