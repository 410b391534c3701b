Campbell-WRED plan
=================

Campbell-WRED is the admission block of the traffic manager. For every enqueue it decides
whether the packet is admitted, by weighted RED at three levels (subscriber, VLAN group and
port), and for every enqueue and dequeue it keeps each level's occupancy and averaged
occupancy. The block serves eight 200 Gb/s pipes at 1.0 GHz, one event per cycle on each.
What is seen at the pins and in the registers is specified in the interface document
(Campbell-WRED interface). This page is the implementation plan: levels, pipeline,
memories, clocks, floorplan, power and the budgets behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - planned size
   * - partition
     - ``wred_partition``
     - one pipe's intake, three level engines, merge, configuration endpoint, 12 SRAMs
     - 25,000 cells
   * - top
     - ``wred_top``
     - eight partitions ``u_partition_0`` to ``u_partition_7``, edge pipelines, decision
       FIFOs, configuration packet decoder, reset pipeline, clock mux
     - 12,000 cells of its own

The partition is hardened once and placed eight times. Its RTL has one parameter,
``SUBSCRIBERS`` (1,024; 512 to 2,048 are accepted), and the subscriber banks follow from it
as ``SUBSCRIBERS / 128``. With 1,024 subscribers each partition has 8 subscriber banks, one
VLAN group bank and three curve memories, 96 SRAMs in all.

Partition pipeline
------------------

Stages count from the partition's input register, and one event or configuration
operation enters in every cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - P0
     - input register
   * - P1
     - decode, range check, hazard tags; the state banks sample the read address and the
       port state is taken from its flops
   * - P2
     - state read data registered after the 8:1 bank mux
   * - P3
     - curve memories sample ``{profile, color}``
   * - P4
     - curve word registered; scaled average less minimum; compare with maximum
   * - P5, P6
     - product ``(a - minimum) * slope`` in two stages, compare with the draw, verdict
   * - P7
     - merge of the three verdicts, replicated to the engines, counters and output; the
       forwarding source is selected for distances 2 to 9
   * - P8
     - commit, the one-cycle loop; decision output register
   * - P9
     - write-back register, one copy per bank column
   * - P10
     - banks and port flops take the write

Hazards
~~~~~~~

Every level is read at P1 and written at P10. The intake compares each slot's subscriber,
VLAN group and port with those of the nine slots before it and tags the distance to the
youngest match. At P8 the commit takes its starting state from the previous cycle's commit
at distance 1 (the only select inside the loop), from a history of the last nine commits at
distances 2 to 9 (selected at P7), and from the read otherwise. The port level uses the
same history, since its flops load too late for distances 2 and 3. Decisions use the state
as read, which is the visibility rule of the interface. A configuration operation carries
its level and entry and takes part in the tags like an event, so state writes merge at P8
on the forwarded word.

The read of slot ``s`` at P1 meets the write of slot ``s - 9`` at the same edge whenever
both name one entry. A real 1R1W array may then return the old word, the new one or a mix,
so the design never uses such a read. Each level compares its read address with the P9
write address at that edge and, on a match, registers the P9 word in place of the bank
output (for the port level, in place of the flops). Reads therefore hold the commits of
slots ``s - 9`` and older, and the distance-9 history entry and the bypassed read carry the
same word.

Commit loop
~~~~~~~~~~~

The loop is the 2:1 select, the weight shift, a carry-save step of
``avg + (occ << 8 >> w) - (avg >> w)``, the 28-bit add and the select that merges a
configuration write. Everything else that the commit needs (units, the kind of commit, the
shift amount, the write data) is registered at P7. The kit's SS tables give about 850 ps for
the loop in RVT against the 970 ps left after uncertainty, so the loop is built from LVT
and SLVT cells, and the banks are written from the P9 register rather than from the loop.

After reset the partition writes default state into its banks (128 cycles) and default
curves into its curve memories (256 cycles) and holds ``intake_hold`` high until done.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - wrapper
     - size (um)
   * - subscriber state
     - 8
     - ``fakeregfile_128x64``
     - ``state_ram``
     - 8.36 x 33.60
   * - VLAN group state
     - 1
     - ``fakeregfile_128x64``
     - ``state_ram``
     - 8.36 x 33.60
   * - subscriber and VLAN group curves
     - 2
     - ``fakeram7_256x32``
     - ``curve_ram``
     - 8.36 x 42.00
   * - port curves
     - 1
     - ``fakeram7_64x28``
     - ``curve_ram``
     - 14.63 x 6.00

The kit ships no usable simulation model for these macros, so the project has its own in
``macros/``. A read and a write of one address at the same edge return an unknown word
(all X), since the macros do not define it. The
macros have only a typical timing view, so their delays carry a 10% derate. Their pins are
all on the left edge, on M4.

Top
---

Each pipe has a pin register and a channel register on the way in, and a channel register
and the decision FIFO's output register on the way out. With the partition's nine cycles,
an event accepted at edge ``t`` gives its decision at the pins after edge ``t + 13``, five
cycles inside the 18-cycle bound.

Each pipe's decision FIFO has 20 entries, the bound plus two. ``pipeN_event_ready`` is a
register computed from the FIFO's free entries less the events in flight, from reset, from
the partition's ``intake_hold`` and from the configuration decoder, so the pipe runs at full
rate even if the latency grows to the bound.

The configuration decoder takes kind-2 events out of pipe 0 and decodes the target from
pipe 0's pin register. It drops the target pipe's ready for one cycle, from the edge after
the packet enters the pin register, and sends the operation on the configuration bus
through two registers so that it reaches the partition with that empty slot, two slots
after the packet. We decode from the pin register rather than from the pins because the
ready registers of the far pipes lie up to 400 um away, and a decode at the pins left too
little of the cycle to reach them. The response joins pipe 0's decisions in the place of
that slot, behind every earlier pipe-0 decision.

``rst_n`` is registered at the west edge and reaches every partition through a pipeline of
fixed depth. Every ready and ``decision_valid`` register is cleared from that first reset
register, and so is the top's own edge logic, so both fall one edge after the pin's first
low sample. An event accepted at that edge still finds the edge logic out of reset and is
discarded with the others in flight. The edge logic then stays in reset until every
partition has been in reset for the depth of its pipeline, so no decision from before a
reset reaches a FIFO after it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - used in
   * - ``core_clk``
     - 1.000 ns
     - port ``clk``
     - ``func``
   * - ``scan_clk``
     - 10.000 ns
     - port ``scan_clk`` at the top, port ``clk`` at the partition
     - ``shift``

``clk`` and ``scan_clk`` meet in one clock mux wrapper at the west edge, selected by
``test_mode``. The partition sees only the muxed clock. Uncertainty is 30 ps for setup and
10 ps for hold in both modes. Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5%
derates early and late on cells and nets and 10% on the SRAMs. Power is taken at TT.

The top's trunk runs along the middle channel and up and down the vertical channels to each
partition's ``clk`` pin, at the middle of its west edge, so that both rows see the same
distance. The clock mux drives only the trunk's first buffer beside it. Each column's tap
also drives two regions of the top's own registers, the middle channel above the column
and the south strip below it, and each region gets a tree of its own from a driver placed
among its registers. No top register therefore hangs on a tree that spans the die. A
region that comes early is delayed at its driver, and the partitions' pins are delayed
when a region comes late, until every region's mean arrival at SS is within 15 ps of the
partitions' registers (the pin's arrival plus the tree latency of the partition's timing
view). SRAM clock pins join the partition's register tree.

Scan
----

Every register is a scan register (the kit's SDFH flops, which have no asynchronous reset,
so the design has none). Each partition has four chains. Top chain ``c`` runs through
partition ``c``'s four chains and then through a share of the top's own registers.
``scan_enable`` and ``test_mode`` are buffered nets from the pins and are never registered,
because a registered scan enable would follow the shifted data. Clock gates are the kit's
ICG cells, behind the ``clock_gate`` wrapper, with SE on ``scan_enable``.

Floorplan
---------

Partition
~~~~~~~~~

The twelve macros take 3,318 um2 (nine banks of 281 um2, two curve memories of 351 um2 and
one of 88 um2). Synthesis of the RTL with the same-edge read bypass gave 3,321 um2 of
standard cells, with the flops counted at the size of their scan versions. At a starting
utilization of 44% of cells and macros together and an aspect of 1.8, that gives
(3,321 + 3,318) / 0.44 = 15,088 um2 of core. Rounded up to the row and track grid with the
core margin, the outline is 95.04 by 168.48 um (1.77:1), routed on M1 to M6 with its power
pins on M6. It was 41% full at the floorplan and 44% after placement and its repairs (run
route-3). The final revision adds about 8% of cell area, about 270 um2, which stays below
48% at the same point. Before the bypass the outline was 95.04 by 166.32 um.

Four subscriber banks stand in a column along each long edge with their pins facing the
core, so the west column is mirrored. Each column is 4 x 33.6 = 134 um tall. The VLAN group
bank and the three curve memories sit at the north end between the columns. Intake, merge
and the output register are at the south end by the pins. Stream, configuration, reset and
scan pins are on the south edge and the clock is at the middle of the west edge.

Top
~~~

The top has four columns and two rows of partitions, all in R0, with channels of at most
12 um: 4 x 95.04 + 5 x 11.808 = 439.2 um of columns and channels, and 2 x 168.48 + 12 +
11.76 = 360.7 um of rows and channels. The channels are trimmed below 12 um so that the
outline stays on the site and row grid and the partitions' pins fall on the top's routing
tracks. The die is 439.78 by 360.72 um (1.22:1). Pipe ``2c`` is
in the south row and pipe ``2c + 1`` in the north row of column ``c``, so each pipe's pins lie
below its own column (158 pins in 93 um). The north row's buses cross the south row on M7 or
in the vertical channels, with their channel register in the middle channel. Edge pipelines,
FIFOs and the decoder sit in the 12 um strip along the south edge.

Power
-----

The partition's grid ends in M6 straps, which the top joins from M7 straps. The static
IR-drop budget of 3% per rail is shared out as 1.5% to each level, because their drops add.
SRAM power is taken as 3.5, 2.5 and 1.5 mW for the 128x64, 256x32 and 64x28 macros.

Top power grid
~~~~~~~~~~~~~~

Sign-off puts the top's power at 898.5 mW at TT, 111.1 mW for each partition and 9.7 mW for
the top's own cells. At 0.7 V that is 159 mA a rail for each partition and 1.28 A a rail in
all. The top's share of the drop budget is 1.5%, or 10.5 mV.

The top's supply pins are its M7 straps, and the chip's grid lands on them from above, so
sign-off feeds them over their whole length. The top is routed on M1 to M7 and needs no M8 or
M9. Its drop is therefore made below M7, in the V6 vias down to the partitions' M6 pins and
along those pins.

Each partition has 31 M6 pins a rail, 0.288 um wide, 92.88 um long and 5.4 um apart, so a pin
carries 5.12 mA. Every crossing of an M7 strap with a pin gets a via array of 28 cuts (7 by 4
at a 78 nm pitch), which is 0.29 ohm at 8.2 ohm a cut and drops 1.5 mV at one pin's full
current. M6 has 0.38 ohm a square, or 1.32 ohm/um along a pin, so each micrometre between the
point where the current enters a pin and its nearest crossing adds about 6.8 mV.

Sign-off treats a partition as one load and takes its current into the middle of each supply
pin, which lies on the partition's vertical centre line. With M7 pairs every 10.8 um, the
nearest strap of a rail was between 0.1 and 3.1 um from that line, depending on the column,
and the partitions read 1.4 to 14.9 mV. We therefore set the M7 pitch to a tenth of the column
pitch, 107.04 / 10 = 10.704 um, with one VDD and VSS pair astride the centre line of every
column. Each strap's centre is then 0.352 um from the line, and every partition reads 3.7 mV.
The same pitch puts a pair in the middle of each vertical channel. If a partition's current is
instead spread evenly along its pins, crossings every 10.7 um give
(5.12 mA / 92.9 um) x 1.32 ohm/um x 10.7\ :sup:`2` / 8 = 1.0 mV along a pin and 0.2 mV in
the vias, so the pitch also holds for the physical case. The straps stay 0.544 um wide, the
widest entry of the M7 width table, 0.16 um apart within a pair.

The top's own cells draw 14 mA a rail through the channels' M5 and M6 straps at a 5.4 um
pitch. Their worst point, and now the top's, is in the west channel beside ``u_partition_0``,
where cells next to the partition's halo sit about 4 um along the rails from the nearest M5
strap.

.. list-table::
   :header-rows: 1

   * - M7 straps
     - VDD
     - VSS
     - worst point
   * - pairs every 10.8 um
     - 12.4 mV (1.77%)
     - 14.9 mV (2.13%)
     - ``u_partition_0`` and ``u_partition_1``
   * - pairs every 10.704 um, one on each partition's centre line
     - 4.3 mV (0.61%)
     - 4.7 mV (0.67%)
     - west channel beside ``u_partition_0``

Both rows come from OpenROAD's ``analyze_power_grid`` on the routed top of run
top-signoff-1, with the top's grid rebuilt by each version of the grid script, and with
sign-off's power for every instance, its layer resistances and its feed. For the earlier grid
this gives sign-off's own figures. The maps below show each partition at the drop of its
supply terminal and the top's cells at their own, with the worst point crossed.

.. figure:: images/top_ir_before.png

   Static drop with M7 pairs every 10.8 um

.. figure:: images/top_ir_after.png

   Static drop with M7 pairs every 10.704 um, one on each partition's centre line

A pair blocks 22 or 23 M7 tracks of 64 nm, its 1.25 um plus the 72 nm spacing to a wide wire
on each side. That is 12.0% of the M7 tracks in the vertical channels, which hold one pair
each, and 13.5% over the partitions, where the north row's buses cross the south row. The
earlier grid took the same share.

Budgets
-------

Top ports have 400 ps of input delay and 450 ps of output delay, with a register at every
pin, which leaves 1000 - 400 - 30 = 570 ps for an input and 1000 - 450 - 30 = 520 ps for an
output. Both rows of partitions have the same number of registers between them and the
pins.

Every functional partition port is registered on both sides of the boundary. Of the
1,000 ps period, 500 ps go to the top's register and the channel wire and 500 ps to the
partition's path from pin to register, with minimum delays of zero. Both count from the
mean clock arrival at the registers. The partition's scan ports take the top's 550 ps
budget for reset and test pins.

The ``rst_n`` pin reaches only the west-edge reset registers. When the pipes' ready and
``decision_valid`` registers sampled the pin directly, up to about 430 um of wire had to fit
in the 420 ps left after the 550 ps input delay and the uncertainty, and the placed top
missed that by 41 ps at pipe 5. From the west-edge register they have a whole cycle.

SLVT cells are held to 35% of each level's cells.

RTL freeze
----------

The RTL of both levels is frozen as of the partition's sign-off run signoff-2. Its last
changes were the same-edge read bypass, the sixteen-step draws and the reset of the pipes'
ready and valid registers from the west-edge register (review rows R12 to R14). Any later
change to it needs a reason from a report, a review or a failing test, and the final
revision with idle decay comes as a patch in ``eco/`` that is applied to a copy. The frozen
outlines are 95.04 by 168.48 um for the partition and 439.78 by 360.72 um for the top.
