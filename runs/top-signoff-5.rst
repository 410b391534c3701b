top-signoff-5: full sign-off run of the top from top-route-4
============================================================

``signoff run signoff/wred_top.toml -j 8 --out build/signoff/wred_top --record`` judged the
top of top-route-4 (commit eaf8ff1 for the flow). It took 37 minutes, most of it in the DRC
deck, with the pending rows of top-signoff-4 still listed.

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-4
     - top-signoff-5
   * - setup at SS
     - +6.4 ps
     - +6.2 ps (``pipe3_decision_ready`` to ``pipe3_decision_data[17]``)
   * - hold, func mode
     - -3.4 ps at FF on 45 endpoints
     - +0.7 ps at FF, +1.0 ps at SS, +2.0 ps at TT
   * - hold, shift mode
     - -4.5 ps at FF on 74 endpoints
     - -1.5 ps at SS on 3 endpoints (``pipe5_event_data[32]`` to ``u_edge_5.pin_data[32]``),
       -0.5 ps at FF on 2, +0.3 ps at TT
   * - port registers' clock skew, 50 ps allowed
     - 52.9 ps at SS
     - 44.1 ps at SS, 33.4 ps at TT, 39.1 ps at FF
   * - clock-pin slew at TT, 60 ps allowed
     - 49.8 ps
     - 51.9 ps
   * - static IR drop
     - 0.64% on VDD, 0.61% on VSS
     - 0.64% on VDD, 0.61% on VSS
   * - power
     - 896.9 mW
     - 896.9 mW
   * - drc, lvs, equiv, rtl, electrical, bench, gatesim, coverage, mutants, crossings, levels
     - pass
     - pass

``SIGNOFF FAIL wred_top``, 27 checks passed. The port registers' spread and func-mode hold
now pass; the two other failures are the pending rows of those misses, which are removed.

Shift-mode hold misses by 1.5 ps at SS and 0.5 ps at FF on input paths into ``pin_data``
and ``outstanding`` registers. The hold margin took on the reference register's offset at
FF only, where the flow and sign-off were -0.4 ps apart after the clock ECO; at SS they
were +2.3 ps apart, and shift mode's hold check on a scan flop's D pin (with SE high) has a
few ps less room than func mode's on these paths. ``u_edge_5.pin_data[32]`` hangs on a leaf
of region ``south_2``, which the balance took to the slowest flavour to bring its early port
registers in, so at SS its clock comes late. The next run takes the largest offset at any
corner into the hold margin, with 3 ps besides.
