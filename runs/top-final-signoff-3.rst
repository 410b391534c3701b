top-final-signoff-3: the final top from top-route-5
===================================================

``make gds LEVEL=wred_top REVISION=final`` copied the base top's database after its last
clock ECO pass (stage 6_3 of top-route-5) and wrote the final views with the final
partition's timing views; the final top's ``7_final.odb`` equals the base top's byte for
byte (``make frozen-top``). ``signoff run signoff/wred_top_final.toml -j 6 --out
build/signoff/wred_top_final --record`` judged it beside top-signoff-6, with the final top's
hold and port skew rows removed from the pending list.

``SIGNOFF OPEN wred_top_final (not signed off): 28 passed; open: frozen, levels``

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup at SS
     - +4.5 ps, as the base top
   * - hold
     - +2.4 ps at FF (func), +1.3 ps at FF (shift)
   * - port registers' clock skew
     - 44.8 ps at SS, clock-pin slew 50.0 ps at TT
   * - static IR drop, power
     - 0.64% on VDD, 0.61% on VSS; 912.2 mW with the final partition's activity
   * - frozen (open, 'tool:' row)
     - ``frozen.start is the final layout itself``: sign-off 1.6d still refuses a start
       whose content equals the layout it judges, so the 'tool:' row stays and ``make
       frozen-top`` stands in
   * - levels (open)
     - the final partition's own run says OPEN (signoff-4), on its utilization goal
       (50.2% against 48%)
   * - the rest, DRC, LVS and the bench included
     - pass

The own checks on the final revision are in the own-checks record.
