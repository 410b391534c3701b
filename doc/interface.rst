Campbell-WRED interface
=======================

Campbell-WRED decides, for every enqueue and dequeue of the traffic manager, whether a
packet is admitted. The queue manager sends each event of pipe N on that pipe's event
stream and gets one decision back, in order, on the pipe's decision stream. Every event
names a subscriber, a VLAN group and a port. The block keeps an occupancy and an average
occupancy for each of them and applies a weighted-RED curve at each level. This page gives
everything that can be seen at the pins and in the registers. It is written so that a
testbench and a reference model can be built from it alone.

Terms
-----

A *cycle* is one period of ``clk``. Everything is sampled at the rising edge of ``clk``.
A *transfer* on a stream happens at an edge where its valid and ready are both high.
An event is *accepted* at the edge of its transfer, and that edge number is its *slot* on
its pipe. The design has one functional clock domain (``core_clk``); ``scan_clk`` drives
the registers only in scan shift mode.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``pipeN_event_valid``
     - in
     - 1
     - south
     - event offered on pipe N (N is 0 to 7)
   * - ``pipeN_event_data``
     - in
     - 56
     - south
     - event or configuration packet
   * - ``pipeN_event_ready``
     - out
     - 1
     - south
     - the pipe accepts an event at the next edge
   * - ``pipeN_decision_valid``
     - out
     - 1
     - south
     - decision or configuration response available
   * - ``pipeN_decision_data``
     - out
     - 19
     - south
     - decision or configuration response
   * - ``pipeN_decision_ready``
     - in
     - 1
     - south
     - the queue manager takes the decision at the next edge
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.0 GHz
   * - ``scan_clk``
     - in
     - 1
     - west
     - scan shift clock, 100 MHz, used when ``test_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``test_mode``
     - in
     - 1
     - west
     - selects ``scan_clk`` for every register; 0 in functional use
   * - ``scan_enable``
     - in
     - 1
     - west
     - scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs

Pin list
~~~~~~~~

All sixteen streams sit on the south edge, pipe 0 at the west end and pipe 7 at the east
end. Each pipe's 79 pins are contiguous and run from west to east in this order:

.. list-table::
   :header-rows: 1

   * - position in the pipe
     - pin
   * - 0
     - ``pipeN_event_valid``
   * - 1 to 56
     - ``pipeN_event_data[55]`` down to ``pipeN_event_data[0]``
   * - 57
     - ``pipeN_event_ready``
   * - 58
     - ``pipeN_decision_valid``
   * - 59 to 77
     - ``pipeN_decision_data[18]`` down to ``pipeN_decision_data[0]``
   * - 78
     - ``pipeN_decision_ready``

The west edge carries two groups of pins. Beside the south row of partitions, from south
to north: ``scan_out[6]``, ``scan_out[4]``, ``scan_out[2]``, ``scan_out[0]``, ``rst_n``,
``scan_in[0]``, ``scan_in[2]``, ``scan_in[4]`` and ``scan_in[6]``. Beside the middle
channel, from south to north: ``scan_in[7]``, ``scan_in[5]``, ``scan_in[3]``,
``scan_in[1]``, ``test_mode``, ``clk``, ``scan_clk``, ``scan_enable``, ``scan_out[1]``,
``scan_out[3]``, ``scan_out[5]`` and ``scan_out[7]``. The even chains serve the south row
and the odd chains the north row. The pin list with positions is written from the layout
by ``scripts/pin_list.tcl``.

Streams
-------

Both streams use valid and ready. The design does not require ``event_valid`` to stay
high until the event is accepted, and it never takes back a decision: once
``decision_valid`` is high, it and ``decision_data`` hold until a transfer.
Every accepted event gets exactly one decision on its own pipe, and decisions leave each
pipe in the order in which its events were accepted. A configuration packet gets exactly
one response, on pipe 0, in the place described under `Configuration`_.

Event
~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [55:54]
     - kind
     - 0 dequeue, 1 enqueue, 2 configuration, 3 reserved
   * - [53:52]
     - color
     - selects the curve at every level (0 to 3, all valid)
   * - [51:41]
     - subscriber
     - 0 to ``SUBSCRIBERS`` - 1 (1,024 in this build)
   * - [40:34]
     - VLAN group
     - 0 to 127
   * - [33:30]
     - port
     - 0 to 15
   * - [29:16]
     - length
     - packet length in bytes
   * - [15:0]
     - tag
     - returned in the decision

The length counts in *units* of 64 bytes, rounded up: ``units = (length + 63) / 64``,
from 0 to 256.

Decision
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [18:3]
     - tag or read data
     - the event's tag, or a configuration response's read data
   * - [2]
     - drop
     - 1 for a dropped enqueue, an event with an error, or a configuration error
   * - [1:0]
     - level
     - the level that dropped the enqueue: 0 none, 1 subscriber, 2 VLAN group, 3 port

A dequeue is never dropped and gets drop 0 and level 0. An event with an error gets
drop 1 and level 0.

Levels and state
----------------

Each partition keeps state for its own pipe. An entry of any level holds an occupancy
and an average occupancy, both in units, and a profile that selects its curves.

.. list-table::
   :header-rows: 1

   * - level
     - entries
     - occupancy
     - average
     - profile
   * - subscriber (1)
     - ``SUBSCRIBERS``
     - 20 bits
     - 28 bits, 8 of them fraction
     - 6 bits
   * - VLAN group (2)
     - 128
     - 20 bits
     - 28 bits, 8 of them fraction
     - 6 bits
   * - port (3)
     - 16
     - 20 bits
     - 28 bits, 8 of them fraction
     - 4 bits

Subscriber and VLAN group entries are held as a 64-bit word: occupancy [19:0], average
[47:20], profile [53:48] and 10 spare bits [63:54], which read as zero in this revision.

Curves
~~~~~~

Each level has a table of curves addressed by ``{profile, color}``: 256 curves for
subscribers, 256 for VLAN groups and 64 for ports.

.. list-table::
   :header-rows: 1

   * - level
     - word
     - maximum
     - minimum
     - slope
     - scaled average ``a``
   * - subscriber, VLAN group
     - 32 bits
     - [31:20]
     - [19:8]
     - [7:0]
     - average[27:16], in units of 16 KiB
   * - port
     - 28 bits
     - [27:18]
     - [17:8]
     - [7:0]
     - average[27:18], in units of 64 KiB

Enqueues
--------

An enqueue is judged at each level with that level's curve for the event's color:

1. If ``a`` is below the minimum, the level accepts.
2. Otherwise, if ``a`` is above the maximum, the level makes a *forced drop*.
3. Otherwise, if ``(a - minimum) * slope`` is greater than the level's 16-bit draw, the
   level makes a *random drop*.
4. Otherwise the level accepts.

The worst verdict wins, with a forced drop worse than a random drop. When two levels give
the same worst verdict, the higher level number is reported (port over VLAN group over
subscriber). The enqueue is accepted when every level accepts.

Each level has a 16-bit linear feedback shift register. The draw of an enqueue at a level
is the register's value, and every enqueue without an error then advances all three
registers by sixteen steps, whatever the decision. One step is
``next = {r[0] ^ r[2] ^ r[3] ^ r[5], r[15:1]}``, which runs through all 65,535 nonzero
values, and so do sixteen steps, since 16 and 65,535 have no common factor. Sixteen steps
replace every bit, so successive draws share none. With one step, a draw below 512 would
be followed by one below 256 about half the time, and drops would come in runs. The registers reset to 0xACE1
(subscriber), 0x5EED (VLAN group) and 0xC0DE (port).

Commits
-------

Every event without an error commits at all three levels in its slot order. The commit
of an enqueue with weight shift ``w`` of its level, occupancy ``occ`` and average ``avg``
is::

    avg' = avg + ((occ << 8) >> w) - (avg >> w)
    occ' = occ + units   (accepted enqueues only)

Both shifts truncate. Because ``occ << 8`` and ``avg`` are both below 2^28, the new
average always fits in 28 bits. Every enqueue moves the average, including a dropped
one. An accepted enqueue whose occupancy would pass 0xFFFFF leaves it at 0xFFFFF.

A dequeue leaves the average alone and subtracts its units from the occupancy at every
level, stopping at zero. An event whose occupancy would have gone below zero or past
0xFFFFF at any level counts once in the clamp counter. Landing exactly on zero or on
0xFFFFF is not a clamp.

Which state an event sees
~~~~~~~~~~~~~~~~~~~~~~~~~

Commits are exact and in order. The commit of the event in slot ``s`` starts from the
state left by every commit in slots before ``s``, so no length is ever lost or counted
twice, however close together the events on one entry are.

Decisions use the averages and profiles as committed when they were read. The decision of
the event in slot ``s`` sees the commits of slots ``s - 9`` and older, and none of slots
``s - 8`` to ``s - 1``. This holds at all three levels, and for configuration writes to
state as well as for events. For example, with an enqueue for subscriber 40 in slot 100
and another in slot 108, the second decision uses the average from before the first
enqueue, and the second commit starts from the first one's result. An enqueue in slot 109
sees the first one's average.

The curve tables, weight shifts and draws have no such delay: an event sees every
configuration write in an earlier slot of its pipe.

Errors
~~~~~~

An event is rejected with drop 1 and level 0, with no commit, no draw and no counter
change other than the error counter, when:

- its kind is 3, or
- its kind is 2 on pipes 1 to 7, or
- its subscriber is ``SUBSCRIBERS`` or more.

Rejected events still take their slot and keep the stream's order. Their decision carries
event bits [15:0] as the tag, whatever the kind. The subscriber range applies to dequeues
as well as enqueues.

Configuration
-------------

A configuration packet is an event of kind 2 on pipe 0. It is taken out of pipe 0's
stream and sent to the partition that it names.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [55:54]
     - kind, 2
   * - [53]
     - write (1) or read (0)
   * - [52:50]
     - partition, 0 to 7
   * - [49:32]
     - address
   * - [31:0]
     - write data

Ordering
~~~~~~~~

A packet accepted on pipe 0 in slot ``n`` acts on partition ``p`` exactly as an event
accepted on pipe ``p`` in slot ``n + 2`` would. Pipe ``p``'s ready is low in the cycle
before edge ``n + 2``, so no event of pipe ``p`` takes that slot. For ``p`` other than 0,
slot ``n + 1`` is open to pipe ``p`` as usual, and an event accepted there comes before the
operation. The response takes the place in pipe 0's decision stream that an event of pipe 0
accepted in slot ``n + 2`` would take, behind the decision of every pipe-0 event accepted
before the packet. ``pipe0_event_ready`` is low at edges ``n + 1`` to ``n + 14``, so the
next packet can be accepted at edge ``n + 15`` at the earliest, and only one packet is
outstanding at a time. The response is at the pins
within 16 cycles of the packet's acceptance when ``pipe0_decision_ready`` is high.

As an example, take a read of partition 5 accepted at edge 100 while pipe 5 runs at full
rate. Pipe 5 accepts events at edges 100 and 101, its ready is low in the cycle before
edge 102, and it accepts again at edge 103. The read acts in slot 102, after the commits of
both earlier events and before that of the event from edge 103. A packet for partition 0
finds slot ``n + 2`` free on pipe 0, since pipe 0 is not ready then.

The operation comes two slots after its packet, not one, because the target is decoded
from pipe 0's pin register rather than from its pins. That way the ready of a pipe across
the die does not depend on pipe 0's pins in the same cycle.

Response
~~~~~~~~

A response has the read data in [18:3] (zero for a write and for an error), 1 in [2] for
an error and zero in [1:0]. An operation with an error changes nothing, and is counted in neither counter 10 nor
counter 11. An error is reported for an
undecoded address, an entry out of range, a write to a read-only field and any access with
target 3.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address bits
     - meaning
   * - [17:16]
     - target: 0 registers, 1 state, 2 curves, 3 none (error)
   * - [15:14]
     - level for state and curves: 1 subscriber, 2 VLAN group, 3 port (0 is an error)
   * - [13:3]
     - state entry
   * - [2:0]
     - state field
   * - [8]
     - curve half: 0 low, 1 high
   * - [7:0]
     - curve index ``{profile, color}``, or register number

Bits that a target does not name are ignored. A state entry must be below the level's
entry count and a port curve index below 64.

Wide values are read 16 bits at a time. Reading the low part of a value copies the whole
value into one holding register of the partition, and reading a high part returns that
register, so the parts always come from one moment even when events commit between the
reads. It resets to zero. The rules are:

- A read of state field 0 or 2 holds the whole entry, so fields 1 and 3 then return that
  entry's parts.
- When the last low part read was of its own kind (state, curve or counter), a high part
  returns its bits of the value that it held, whichever entry, curve or counter it names.
- After a low part of another kind, a high part's data is undefined.

State fields
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - read
     - write
   * - 0
     - occupancy[15:0], and holds the whole entry
     - occupancy = write data[19:0]
   * - 1
     - held occupancy[19:16]
     - error
   * - 2
     - average[15:0], and holds the whole entry
     - average = write data[27:0]
   * - 3
     - held average[27:16]
     - error
   * - 4
     - profile
     - profile = write data[5:0] (port: [3:0])
   * - 5
     - spare bits (zero in this revision, at every level); leaves the holding register
     - error
   * - 6, 7
     - error
     - error

State reads and writes are exact: they act on the state left by every commit in earlier
slots, and every later commit starts from what a write left. Events within eight slots
after a write still decide on the state as it was read, by the rule above.

Curve words
~~~~~~~~~~~

A curve write stores write data[31:0] (port: [27:0]) at the index, whatever the half bit.
A read of half 0 returns word[15:0] and holds the whole word, zero-extended to 32 bits. A
read of half 1 returns the held word's [31:16], so a port curve's bits [31:28] read as zero.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - reset
     - meaning
   * - 0x01
     - weights
     - read, write
     - 0
     - weight shift ``w`` of subscribers [3:0], VLAN groups [7:4] and ports [11:8];
       [15:12] read as zero
   * - 0x02
     - subscriber draw
     - read, write
     - 0xACE1
     - read: the register's value; write: seed from write data[15:0]
   * - 0x03
     - VLAN group draw
     - read, write
     - 0x5EED
     - as above
   * - 0x04
     - port draw
     - read, write
     - 0xC0DE
     - as above
   * - 0x05
     - decay interval (final revision only)
     - read, write
     - 0
     - ``k`` in [3:0], intervals of 2^(8 + ``k``) slots from the next interval end;
       [15:4] read as zero
   * - 0x06
     - interval number (final revision only)
     - read
     - 0
     - ``now`` of the read's own slot in [9:0]; [15:10] read as zero
   * - 0x10 + 2k
     - counter k, low
     - read, write
     - 0
     - read: bits [15:0], and holds the whole counter; write: clears the counter
   * - 0x11 + 2k
     - counter k, high
     - read
     - 0
     - held bits [31:16] (the holding register's, whichever counter is named)

A seed whose data[15:0] is zero is replaced by the register's reset value, whatever the
upper bits, because the register would stay at zero. Every other register number is an error.

Counters are 32 bits wide and wrap. An event is counted in the slot order, so a read in
slot ``s`` counts every event and operation in slots before ``s``. A clear leaves the
counter at zero. A clear counts in counter 11 like any operation without an error, except
a clear of counter 11 itself, which leaves it at zero.

.. list-table::
   :header-rows: 1

   * - k
     - counts
   * - 0
     - accepted enqueues
   * - 1, 2, 3
     - dropped enqueues by the reported level: subscriber, VLAN group, port
   * - 4 to 7
     - dropped enqueues by color 0 to 3
   * - 8
     - dequeues
   * - 9
     - clamps
   * - 10
     - events with an error
   * - 11
     - configuration operations without an error

Latency and flow control
------------------------

An event accepted at edge ``t`` has its decision valid at the pins after edge
``t + 13`` when the decision FIFO is empty and ``decision_ready`` is high. The
requirement bounds it at 18 cycles. Each pipe has a 20-entry decision FIFO. The design
lowers ``event_ready`` before the decisions in flight could overflow it, so a stalled
``decision_ready`` loses no decision and only slows the pipe. With ``decision_ready``
held high, every pipe accepts one event in every cycle, including back-to-back events on
one entry, except the cycles taken by configuration.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk`` by one register at the west edge, and
the domain enters reset at the first edge ``n`` that samples it low. The pipes' ready and
valid registers and the edge logic behind them take their reset from that register, so
from edge ``n + 1`` on, every ``event_ready`` and every ``decision_valid`` is low and the
edge logic is in reset. A transfer can therefore still happen at edges ``n`` and ``n + 1``,
two cycles into the low pulse, while the edge logic is out of reset. Events accepted at or
before edge ``n + 1`` whose decisions had not been taken are lost, as is an outstanding
configuration response. A single low sample is a full reset.

After ``rst_n`` returns high, each partition writes default values into all its memories:
zero state and curves that never drop (maximum and minimum all ones, slope zero). Every
``event_ready`` stays low meanwhile, and is first high at the 262nd edge after the first
edge that samples ``rst_n`` high. Registers, counters
and draws take their reset values. No port accepts a transfer while the logic behind it is
in reset or sweeping. The first event offered when ``event_ready`` rises is accepted
normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - events on one entry, 1 to 8 slots apart
     - commits in slot order from exact state; the later decision uses the state from
       before the earlier event
   * - events on one entry, 9 or more slots apart
     - the later event sees the earlier commit in both decision and commit, also when its
       read meets the earlier write at one SRAM edge (9 slots)
   * - configuration state write and events on the entry
     - ordered by slot (the packet's slot plus two) like an event
   * - configuration state read and events on the entry
     - returns the state after every earlier slot's commit
   * - curve write and events using the curve
     - events in later slots use the new curve, earlier ones the old
   * - counter read or clear and counted events
     - events in earlier slots are counted before the read or clear
   * - weight or seed write and enqueues
     - enqueues in later slots use the new value
   * - two configuration packets
     - never outstanding together, since pipe 0 is not ready
   * - ``decision_ready`` low and events
     - ``event_ready`` falls before the FIFO could overflow; no decision is lost
   * - reset and traffic
     - see `Reset`_

Scan and test
-------------

``test_mode`` selects ``scan_clk`` for all registers of the block and must be 0 in
functional use. With ``scan_enable`` high, each of the eight chains shifts from
``scan_in[c]`` to ``scan_out[c]``. Chain ``c`` runs through the four chains of partition
``c`` and then through a share of the top's own registers. Every register is a scan
register, and every clock gate is open while ``scan_enable`` is high. The chain lengths
and their order are written with the netlist.

Partition interface
-------------------

The partition ``wred_partition`` is hardened once and placed eight times. Its ports are
registered inside on both sides.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, or the scan clock in shift mode
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline
   * - ``scan_enable``
     - in
     - 1
     - scan shift enable, a buffered net, never registered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the partition's four scan chains
   * - ``event_valid``, ``event_data``
     - in
     - 1, 56
     - events of the partition's pipe, one per cycle at most
   * - ``intake_hold``
     - out
     - 1
     - 1 while the partition is in reset or sweeping
   * - ``decision_valid``, ``decision_data``
     - out
     - 1, 19
     - decisions: that of an event sampled at edge ``x`` is valid after edge ``x + 8``
   * - ``config_request_valid``, ``config_request_data``
     - in
     - 1, 51
     - configuration operation: write [50], address [49:32], write data [31:0]
   * - ``config_response_valid``, ``config_response_data``
     - out
     - 1, 17
     - response: read data [16:1], error [0]

The top sends a configuration operation in the same cycle as the empty slot that it made
on the partition's ``event_valid``, and the partition puts the operation into that slot.
Its response leaves on ``config_response_valid`` in the cycle in which that slot's
decision would have left on ``decision_valid``. Configuration requests come at least 15
cycles apart, as the top sends them, and never in the same cycle as an event. A partition
rejects an event of kind 2 at ``event_valid`` like one of kind 3.

``intake_hold`` is 1 out of reset and is low from the 258th edge after the first edge that
samples the partition's ``rst_n`` high, when the sweep is done. A partition with
``intake_hold`` high ignores ``event_valid`` and ``config_request_valid``. After the first
edge that samples ``rst_n`` low, ``decision_valid`` or ``config_response_valid`` can still
be high for one cycle. From the next edge on, both are low until ``intake_hold`` falls.

Final revision: idle decay
--------------------------

The final revision adds idle decay at all three levels. An entry that stays empty loses
half of its average for every interval that it stays empty, up to 15 halvings, and the
loss is applied when the next enqueue finds it. A subscriber that comes back after a quiet
spell is therefore judged on a low average. The pins, the latency, the visibility rule and
everything else above hold in the final revision too, except where this section says
otherwise. In the base revision registers 0x05 and 0x06 are errors and state field 5 reads
as zero.

Intervals
~~~~~~~~~

Each partition divides time into intervals of 2^(8 + ``k``) slots, where ``k`` is
register 0x05 (0 to 15). An interval is therefore 256 slots at ``k`` = 0 and 8,388,608
slots (8.4 ms) at ``k`` = 15. Here every cycle is a slot, whether it carries an event, a
configuration operation or nothing. Each interval has a 10-bit number ``now``, which goes
up by one at every interval end and wraps from 1,023 to 0. An operation uses the ``now``
of its own slot for everything: its idle count, the stamp it writes and a read of
register 0x06. The eight partitions start counting in the same slot after a reset, so
partitions that have had the same values of ``k`` have the same ``now`` in every slot.

A write of register 0x05 does not change the interval in progress. That interval keeps its
length and the new ``k`` applies from the next interval end, so the first interval with the
new ``k`` is 2^(8 + ``k``) slots long like every later one. When the write's slot is
among the last 16 slots of an interval, the new ``k`` may apply from the end after that
instead. A read of 0x05 returns the value last written, at once. Stamps are not rescaled,
so an idle count that spans a change of ``k`` counts intervals of both lengths.

Stamp
~~~~~

Every entry has a 10-bit stamp, the interval number at which it last emptied or was last
decayed. Subscriber and VLAN group entries keep it in bits [63:54] of their word, the bits
that the base revision keeps at zero, and each port keeps it in 10 more bits of its flops.
State field 5 reads the stamp at every level, zero-extended, and leaves the holding
register alone. A write of field 5 is still an error.

The stamp is written with the slot's ``now`` in three cases only:

- a dequeue takes the occupancy from above zero to zero,
- an enqueue finds the occupancy at zero, whatever its length and decision,
- a configuration write of field 0 (occupancy) or field 2 (average), whatever the value.

Every other commit keeps the stamp, except where it cancels a scrub (`Scrub`_). That
includes an enqueue that finds the entry occupied, a dequeue on an empty entry (clamped or
of length zero) and a profile write (field 4). A configuration read never changes a stamp.

Decay
~~~~~

An enqueue that finds the occupancy of an entry at zero computes its idle count::

    elapsed = (now - stamp) mod 1024

and shifts the average right by min(15, ``elapsed``) places, truncating. The level's
decision and its commit both use the shifted average. The curve gets its scaled average
``a`` from it, and the commit of `Commits`_ starts from it. The commit then writes ``now``
into the stamp. An enqueue that finds the occupancy above zero does not decay, and a
dequeue never changes the average.

The decision and the commit apply this rule each to the state that it starts from. The
decision takes the word as read under the visibility rule, with the commits of slots
``s - 9`` and older, and decays it when that word's occupancy is zero, by that word's
stamp. The commit takes the exact state left by every earlier slot and decays it when that
state's occupancy is zero, by that state's stamp. Within eight slots of another commit on
the entry the two can differ, as averages do in the base revision. A read of field 2
returns the stored average, never a decayed one.

Examples, all at the subscriber level with weight shift 2:

- Subscriber 77 empties in interval 200 with average 0x0C0_0000 (``a`` = 192). An enqueue
  in interval 203 finds it empty, so ``elapsed`` is 3 and the average becomes 0x018_0000
  (``a`` = 24) for the curve. The commit gives 0x018_0000 - 0x006_0000 = 0x012_0000 and
  stamp 203, and the occupancy grows by the packet's units if it is accepted.
- Had subscriber 77 instead stayed empty and taken a profile write in interval 300, it
  would have kept stamp 200. An enqueue in interval 302 then has ``elapsed`` 102 and
  halves 15 times, to 0x000_0180.
- An entry with stamp 1,020 that is enqueued in interval 3 has ``elapsed``
  (3 - 1,020) mod 1,024 = 7.
- Subscriber 40 is empty with stamp 41. An enqueue of length zero in the last slot of
  interval 41 leaves it empty with stamp 41, and an enqueue three slots later, in
  interval 42, commits from that state and halves once. Its decision still
  uses the word from before the first enqueue, with that word's own stamp.

Scrub
~~~~~

With 10 bits the idle count would wrap after 1,024 intervals: an entry that stayed empty
for 1,030 intervals would halve 6 times instead of 15. Each partition therefore refreshes
the stamps of long-empty entries in its idle slots.

A slot is idle on partition ``p`` when no event of pipe ``p`` was accepted in it and no
configuration operation acts on ``p`` in it. The slot in which pipe 0 accepts a
configuration packet is idle on partition 0, like the slots in which pipe 0's ready is
low. Rejected events and operations with an error take their slots, which are not idle.
In every idle slot the partition issues a scrub with index ``j``, which covers subscriber
``j`` mod ``SUBSCRIBERS``, VLAN group ``j`` mod 128 and port ``j`` mod 16. ``j`` is 0 in
the first slot after the reset sweep, which is idle, and goes up by one in every idle
slot. It wraps to 0 at the end of a round: after 1,023, or, where ``SUBSCRIBERS`` is above
1,024, after the power of two at or above ``SUBSCRIBERS`` less one (2,047 for 1,025 to 2,048
subscribers), so that every round reaches every subscriber.

A scrub takes each of its three entries in the state left by every earlier slot. When the
occupancy is zero and ``elapsed`` is 15 or more, it sets the stamp to
(``now`` - 15) mod 1024, which keeps ``elapsed`` at 15 or more for another 1,008
intervals. Otherwise it leaves the entry unchanged. A scrub gives no decision, counts
nothing and does not advance the draws. Apart from field 5 it has no effect that the pins
can show while the idle slots keep up.

An operation on the entry in the eight slots after a scrub does not see the scrub's stamp.
It starts from the state as it was before the scrub, and a read returns that state. An
event without an error that names the entry, or a state write without an error, also
cancels the scrub, and the entry then holds what the operation leaves. When that commit
keeps the stamp and leaves the occupancy at zero, it applies the scrub's rule itself, with
the ``now`` of its own slot: if ``elapsed`` is 15 or more, it sets the stamp to
(``now`` - 15) mod 1024. A profile write or a dequeue on an empty entry in those eight slots
therefore leaves the entry refreshed, as the scrub would have. A read commits nothing, so it
leaves the scrub in place, and so do rejected events and operations with an error. An
operation nine or more slots after the scrub starts from the scrubbed state, and a decision
made there before the cancelling commit is visible to it halves as the scrubbed stamp gives.
On a pipe that keeps the integration rule below, every entry that stays empty is refreshed
in each round, whether or not its scrub was cancelled, so an enqueue that finds its entry
empty for 15 intervals or more always halves 15 times.

Integration rule
~~~~~~~~~~~~~~~~

A round of scrubs takes 1,024 idle slots (2,048 where ``SUBSCRIBERS`` is above 1,024). The
queue manager must leave at least a round of idle slots in every 1,000 consecutive intervals
on each pipe, not counting the slots that configuration takes. A pipe at its line rate always does. An enqueue and a dequeue for
every minimum frame of 84 bytes on the wire at 200 Gb/s is 0.595 events per slot, so more
than 40% of the slots are idle, and 1,000 intervals are at least 256,000 slots.

When a pipe leaves fewer idle slots, the idle count wraps. An entry whose stamp was last
written ``m`` intervals before an enqueue that finds it empty halves
min(15, ``m`` mod 1024) times. After 1,023 intervals that is 15 halvings, after 1,024 it is
none, and after 1,030 it is 6.

Intervals after reset
~~~~~~~~~~~~~~~~~~~~~

Reset sets ``now``, ``k`` and ``j`` to zero, and the sweep writes zero stamps with the rest
of the state. The slot count stays at zero during the sweep. Interval 0 begins with the
partition's first slot after the sweep, which is also the idle slot of the first scrub.
That slot comes a fixed number of slots before the first slot in which ``event_ready`` is
high after the reset, the same number after every reset and in every partition. This
interface does not give the number. Software that needs the phase of the intervals reads
register 0x06, whose value changes in the first slot of each interval.

Where requests meet in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - an enqueue on an empty entry near an interval end
     - uses the ``now`` of its own slot for its idle count and its stamp
   * - events or state writes on one empty entry across an interval end, 1 to 10 slots
       apart
     - the later commit starts from the stamp that the earlier one left, and when that
       is the earlier slot's ``now``, the later enqueue halves once
   * - a profile write or a dequeue on an empty entry, then an enqueue 1 or more slots later
     - the enqueue halves by the idle count since the stamp that both kept
   * - a scrub and an event or state write on the entry 1 to 8 slots later
     - the operation cancels the scrub and acts on the state from before it, and a commit
       that keeps the stamp of an entry it leaves empty applies the scrub's rule in its own
       slot
   * - a scrub and a state read of the entry 1 to 8 slots later
     - the read returns the state from before the scrub, and the scrub stays
   * - a scrub and an operation on the entry 9 or more slots later
     - the operation starts from the scrubbed state
   * - a write of register 0x05 and an interval end
     - the interval in progress keeps its length, and the new ``k`` applies from the
       next end, or from the one after when the write is in the last 16 slots
   * - a read of register 0x06 and an interval end
     - the read returns the ``now`` of its own slot
