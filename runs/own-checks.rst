own-checks: the project's own scripts on the placed levels
==========================================================

The own checks (``scripts/signoff.mk``) were run on the placed databases of both levels,
before the clock trees and routing. Each was also run once on a damaged input, to see that
it can fail.

.. list-table::
   :header-rows: 1

   * - check
     - result on the placed levels
     - damaged input and what it reported
   * - scan shift simulation, partition
     - pass: four chains of 1,223, 1,223, 1,223 and 1,224 flops, 64 random bits each
       checked at exactly the chain's length (30 s)
     - a chain file with chain 2 one flop too long: 36 bits wrong; a netlist copy with one
       ``SI`` tied to 0: chain 3 ends after 1,113 flops and the simulation gets 28 bits wrong
   * - scan shift simulation, top
     - fail on the flow's netlist: 512 bits came out unknown, because the net from each
       partition's last scan output kept the name of the top's ``scan_out`` port and the
       netlist read it as the port. Fixed in the scan stitching; on a copy with the net
       renamed the eight chains of 5,491 or 5,492 flops pass (about 14 minutes)
     -
   * - four-state simulation
     - pass on the RTL (every pipe ready at cycle 266, 614 cycles, 5 s) and on the
       partition's synthesized and placed netlists
     - a decision FIFO copy without the reset of its count: ``pipeN_decision_valid`` unknown
       from cycle 15
   * - targets
     - pass: partition 95.04 x 166.32 um (1.75:1), 40.9% at the floorplan and 44.2%
       placed; top 439.78 x 356.40 um (1.23:1), widest channel 12.00 um; SLVT 3.1% and
       0.6% of cells
     - the partition's database given in place of the top's: the aspect and channel rows
       fail
   * - flat timing
     - without parasitics only, which it reports as not judged: 118.4 ps of setup slack
       overall and 774.3 ps across the partition edges
     - a missing input stops it with an error
   * - floorplan and scan targets (``scripts/check_floorplan.tcl``, run by CI)
     - pass on the placed partition
     - a settings copy with a target utilization of 0.50 and a halo of 3.0 um: the starting
       utilization and 4,308 cells or rows inside the widened halo fail

The flat timing check also found that the partition's placed netlist left the spare
write-data bits of all nine state banks undriven (90 inputs), because a change to the scan
stitching had removed the tie cell that synthesis shares among all constant inputs. The
stitching now keeps it.

Routed partition
----------------

The same scripts were run on the partition from route-2 and the top from top-cts-1:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation, partition (final netlist)
     - pass: four chains of 1,225, 1,226, 1,225 and 1,226 flops, 64 bits each after exactly
       the chain's length
   * - four-state simulation
     - pass on the RTL and on the partition's synthesized netlist
   * - targets
     - pass: partition 40.9% at the floorplan and 46.7% routed, SLVT 3.0%; top SLVT 1.1%
       after its tree. Clock figures, reported and not judged: partition insertion 175 to
       238 ps at SS on its extracted parasitics; top insertion 500 to 1,181 ps at SS on
       placement parasitics

Not run: flat timing with parasitics and the top's scan shift simulation, which need the
routed top.

Partition from route-3
----------------------

``make scan-sim xprop-sim`` on the partition from route-3 and the top placed in
top-route-1, after the RTL changes of review rows R12 to R14:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation, partition (final netlist)
     - pass: four chains of 1,267 flops, 64 bits each after exactly the chain's length
   * - scan shift simulation, top (placed netlist, partition's final netlist in each place)
     - pass: eight chains of 5,666 or 5,667 flops, each starting at the top flop beside its
       scan input and then running through its partition's four chains
   * - four-state simulation
     - pass on the RTL and on the partition's synthesized netlist. The top's check now
       expects ready and ``decision_valid`` low from the second edge of a reset, as the
       specification does since R14; with the old expectation it failed at cycle 1

Not run: flat timing with parasitics and the targets table, which need the routed top.

On the routed levels after the top's clock ECO
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base revision (top-signoff-3, signoff-3)
     - final revision (final-2, top-final-signoff-1)
   * - scan shift simulation
     - pass, partition and top
     - pass, partition (four chains) and top (eight chains of 6,313 or 6,314 flops)
   * - four-state simulation
     - pass, RTL and netlist
     - pass, RTL and netlist
   * - flat timing
     - fail: setup -0.3 ps at SS, the path that sign-off fails; hold +2.0 ps at FF
     - not run, since the final top's sign-off run had not ended
   * - targets
     - pass (SLVT share 1.8% at the top)
     - fail: partition utilization 50.2% against 48%
   * - final top's database against the base top's (``make frozen-top``)
     -
     - pass, equal byte for byte; fails against the base top's database from before the
       clock ECO

On the rebuilt top
------------------

``make own-checks`` on top-route-3 and signoff-4:

.. list-table::
   :header-rows: 1

   * - check
     - base revision (top-signoff-4, signoff-4)
   * - scan shift simulation
     - pass, partition (four chains, 30 s) and top (eight chains, 981 s)
   * - four-state simulation
     - pass, RTL and netlist
   * - flat timing
     - fail: setup +6.4 ps at SS (as sign-off), hold -3.6 ps at FF across the partitions'
       edges (``u_partition_6`` ``config_response_data[16]`` to ``response_data[118]``),
       -69.8 ps in all
   * - targets
     - pass

The final revision's own checks were not run on this build.

On the top that signs off
-------------------------

``make own-checks`` on top-route-5 (run top-signoff-6) and signoff-4, and the same with
the final revision's folders (run top-final-signoff-3 and final-2):

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - final revision
   * - scan shift simulation
     - pass, partition (four chains, 11 s) and top (eight chains, 725 s)
     - pass, partition (four chains) and top (eight chains)
   * - four-state simulation
     - pass, RTL and netlist
     - pass, RTL and netlist
   * - flat timing
     - fail: setup +4.5 ps at SS (as sign-off), hold -0.4 ps at FF on four paths from
       ``u_partition_6`` ``decision_data`` registers to the top's ``return_data`` registers,
       -1.2 ps in all
     - fail: setup +4.5 ps at SS, hold -2.8 ps at FF on one path, ``u_partition_6``
       ``config_response_data[0]`` to ``response_data[102]``
   * - targets
     - pass
     - fail: partition utilization 50.2% against 48% (the pending goal)
   * - ``make frozen-top``
     -
     - pass, the final top's database equals the base top's byte for byte

Both flat timing misses are on paths from a partition's output register to a top register,
where the top's flow and sign-off read the partition's timing view and keep the clock ECO's
hold margin, and flat timing reads the partition's own clock tree and output path a few ps
faster. They stay open.

In run make-signoff-1
---------------------

``make signoff`` ran the own checks of both revisions after its sign-off runs, on the top of
top-route-6 and the final top of top-final-route-1 (runs/make-signoff-1.rst):

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - final revision
   * - scan shift simulation
     - pass, partition (four chains) and top (eight chains)
     - pass, partition (four chains) and top (eight chains)
   * - four-state simulation
     - pass, RTL and netlist
     - pass, RTL and netlist
   * - flat timing
     - pass: setup +5.7 ps at SS, hold +1.9 ps at FF, +8.3 ps across the partitions' edges
     - pass: setup +4.3 ps at SS, hold +3.6 ps at FF, +8.6 ps across the edges
   * - targets
     - pass
     - fail: partition utilization 50.2% against 48% (the pending goal)

The flat hold misses above are closed by the top's extra hold margin at registers fed by
partition outputs (run top-route-6). ``make frozen-top`` is gone: the final top is no longer
the base top's database, and sign-off's own frozen check now judges it and passes.
