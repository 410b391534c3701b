final-bench-1: decay tests on every pipe and longer intervals
=============================================================

The final top's mutant draw in make-signoff-1 left three survivors that the pins can show:

- ``u_partition_4.u_intake.slot_count``, bit 13 of its next value stuck at 0, so that an
  interval of 16,384 slots or more never ends. The bench set intervals of 256 to 2,048
  slots only, and only on partition 4.
- ``u_partition_5.u_vlan_engine.commit_drained`` inverted, and ``forward_drained_p7`` stuck
  at 1, which misjudge a dequeue that empties a VLAN group entry. The bench's decay traffic
  ran on pipes 0 to 3 only.

Change
------

``decay_interval`` in the final bench (``eco/bench.patch``, commit ae691f2) now:

- opens with seven cases on all eight pipes at once, at all three levels, with dequeues 1,
  2, 3, 5, 8, 9 and 10 slots after a commit on their entry. One entry goes from 255 units
  to 55 by two dequeues and is followed by an enqueue, so its stamp stays and nothing
  halves. Another is taken to zero in the last slots of an interval, so the enqueue in the
  first slot of the next interval halves once. All 14 entries of every pipe are read back
  against the reference model.
- writes interval settings 6 (16,384 slots), 7 (32,768 slots) and 0 to all eight
  partitions, reads the interval number on every partition just before and after the long
  intervals' ends (the last slot included) and from the first slot of the next 256-slot
  interval, and reads the interval register back.
- runs its random decay traffic and interval changes on all eight pipes instead of four.

No check was removed. The run takes 108,207 cycles (42,162 before), within a budget raised
from 80,000 to 160,000, and the bench check took 81 s under sign-off against 80 s.

Mutants by hand
---------------

Each mutation was applied to a scratch copy of the final sources, on the named instance
only, and ``signoff run signoff/wred_partition_final.toml --only bench`` was run on it:

.. list-table::
   :header-rows: 1

   * - mutation
     - bench
     - first failure
   * - ``u_partition_4`` slot count bit 13 stuck at 0
     - fail, ``decay_interval`` only
     - the interval number of partition 4 stays at 56 after the 16,384-slot end
   * - ``u_partition_5`` VLAN group ``commit_drained`` inverted
     - fail, ``decay_interval`` only
     - a stamp read back one interval late, and an average halved twice instead of once
   * - ``u_partition_5`` VLAN group ``forward_drained_p7`` stuck at 1
     - fail, ``decay_interval`` only
     - stamps 7 to 13 read back where 6 was expected
   * - none
     - pass, all 15 items
     -

Still open
----------

Slot count bits 15 to 22 matter only for intervals of 65,536 slots and more. Only partition
3 gets the largest setting (in ``decay_idle``, which checks that the interval number stops
moving), so a mutant on those bits would still survive. The bench's twelve runs are all in
use, so a further test has to join an existing run. A configuration response that differs
from the model is reported by its pipe and edge, not by its partition and address.
