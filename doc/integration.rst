Integration notes
=================

Campbell-WRED is delivered as one hard block, ``wred_top``, with the eight copies of
``wred_partition`` inside it. The chip sees only the top. This page covers what the chip
needs to place, power, clock and time it. The behaviour at the pins is in the interface
specification (Campbell-WRED interface).

Views
-----

``make handoff`` builds the views of both levels of both revisions from a clean checkout
into ``build/handoff/base/`` and ``build/handoff/final/``. The top's views are the ones that
the chip uses. The partition's are delivered because the top's timing view does not cover
paths inside a partition, and a flat run needs both netlists.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing, one file per corner
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
   * - netlist
     - ``LEVEL.v``
   * - parasitics, for every corner, since the kit has one set of extraction rules
     - ``LEVEL.spef``
   * - constraints by mode and corner, as sign-off read them
     - ``LEVEL_MODE_CORNER.sdc`` (``func`` and ``shift``; ``slow``, ``typical`` and ``fast``)
   * - pin list
     - ``LEVEL_pins.csv`` (name, direction, edge, layer, position)

The constraints are the ones that sign-off judged. Port budgets count from the mean clock
arrival at the block's registers (Port budgets, below), and each SDC names one register near
that mean as the reference pin of every port delay. Sign-off reads the SDC in one session for
each corner and takes the register nearest the mean at that corner, so the reference can
differ between corners. The files are the ones that ``signoff run``
writes for each mode and corner in its run of ``make signoff``, and ``make handoff`` takes
them only from a run of the same database and constraint files. Use the file of the corner
being timed. The flow's own ``7_final_MODE.sdc`` comes from one session with both corners
loaded, in which a single register serves both, and it is not handed off.

These files are in ns and fF, as their first line (``set_units``) declares, while the kit's
Liberty is in ps. OpenSTA and OpenROAD only check ``set_units`` against the libraries, so
give ``set_cmd_units -time ns -capacitance fF`` before ``read_sdc``.

Each revision (base, and final with idle decay) has its own set. The outlines and pins of
the two revisions are the same, and the top's own cells stand in the same places (the final
top adds one hold buffer and changes some cells' flavours, run top-final-route-1), so the
final revision drops into the base revision's slot on the chip.

The timing views are of func mode. A partition's view keeps setup and hold checks on its
scan inputs, which the low scan enable disables at the first flop of each chain, so a run
that times the top on the partition's views should drop them in func mode, as the top's
own constraints do where a partition is a view. At FF the partition's view reads 4 to 8 ps
more hold slack on its outputs than its netlist and parasitics do flat (doc/plan.rst, Clocks
and modes): the top keeps 9 ps of extra hold margin at the registers that partition outputs
feed, and a run that times the top on the partition's views should allow the same. The
SRAMs' timing and power are the kit's estimates (typical view only, derated by 10% at every
corner), so every figure that involves an SRAM is an estimate.

Placement and power
-------------------

The block is placed in R0. Its routing uses M1 to M7 and its power pins are M7 straps, to
which the chip's grid connects from above. The block's static IR-drop budget, from its M7 pins to
a partition's cells, is 3% of the supply on each rail. Since the drops of the two levels
add, the top takes 1.5% from its pins to the partitions' pins and each partition 1.5% from
its pins to its cells. Sign-off puts the base revision at 896.9 mW at TT and 111.0 mW for
each partition. The top's own drop is 0.64% of VDD and 0.61% of VSS (run make-signoff-2),
and a partition's cells sit a further 1.21% below its pins (run make-signoff-3), so the
block's drop is about 1.85%. The chip's grid down to the block's M7 pins comes on top of
that.

All sixteen streams are on the south edge, pipe 0 at the west end, each pipe's 79 pins
together in the order of the interface's pin list. The queue manager should sit south of
the block. Clock, reset and test pins are on the west edge.

Clocks and reset
----------------

``clk`` is the 1.0 GHz core clock and ``scan_clk`` the 100 MHz scan shift clock. They meet
in one clock mux at the west edge, selected by ``test_mode``, which must be held at 0 in
functional use. The timing views count from the clock pins, with the block's own insertion
delay inside them.

``rst_n`` is synchronous and active low, sampled at every rising edge of ``clk``. It has a
550 ps input budget. Because every pipe's ready is cleared from the first reset sample, the
chip must deliver ``rst_n`` as a timed synchronous signal, not an asynchronous one. After
``rst_n`` rises, the block sweeps its memories, and ``event_ready`` is first high at the
262nd edge after the first edge that samples ``rst_n`` high.

Port budgets
------------

Every port is registered inside the block. Stream inputs and ``decision_ready`` may arrive
up to 400 ps after the clock edge at the block, and stream outputs are valid up to 450 ps
after it. Reset and test pins have 550 ps both ways, and ``scan_enable`` is timed with that budget
against ``scan_clk`` in shift mode. These budgets count from the mean
arrival of the clock at the block's registers, which the timing views give.

Test
----

The block has eight scan chains, ``scan_in[c]`` to ``scan_out[c]``, each through one
partition's four chains and a share of the top's registers. ``scan_enable`` and
``test_mode`` reach every scan flop and clock gate without a register. The chains invert
at every flop, since the kit's scan flop has only an inverted output, so the expected data
at ``scan_out`` depends on each chain's length, which is written with the netlist.

Final revision
--------------

The final revision adds idle decay (Campbell-WRED interface, Final revision: idle decay) in
the same outlines, with the same pins and the same top cells in the same places. Two
partition registers are new: 0x05 sets the decay interval (reset value 0, 256-slot
intervals) and 0x06 reads the interval number. For the chip, one rule is new: the queue
manager must leave each pipe at least 1,024 idle slots (2,048 in a configuration of more than
1,024 subscribers) in every 1,000 consecutive decay intervals, not counting the slots that
configuration takes, so that the scrub renews every entry's stamp before it can alias. A pipe
at its line rate always does. Software that needs the phase of the intervals reads register
0x06.

The final partition is larger (25,709 synthesized cells against 22,020) and stands at 49.3%
utilization in the frozen outline (run final-3), against the 48% that its budget allows. It
has a lighter clock tree than the base partition, whose clock arrives about 17 ps later at
SS (226 ps against 209 ps); its timing views carry that. Its own run gives it 110.3 mW,
against 111.0 mW for the base partition (run final-3).

Open
----

The base revision signs off at both levels (runs make-signoff-2, make-signoff-3 and
make-signoff-4, the third rebuilt from an empty build folder and the fourth judged by the
machine's signoff 1.6d, all with the same figures): setup +5.7 ps at SS and hold +0.7 ps at FF
at the top, port registers within 44.0 ps of the mean clock arrival, and flat timing across
the hierarchy passes with +1.9 ps of hold. Its views are those of a signed-off block. The
final partition passes every check but one: it misses its utilization budget (49.3% against
48%) after four attempts. The final top on that partition: its runs failed in turn on the partition's view, on routing
at the final partition's grown obstructions, in its ECO's router (DRT-1231), and, with an ECO
that routed only its own nets, on corner spacing and on the new cells' supplies. Its ECO now
routes every net afresh and a hold pass repairs hold on that wiring (run top-final-route-6);
make-signoff-5 then failed it on frozen placement alone, one cell moved two sites, with setup
+8.4 ps, hold +7.8 ps, routing, DRC, LVS and IR passing. With every base-top cell held in place
in the hold pass (run top-final-route-7) the final top is SIGNOFF OPEN, open only on its levels
check, which follows the final partition (run top-final-signoff-4: frozen pins, pin order,
outline and placement pass; setup +9.3 ps, hold +8.2 ps). With final-2's partition the final top was open only on its levels check,
and its flat timing passed (+3.6 ps of hold, run make-signoff-2). The final revision's views are complete and timed, but not signed off.
