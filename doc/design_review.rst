Design review
=============

The plan was reviewed before any design work, by working concrete cases through it
against the requirements alone. Each finding below is a case that the first plan got
wrong, with the fix that the plan and the specification took and the test or run that
covers it. R12 to R14 came from a second review of the plan, after the first full
pass of both levels. R15 to R19 came from the review of the final revision's plan and
close R10. R20 was found later in the final revision's scrub rule.
Bench runs are named by their plusargs (``+test=NAME``) in the top-level testbench
``wred_tb``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Events E1 to E6 are accepted on pipe 0, then a counter read of partition 0. A read
       that takes no pipeline slot answers before E1 to E6, misses their drops, and a
       register write that takes no slot changes their commits.
     - high
     - Every configuration operation takes a pipeline slot (the packet's slot plus two on
       the target pipe), and its response takes that slot's place in pipe 0's decision
       stream.
     - bench ``config_order``: counter read and register write right behind a burst on
       pipe 0, order and values checked against the model
   * - R2
     - A profile write to subscriber 40 in slot s and an enqueue for subscriber 40 in slot
       s + 2: the enqueue read the old word, commits it after the write, and the write is
       lost.
     - high
     - Configuration operations carry their level and entry through the hazard tags, and
       read or merge at P8 on the forwarded word.
     - bench ``config_state``: state writes and reads at distances 1 to 10 from events on
       the same entry, at each level
   * - R3
     - Ready stays 1 in the first reset cycle and accepts a lost event. After release the
       top accepts events that arrive mid-sweep and leaks credits. A one-cycle reset pulse
       lets pre-reset decisions into the fresh FIFOs.
     - high
     - Ready is cleared from the first reset register. The top's edge logic stays in reset
       until every partition has been in reset for its pipeline depth. ``intake_hold``
       resets to 1 on both sides of the partition boundary.
     - bench ``reset``: one-cycle and long resets in mid-traffic, an event offered in the
       first ready cycle, full-rate traffic after four resets
   * - R4
     - A registered ``scan_enable`` is itself in a chain, follows the shifted pattern and
       corrupts every load.
     - high
     - ``scan_enable`` and ``test_mode`` are buffered nets, never registered.
     - scan shift simulation through every chain of both netlists (``make scan-sim``),
       run record own-checks
   * - R5
     - Event A on port 3 and event B on port 3 two slots later: B's state is selected
       before the flops hold A's commit, so A's length is lost at the port level.
     - high
     - All three levels take distances 2 to 9 from the commit history. The port flops
       serve only older commits.
     - bench ``hazard``: back-to-back events on one port at distances 1 to 10 with the
       VLAN group and subscriber held apart
   * - R6
     - The commit loop is about 850 ps in RVT at SS. Fan-out to eight banks and the SRAM
       setup bring it to about 1,020 ps against 970 ps.
     - medium
     - Banks are written from a P9 write-back register (reads at P1, writes at P10,
       history nine; visibility nine slots since R12). The loop is built in LVT and SLVT.
     - placed timing at SS of the partition, with the loop's worst path in the run
       records place-1 and place-2, and the routed partition's sign-off timing in
       signoff-1 and signoff-2 (+25.6 and +21.4 ps at SS)
   * - R7
     - With a 16-entry decision FIFO and 18 cycles of latency, 19 credits are needed and
       the pipe runs 16 events in 19 cycles (84%).
     - medium
     - The FIFO has 20 entries, the bound plus two.
     - bench ``workload`` (``events_per_kcycle`` of 1,000 on every pipe) and ``stall``
   * - R8
     - A configuration operation to a busy far partition answers in 20 cycles, because the
       ``intake_hold`` round trip to the top takes six cycles before the bubble starts.
     - medium
     - The decoder drops the target pipe's ready itself, decoded from pipe 0's pin register.
       The response is at the pins by t + 16.
     - bench ``config_order``: reads of partition 7 while pipe 7 runs at full rate, with
       the response latency measured
   * - R9
     - Occupancy 0x0FFFF: the low read returns 0xFFFF, an enqueue commits, the high read
       returns 1, and software sees 0x1FFFF.
     - medium
     - Reading the low part holds the whole word or counter, and the other parts come from
       the holding register.
     - bench ``config_state``: split reads across a carry with events between them
   * - R10
     - In the final revision, an entry empties with stamp S and is enqueued 1,030
       intervals later: the design computes 6 halvings, the requirement 15.
     - medium
     - A scrub in idle slots sets the stamp of every entry empty for 15 intervals or more
       to ``now`` - 15, and the queue manager must leave at least 1,024 idle slots in every
       1,000 intervals on each pipe. R15 to R18 cover the scrub and the stamp.
     - final revision's bench ``decay_idle``: idle times of 14, 15, 1,023, 1,024 and 1,030
       intervals at each level, with the scrub (14, 15, 15, 15 and 15 halvings) and with
       the pipe starved of idle slots (14, 15, 15, 0 and 6 halvings)
   * - R11
     - A seed of zero keeps every draw at 0, so every enqueue above the minimum is dropped.
     - medium
     - The draw registers reset to nonzero values, and a zero seed is replaced by the
       reset value.
     - bench ``curves``: seed write of zero, then draws checked against the model
   * - R12
     - Enqueues A and B for subscriber 5 nine slots apart: A's write at P10 and B's read
       at P1 reach one bank row at the same edge. A real 1R1W array may return the old
       word, the new one or a mix, so B decides on a wrong average or curve. Every
       simulation passed, because the project's SRAM model returned the old word.
     - high
     - Each level compares its read with the P9 write at that edge and on a match takes
       the P9 word in place of the bank output or the port flops. Decisions now see the
       commits of slots nine and more before theirs. The SRAM model returns X on such a
       read.
     - bench ``hazard``: one entry at distances 8, 9 and 10 at each level, with curves
       that tell nine-slot from ten-slot visibility apart
   * - R13
     - Each level's draw register stepped once per enqueue, so successive draws shared
       15 bits. With (average - minimum) x slope at 1,024 a drop should come once in 64
       enqueues, but one drop was followed by another about half the time.
     - medium
     - Every enqueue advances the register by sixteen steps, so successive draws share
       no bits. The three levels keep their different reset values.
     - bench ``draws``: drop rate and drop-after-drop rate over a few thousand enqueues,
       and the three reset values read back
   * - R14
     - With ready and the edge logic both reset from the first reset register, an event
       accepted in the first cycle of reset is cleared at the pin register while the
       logic behind the port is in reset.
     - medium
     - Ready, ``decision_valid`` and the edge logic all take their reset from the west-edge
       register, so they fall together one edge after it, two cycles into a low pulse,
       and events accepted until then are dropped with those in flight. Ready no longer
       samples the pin itself, whose path across the die missed setup by 41 ps (run
       top-cts-1).
     - bench ``reset``: events offered in the first two cycles of long and one-cycle
       pulses, and an assertion in the edge pipeline that no event is taken while its
       edge logic is in reset
   * - R15
     - Port 3 is empty since interval 100. A scrub in interval 105 writes the word back
       with stamp 100, and enqueue B three slots later forwards it, gets only the 0-or-1
       shift allowed for forwarded words, and commits average A instead of A/32.
     - high
     - Younger operations leave scrubs out of their hazard match and start from an older
       operation's commit or from the read, whose path applies the full shift. An
       operation in the eight slots after a scrub cancels the scrub.
     - final revision's bench ``decay_hazard``: enqueues on empty entries 1 to 10 slots
       after their scrub, aged 5 and 20 intervals, at each level; clamped dequeues,
       profile writes and stamp reads 1 to 10 slots after a scrub that restamps, with the
       stamp read back before the next scrub of the entry
   * - R16
     - The decay's 8% of cells on a base partition at 46.75% routed (21 points of it
       macros) gives about 48.8%.
     - high
     - Both figures are measured routed by the same script. The base must be at or below
       45.5% for the final revision to stay at or below 48%, and the decay's budget is
       about 2,000 cells.
     - partition utilization row of the own targets (``make own-checks``) on the routed
       base and final partitions
   * - R17
     - Subscriber 77 empties in interval 200 with a high average. A profile write in
       interval 300 restamps it, so an enqueue in interval 302 halves only twice and is
       dropped instead of accepted.
     - medium
     - The stamp is written only when a dequeue empties the entry, an enqueue finds it
       empty, or a configuration write sets its occupancy or average. A source that keeps
       an old stamp, one slot before an enqueue, gets the full shift computed a cycle
       ahead, off the commit loop.
     - final revision's bench ``decay_hazard``: a profile write or a clamped dequeue on an
       entry empty for 6 intervals, then an enqueue 1 to 10 slots later; a dequeue on an
       entry that emptied 1 to 10 slots before, in the interval after it, then an enqueue in
       the next slot (one halving); ``decay_idle``: the same 100 intervals after the entry
       emptied (15 halvings)
   * - R18
     - An enqueue three slots before an interval end decays by 5 at P2 and stamps 46 at
       P8, so the entry is halved 9 times in 10 idle intervals.
     - medium
     - The intake samples ``now`` once per slot and the operation carries it. Every use
       takes that value, a read of the interval number too.
     - final revision's bench ``decay_hazard``: enqueues on entries stamped one interval
       earlier in the last ten slots before an interval end and the first ten after it;
       ``decay_interval``: the interval number read in the last slot of an interval and
       the first slot of a later one, at ``k`` = 0 to 3
   * - R19
     - Event A in slot a and event B on the same subscriber in slot a + 9: B's read takes
       A's P9 word, so B's decision includes A's commit, against a ten-slot rule. The port
       flops disagree unless they are bypassed too.
     - medium
     - The rule is nine slots at every level, and the port read has the same P9 bypass as
       the banks (R12).
     - bench ``hazard`` in both revisions: one entry at distances 8, 9 and 10 at each
       level
   * - R20
     - Subscriber 489 empties in interval 0 and its scrub in interval 21 sets the stamp to 6.
       The pipe stays busy until the next round, in interval 1,011, where a profile write three
       slots after the entry's scrub cancels it and keeps stamp 6. An enqueue in interval
       1,036 then finds an idle count of 6 and halves 6 times, not 15. With weight shift 15
       the curve sees ``a`` = 63 instead of 0, the average reads 0x03FFB81 instead of
       0x0001FFE, and a curve of minimum 1 and maximum 50 drops the enqueue, although the
       pipe kept the integration rule.
     - medium
     - A commit that cancels a scrub and keeps the stamp of an entry that it leaves empty
       applies the scrub's rule in its own slot: with an idle count of 15 or more it sets the
       stamp to ``now`` - 15.
     - final revision's bench ``decay_cancel`` (in the run ``decay_interval+decay_cancel``):
       this case at the subscriber and the port level (where all 64 scrubs of the port in the
       round are cancelled), once by profile writes and once by clamped dequeues, with the
       decision, the average and the stamps read back against the model and the
       specification's figures; ``decay_hazard``: stamps read after scrubs cancelled 1 to 8
       slots later

Found sound
-----------

The review recomputed these and found them sound: the latency of 13 cycles on every pipe, the
8-bit curve address and the 96 SRAMs, that the average update can neither overflow nor go
negative, the macro area (3,318 um2, 21% of the partition) and the two bank columns of
134 um, partition utilization near 43% and 45% after the final revision's growth, the
top outline of about 432 by 358 um (1.21:1) with 158 south-edge pins under each column,
unbuffered M7 crossings of the south row at about 60 ps, port budgets of 570 ps in and
520 ps out with registers at the pins, and a static drop under one bank of about 6 mV
against 10.5 mV.
