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
after the packet. The decode reads the pin register rather than the pins because the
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
among its registers. No top register therefore hangs on a tree that spans the die. Each
partition's ``clk`` pin has a driver of its own beside it, and the two drivers of a column
share a feed from the tap that nothing else loads, so the lower pin does not sit on the
south region's wire. Long clock wires get repeaters (100 um at most). A partition more than
6 ps ahead of the latest is delayed at its driver, a region that comes early is delayed at
its driver, and every partition is delayed when a region comes late, until the partitions'
registers (the pin's arrival plus the tree latency of the partition's timing view) are
within 6 ps of each other and every region's mean arrival at SS is within 15 ps of theirs.
SRAM clock pins join the partition's register tree.

Before that balancing, a register that placement left in a vertical channel or at the
strip's far end would hang on a leaf tens of um away. Every clock sink more than 30 um from
its leaf driver is therefore gathered with its neighbours into groups no wider than 30 um,
and each group gets a copy of the driver at its middle, fed from the leaf's own input. The
tree builder's leaves span 40 um, so their own sinks stay within that reach.

The balancing runs on placement estimates, and once the top was routed and extracted its
port registers spread from 557 to 654 ps at SS (run top-signoff-2). The routed top
therefore goes through a clock ECO, on the parasitics extracted from its input, before the
shared ECO. First, any register clock pin still above 50 ps of slew at TT moves to a copy of
its leaf driver placed among such pins (in groups no wider than 20 um), and only the changed
nets are routed again. With no such pin, nothing changes. Then no wire changes: a buffer's
flavour (SLVT, LVT or RVT) changes its delay but not its footprint or pins. Clock buffers
step one flavour at a time, on the clock path of the port register farthest from the mean,
while the spread shrinks and until every port register is within 35 ps of the mean at every
corner. The spread is read as sign-off reads it, with the SDC helper's own measure: each
register's latency midway between its early and late arrival, against the mean over all of
the top's registers (the port registers' own mean was 12 to 17 ps later, run top-route-4).
A move may cost setup down to 60 ps below its floor, which data path flavours and the
shared ECO's setup repair win back; moves that leave setup missed are undone, last first.
Setup and hold misses are then mended the same way, a data path cell first, then the launch
register or its clock a flavour slower, or the capture register or its clock the other way,
with the spread allowed up to 46 ps. The shared ECO then buffers what is still missed and
reroutes the top. The scan enable's own ECO follows (stage 6_5, below), and since the
reroutes move every wire, the flavour passes run once more on its result (stage 6_3),
changing no wire.

The SDC's port budgets count from the clock of one register, the one nearest the mean at
every loaded corner at once. The flow's sessions load every corner, while sign-off loads one
a session and takes the register nearest that corner's mean, so the two count from clocks a
few ps apart (2.75 ps at FF on the top of top-route-3, where the flow read -0.6 ps of hold and
sign-off -3.4 ps). The clock ECO's margins take that offset on: setup keeps 3 ps plus the
offset at SS, and hold 3 ps plus the largest offset at any corner, the shared ECO's hold
repair at the top included. The SDC's reference register keeps its clock path through the
ECO, since a move there shifts every budget in the flow's session and none in sign-off's.

The top's sessions time each partition by its Liberty view, and flat timing across the
hierarchy (the project's own check) reads the same paths from the partition's netlist and
parasitics. At FF the views' clock-to-output arcs came out 4.1 to 6.0 ps slower than the flat
paths on every partition output of the base revision, and 4.2 to 8.1 ps slower with the
final partition's views (top-signoff-6 and top-final-signoff-3, compared pin by pin). A hold
repair to the flow's margin therefore left flat timing 0.4 ps short (base) and 2.8 ps short
(final) on paths from a partition into the top's ``return_data`` and ``response_data``
registers. The top's ECO sessions give the registers that any partition output reaches
through logic 9 ps of hold uncertainty besides the clock's (``flow/scripts/wred_top/view_hold.tcl``),
so that every repair, mend and check keeps the difference. The final top starts from the
base top as it leaves its clock ECO and goes through the shared ECO and the flavour passes
again with the final partition's views: it gains hold buffers and flavour changes only, and
no cell of the base top moves.

In shift mode ``scan_enable`` is data against ``scan_clk``, with the 550 ps budget of the
test pins, so its tree to every scan flop, clock gate and partition has setup and hold
checks. In func mode it is held at 0. The flow repairs hold in func mode and then once more
with the scan enable port left free, which reaches the chains, the capture paths and the
scan enable's tree. Holding the port at 1 instead would pass no clock edge through a clock
gate whose SE is 1 in OpenSTA, and leave the registers behind the gates untimed (1,147 of
the partition's 5,068 scan flops). The top's flavour passes time shift paths with the port
free and the scan flops' SE pins held at 1.

At the top, the flow's repair with the port free times the enable against core_clk and the
capture constraints' reference register, not against ``scan_clk`` from the shift-mode
constraints' own, and the flavour passes hold the SE pins at 1, so neither covers the
enable's hold: the base top of make-signoff-6 missed it by 2.7 ps at SS, at a flop in clock
region middle_0 whose clock comes 71 ps after the mean. Stage 6_5
(``flow/scripts/wred_top/eco_scan_enable.tcl``) reads the shift-mode constraints on the
extracted routed top and, while the enable's hold through the pin that the port drives is
under 10 ps at any loaded corner, puts a delay buffer between the port and that pin, so that
every path from the enable gains the same delay against several nanoseconds of setup. The
final top starts from the base top after its flavour passes, so it holds the same buffer at
the same site; its own 6_5 stage adds one only if its wiring calls for it.

Scan
----

Every register is a scan register (the kit's SDFH flops, which have no asynchronous reset,
so the design has none). Each partition has four chains. Top chain ``c`` runs through
partition ``c``'s four chains and then through a share of the top's own registers.
``scan_enable`` and ``test_mode`` are buffered nets from the pins and are never registered,
because a registered scan enable would follow the shifted data. Clock gates are the kit's
ICG cells, behind the ``clock_gate`` wrapper, with SE on ``scan_enable``.

The chains are stitched by location after global placement, and ordered again once the
clock tree is built. Each chain keeps its flops, its first flop (nearest its scan input, or
at the top nearest the partition's last scan output) and its last (nearest its scan
output), and takes the others region by region and leaf by leaf. A shift from a flop to
the next one on the same leaf has no skew to cover, so the chains need few hold buffers:
the partition's scan inputs took 174 instead of 1,742 (run route-4). The top's scan input
ports drive the partitions' first chains directly, as the RTL has it.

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
pins on M6. That outline was frozen at RTL freeze and is now a setting of the flow, for
both revisions. It was 41% full at the floorplan and 44% after placement and its repairs (run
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
and the partitions read 1.4 to 14.9 mV. The M7 pitch is therefore a tenth of the column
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

Final revision
--------------

The final revision adds idle decay at all three levels. An enqueue that finds an entry empty
first halves the entry's average once for every interval since the entry's stamp, at most 15
times, as the interface document specifies (Campbell-WRED interface, section "Final
revision: idle decay"). The revision is a patch in ``eco/`` on the frozen partition RTL. It
changes the intake, the slot pipeline, the three level engines, the configuration endpoint
and the width of the state words, and adds no module. The top's RTL, the pins, the stages P0
to P10 and the 13-cycle latency stay as they are, and the partition still takes one event in
every cycle without a stall.

Interval number
~~~~~~~~~~~~~~~

The intake counts slots in a 23-bit counter. An interval of 2^(8 + k) slots ends in the slot
in which the counter's low 8 + k bits are all ones, and the 10-bit interval number ``now``
then goes up by one. Both counters are held at zero in reset and during the sweep, so the
sweep's zero stamps belong to interval 0, and interval 0 starts with the first slot after
the sweep. The intake keeps the k in force in a register of its own and loads it at each
interval end. Register 0x05 lives in the configuration endpoint, which writes it at P1 in the
operation's own slot and passes a write straight to the intake as well, so an interval that
ends in that slot already takes the new k.

A slot does not carry ``now`` down the pipeline. An interval is at least 256 slots long, far
longer than the pipeline, so a slot's interval number is always the intake's present one or
the one before it. Each slot carries a single flag, set when an interval has ended since the
slot entered, and its number is ``now`` or ``now`` - 1 as that flag says. Everything the slot
does with an interval number uses that value: the halving count of the read path, the stamp
that the loop writes and a read of register 0x06. A slot therefore never mixes two
intervals, even when an interval ends while it is in flight.

Stamp
~~~~~

Subscriber and VLAN group words keep the stamp in bits [63:54], so the banks and their
write-back registers now carry all 64 bits. Each port entry grows from 52 to 62 flops, with
the stamp in [61:52]. The read word carries its stamp from P2 to the loop, since a commit that
keeps the stamp writes the whole word back.

The commit history does not hold stamps. Each history entry, the loop's result and the
forward register keep a two-bit relation instead, which says where the stamp stands against
the present interval.

.. list-table::
   :header-rows: 1

   * - relation
     - stamp
   * - 00
     - the one in the bank, which the younger slot's own read word holds
   * - 01
     - the next interval
   * - 10
     - the present interval
   * - 11
     - the interval before

A commit that writes its slot's interval number leaves 10 or 11. At an interval end every
relation ages by one interval, from 01 to 10, from 10 to 11 and from 11 to 00. By the time a
relation comes back to 00 the commit is long in the bank. A commit that keeps its stamp passes
on the relation it started from. When that is 00, the loop compares the read word's stamp with
the present and the next interval at P7 and passes a match on as 10 or 01, so that such a
stamp travels by value. A stamp of the next interval is one written 1,023 intervals ago, and
the scrub below relies on it.

The bank's stamp is what a younger slot's own read word holds. Between that read and the
commit, the only commits on the entry that can change the stamp are the ones within the
window, and a commit that writes ``now`` leaves its own relation. A scrub of the entry within
the window is cancelled by the slot's own commit (see below), and a state read returns the
state from before it by rule. A cancelled scrub that still writes the bank finds a stamp
1,023 intervals old, which the cancelling commit passes on by value. So whenever the relation
is 00, the slot takes the stamp from its own read word, both for a commit that keeps it and
for a read of state field 5.

The loop writes the slot's ``now`` into the stamp when an enqueue finds the entry empty, when
a commit takes the occupancy from above zero to zero, and for a configuration write of the
occupancy or the average. A scrub that finds the entry empty with a stamp 15 or more
intervals old writes ``now`` - 15, and every other commit keeps the stamp. Whether the entry
was empty at the start of the loop comes from two flags rather than a compare of the
occupancy. The loop registers a flag for a zero result beside each commit, and the forward
select registers one for the word it picked. The zero-result flag is formed beside the
occupancy add rather than after its clamp. A dequeue empties the entry when its units are at
least the occupancy, which is compared a cycle ahead for a forwarded word and straight from
the commit register at distance 1. Any other commit empties it when it was empty and adds
nothing.

Where the shifts sit
~~~~~~~~~~~~~~~~~~~~

The read path counts the halvings at P2 from the word as read and shifts the whole average by
0 to 15 places at P3, beside the curve read. The curve compare takes its scaled average from
the shifted word, and the shifted word travels on to the forward select, so that a commit
that starts from the word as read is already decayed. A forwarded word needs at most one
place more.

.. list-table::
   :header-rows: 1

   * - source of an enqueue that finds the entry empty
     - average the commit starts from
   * - the read word (distance 0)
     - the read word, shifted 0 to 15 places at P3
   * - a commit whose stamp is the bank's, or 1,022 or more intervals old
     - the read word, shifted 0 to 15 places at P3
   * - a commit that stamped in the enqueue's interval
     - the commit's average
   * - a commit that stamped in the interval before
     - the commit's average, shifted one place

The second row holds because an empty entry whose stamp is the bank's has been empty since
before its last stamp reached the bank. Every commit on it since then was a dequeue that found
it empty or a profile write, which change neither the occupancy nor the average nor the
stamp. The enqueue's own read word therefore has the same occupancy, average and stamp as the
source's result, and only the profile is taken from the source. A stamp 1,022 or more
intervals old was written long before the window too, and the read word halves 15 times
whether it holds that stamp or one that a scrub wrote. The forward select picks between
these averages at P6 from the source's relation and the enqueue's own interval flag.

Commit loop
~~~~~~~~~~~

The average's select grows from two inputs to three: the forward register, the previous
commit and the previous commit moved one place. It is written as an AND-OR of three
registered one-hot selects, two copies of each as in the base revision, so the loop gets a
wider gate in place of the 2:1 select and no extra level. At distance 1 the loop takes the
forward register, which holds the enqueue's own shifted read word, when the previous commit
left the entry empty with the bank's stamp or one 1,022 or more intervals old. It takes the
previous commit moved one place when that commit left the entry empty with a stamp of the
interval before the enqueue's, and the previous commit otherwise. The selects are formed a
stage ahead from the distance, the kind of the enqueue, the previous commit's controls and
relation, and the interval flags of the two slots. Only the previous commit's zero-result flag
arrives late, from the compare of its occupancy with its units, which runs beside its average
path. The compares of the read word's stamp at P7 run beside it too.

The loops of this version have not been timed. The stage structure, the registered one-hot
selects and the late zero-result flag are those of the earlier version, whose loops arrived at
904 to 913 ps against about 950 ps required at SS on the synthesized netlist.

Scrub
~~~~~

A slot in which the intake is open and which carries neither an event nor a configuration
operation becomes a scrub. It names subscriber ``j`` mod ``SUBSCRIBERS``, VLAN group ``j`` mod
128 and port ``j`` mod 16, where ``j`` is a counter of the partition's scrubs, of 10 bits, or of
``SUBSCRIBER_BITS`` where that is more, so that a round reaches every subscriber. Since ``j`` is
below twice ``SUBSCRIBERS`` (at least 512), the subscriber is ``j`` less ``SUBSCRIBERS`` or ``j``
itself, which is one subtraction. ``scripts/scrub_round.sh`` (in ``make ci``) runs the intake
alone at 512, 1,024, 1,536 and 2,048 subscribers and checks every scrub's three keys over two
rounds and that the first round reaches every subscriber. A scrub reads all three levels and commits at all three, so its word
goes through the forwarding like an event's. Its own flags stand beside the write flags in the
slot window, one per level, and drive the write enables at P8 but never the match, so younger
slots never forward from a scrub. The read path flags a read word that is empty with a stamp
15 or more intervals old. The loop refreshes when the scrub's source is empty and either its
relation is 00 and that flag is set, or its relation puts the stamp 1,022 or 1,023 intervals
before the scrub's interval. A stamp written within the window is at most one interval old and
never refreshes. Since the slot carries no enqueue, dequeue or error flag, the merge gives no
decision and the counters and draws do not move.

A younger slot that commits on the entry within eight slots cancels the scrub at that level.
The intake already compares every new slot's keys with the window, so the same compares clear
the scrub's flag, and a cancelled scrub writes nothing. The younger slot started from the state
before the scrub and writes the whole word, so the bank then holds what the specification
requires after it. A decision nine or more slots after a cancelled scrub, made before the
cancelling commit becomes visible to it, sees the word without the scrub's stamp, where the
specification's visibility rule shows the scrubbed one. Both stamps give 15 halvings, with one
exception. When the stamp before the scrub was exactly 1,023 intervals old and an interval ends
between the scrub and the decision, the old stamp would give none.

A scrub that finds its stamp exactly 1,023 intervals old therefore writes even when it is
cancelled. The loop registers a flag for it beside the commit, and the intake adds that flag
to the level's write enable at P8. The slots that read the scrubbed word before the cancelling
commit reaches the bank must still start from the old stamp, which is the scrub's interval plus
one. The cancelling commit read that stamp itself, as the present or the next interval, and
passes it on by value (see Stamp above), so every slot that forwards from it takes the old
stamp. A second flag beside the scrub's in the window is never cleared and tells the loop that
the slot is a scrub, cancelled or not.

Cells
~~~~~

The table compares both revisions through the flow's synthesis script, the same one that
gave the base revision's 22,020 cells. Area counts standard cells only, with flops at their
size before the scan swap.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
     - growth
   * - cells
     - 22,020
     - 25,526
     - 15.9%
   * - flops
     - 5,068
     - 5,534
     - 466
   * - area (um2)
     - 2,951
     - 3,384
     - 14.7%

With flops at their scan size the final revision takes 3,787 um2 against the base's 3,321.
The earlier version of the decay, which carried the stamp in every copy of the word that
forwarding keeps, ``now`` in every stage and a 0-to-15 shifter at the forward select, took
26,494 cells, 5,940 flops and about 3,990 um2.

Most of the growth that remains is the stamp itself: 160 port flops with their 16-way read
select, 10 bits in each bank write-back register and in the stamp that each bank bypass holds,
and the read word's stamp from P2 to the loop at every level, which a commit that keeps the
stamp writes back. The banks can mask a write bit by bit, but a read in the same edge as a
write to its row is undefined, and the read in that edge must see the kept stamp, so the stamp
is written whole. The interval and scrub counters and the three 0-to-15 shifters of the read
path take most of the rest. The scrub that writes although it is cancelled costs about 15 um2,
mostly the two compares of the read word's stamp at P7 in each engine, and six flops. The
refresh by a commit that cancels a scrub (see Scrub above) costs 51 flops and about 66 um2: the
cancel flags from the intake to P7, a third bit of stamp relation through the commit history,
and one more source in the stamp select and in the averages at the forward select and the loop.

Three changes in the final revision's RTL take back more than that, with the same words read
in the same slots:

- The port store registers its 4-bit read key at P1 and reads its flops after that edge, so
  the read already sees the P9 write of the same edge. The 62-bit captured word and the 62-bit
  bypass word go, for four key flops.
- Each bank bypass takes the word written from the level engine's commit history, whose entry
  two slots back is that word, and holds only its 10-bit stamp, which the history does not
  keep. Two select flops, cleared by the sweep, pick the history word, the bank's or zero. At
  the subscriber and VLAN group levels the 64-bit bypass word and its select give way to the
  stamp and the two selects.
- The twelve event counters increment through a run of ones found from the count alone, in
  8-bit blocks, so that the late increment passes one gate and the exclusive-or, in place of a
  32-bit adder for each.

Together they remove 231 flops and about 116 um2 (3,500 um2 before them, with the refresh).

The floorplan allows for 8%. The base revision routed at 46.0% of the frozen outline (run
route-4), and each 100 um2 of synthesized area costs about 0.75 points when routed, so the
final revision needs about 3,550 um2 or less at scan size to stay at or below 48%. At that
rate the 3,787 um2 above land near 49.5%, so the final revision still misses its limit. The
final revision's flow gives the partition a lighter clock tree (``eco/flow.patch``: no dummy
loads at the leaves, leaves of up to 20 sinks within 60 um, BUFx12 only at the root), which
took 225 um2 of clock buffers off an earlier version of the revision with every clock check
of the base tree met (run final-3). The base revision keeps its own tree, since a change to
its flow rebuilds both signed-off levels; on the base partition's checkpoint the same tree
gave 45.3% at global route against 46.0%. The refresh by a cancelling commit took the
routed partition from 49.3% to 49.95% (runs final-4 and final-signoff-2), and the three changes
above to 48.92% (runs final-6 and final-signoff-3), still above the limit.

Final revision verification
---------------------------

The final revision's testbench and reference model are the base ones with a second patch in
``eco/`` applied to the same copy as the RTL patch. The model gains the stamp, the interval
number, the decay of an enqueue that finds an entry empty, and the scrub with its
cancellation by events and writes in the eight slots after it, each as the interface
document's section "Final revision: idle decay" states it.

The bench finds the phase of the intervals once per run, after the first reset. It reads
register 0x06 of partition 0 back to back until the number changes, which places an interval
end within one read's turnaround, and then reads at the same offset in later intervals,
halving the window each time, until it knows that end's slot. The model then has ``now`` for
every slot, and after every later reset it starts interval 0 the same number of slots before
the first ready slot. Every slot that carries no event and no operation is an idle slot for
the model, which issues the scrub there, so the model predicts every stamp that field 5
returns. Each enqueue's halvings are kept with its tag, so that a test can check them against
the figure that the specification gives for its case.

The base revision's tests run as they are, except that each first sets ``k`` to 15 in every
partition and waits for the next interval end, so that no stamp ages while they run. The
sustained workload runs with ``k`` = 0, and it fails unless enqueues decay at every level.
The decay tests use ``k`` = 0 (256-slot intervals) to keep the runs short. They plan each case
slot by slot from the interval phase and the predicted scrub index, and they check that the
case met the situation it was planned for (every event in its slot, the halvings that the
specification gives, a scrub that restamped in the planned slot), besides every decision
and response against the model.

Sign-off accepts at most twelve runs, so some tests share a run, with a reset between them.

.. list-table::
   :header-rows: 1

   * - run
     - contents
     - review rows
   * - ``workload``
     - sustained workload on every pipe with decay active; ``events_per_kcycle`` and
       ``max_latency_cycles`` as in the base revision
     - R7
   * - ``hazard``
     - back-to-back events on one entry at distances 1 to 10 at each level
     - R5, R12, R19
   * - ``config_order+config_state``
     - the base configuration tests
     - R1, R2, R8, R9
   * - ``curves+draws``, ``stall+errors``
     - the base tests of curves, draws, stalls and errors
     - R7, R11, R13
   * - ``reset``, ``random`` (seeds 1 and 2), ``registers``
     - the base tests of reset, random traffic, register and counter read-back
     - R3, R14
   * - ``decay_hazard``
     - pairs of events on one empty entry across an interval end at distances 1 to 10;
       enqueues in the last ten slots before an interval end and the first ten after it;
       a profile write or a clamped dequeue on an entry empty for 6 intervals, then an
       enqueue 1 to 10 slots later; a dequeue on an entry that emptied 1 to 10 slots before,
       in the next interval, then an enqueue in the slot after it; enqueues 1 to 10 slots
       after the scrub of their entries, aged 5 and 20 intervals; clamped dequeues, profile
       writes and stamp reads 1 to 10 slots after a scrub that restamps
     - R15, R17, R18
   * - ``decay_wrap`` (in the run ``decay_hazard+decay_wrap``)
     - on seven pipes starved of idle slots, entries stamped 1,023 intervals before their
       scrub in one of the last four slots of an interval; the scrub cancelled 1, 3, 5 or 8
       slots later by a clamped dequeue, an enqueue or a profile write at the subscriber or
       the port level; stamp reads between the scrub and the cancelling commit; decisions
       before the scrub's commit shows, while only it shows (at the VLAN group level too, where
       the cancel comes 3 to 8 slots after the scrub) and once the cancelling commit shows;
       stamp and average reads afterwards. The cancelling commits and the decisions
       fall in the interval after the scrub's, where the stamp from before the scrub gives no
       halving and the scrubbed one 15
     - R10, R15, R19
   * - ``decay_idle``
     - idle times of 14, 15, 1,023, 1,024 and 1,030 intervals at each level, on three
       partitions with the scrub and four starved of idle slots; a profile write and a
       clamped dequeue 100 intervals after the entry emptied, then an enqueue 1 to 10 slots
       later; the largest interval (``k`` = 15) held for about 900 intervals of 256 slots
     - R10, R17
   * - ``decay_interval``
     - the interval number read in the last slot of an interval and the first slot of a
       later one at ``k`` = 0 to 3; writes of ``k`` with traffic and configuration on four
       pipes; a reset in mid-traffic, with the interval number, ``k`` and the first offered
       events checked after it and the stamps of untouched entries read 20 intervals later
     - R3, R18

The largest interval is not run to its end, which would take 8.4 million cycles. The bench
checks only that the interval number stays put for the rest of the run once ``k`` = 15
applies.
