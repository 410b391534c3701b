scrub-round-1: the scrub round reaches every subscriber
=======================================================

Cause
-----

The final revision's intake counted its scrubs with a 10-bit ``j`` and named subscriber ``j``
mod ``SUBSCRIBERS``. The plan accepts ``SUBSCRIBERS`` from 512 to 2,048, and above 1,024 a round
of 1,024 scrubs never reached subscribers 1,024 and up, whose stamps could then alias after
1,024 idle intervals. The project builds and signs off 1,024 subscribers, where the round was
complete; the bench's model has 1,024 subscribers too.

Fix
---

``eco/rtl.patch``: ``j`` has 10 bits, or ``SUBSCRIBER_BITS`` where that is more, so a round is
1,024 scrubs, or 2,048 for 1,025 to 2,048 subscribers. ``eco/bench.patch``: the model's round
(``SCRUB_ROUND``) follows the same rule and the bench's scrub index arithmetic uses it; it adds
``tb/scrub_round_tb.sv``, which runs the intake alone with no event and no operation, so that
every slot after reset is a scrub, and checks each scrub's subscriber, VLAN group and port
over two rounds and that the first round reaches every subscriber. ``scripts/scrub_round.sh``
runs it in Verilator at 512, 1,024, 1,536 and 2,048 subscribers, and ``make ci`` runs that on
its own copy of the final sources. The specification's scrub section and integration rule
give the longer round.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``scripts/scrub_round.sh`` on the final sources of commit 3417155 (the intake before the
       fix)
     - fails, as it should: at 1,536 and at 2,048 subscribers 2,048 of 4,112 scrubs name the
       wrong subscriber (scrub 1,024 names subscriber 0, not 1,024), and 512 and 1,024
       subscribers are not reached in the first round; 512 and 1,024 pass
   * - the same on the fixed sources
     - passes at all four settings (31 s in all)
   * - ``make synth LEVEL=wred_partition REVISION=final``, in a checkout and build folder of
       its own, once on each sources
     - the two synthesized netlists are byte for byte the same (``cmp``), since at 1,024
       subscribers ``j`` keeps its 10 bits
   * - ``signoff run signoff/wred_partition_final.toml --only bench`` on the fixed sources
     - PASS, 15 of 15 items (95 s); 1,000 events per kcycle, latency 13 cycles, configuration
       response 15 cycles

Since the synthesized netlist is the same, the final partition and top of run make-signoff-3,
built from commit 3417155, stand for this revision's layout as well; a later build rebuilds
them from synthesis, because the stages go by their sources' content.
