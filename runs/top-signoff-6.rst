top-signoff-6: the top signs off
================================

``signoff run signoff/wred_top.toml -j 8 --out build/signoff/wred_top --record`` judged the
top of top-route-5 (commit 7508d1d for the flow), with the pending rows of the top's hold and
port skew removed. It took about 25 minutes, beside the final top's run (top-final-signoff-3).

``SIGNOFF PASS wred_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-5
     - top-signoff-6
   * - setup at SS
     - +6.2 ps
     - +4.5 ps (``pipe6_event_valid`` to ``u_edge_6.outstanding[2]``)
   * - hold, func mode
     - +0.7 ps at FF, +1.0 ps at SS
     - +2.4 ps at FF, +7.2 ps at SS
   * - hold, shift mode
     - -1.5 ps at SS on 3 endpoints, -0.5 ps at FF on 2
     - +1.3 ps at FF, +7.2 ps at SS
   * - port registers' clock skew, 50 ps allowed
     - 44.1 ps at SS, 33.4 ps at TT, 39.1 ps at FF
     - 44.8 ps at SS, 39.5 ps at TT, 41.9 ps at FF
   * - clock-pin slew at TT, 60 ps allowed
     - 51.9 ps
     - 50.0 ps
   * - highest slew against Liberty's 320 ps
     - 312.7 ps
     - 312.7 ps
   * - static IR drop
     - 0.64% on VDD, 0.61% on VSS
     - 0.64% on VDD, 0.61% on VSS
   * - power at TT on the sustained workload
     - 896.9 mW
     - 896.9 mW
   * - coverage, mutants
     - pass
     - 100% of lines and branches; 30 of 30 mutants caught, control 17 of 20
   * - drc, lvs, equiv, rtl, electrical, bench, gatesim, crossings, levels
     - pass
     - pass (DRC on 326 of 1,628 windows, as the deck's draw gives)

The mutant draw's three control survivors are of the same kinds as before (README, Open).

Before this run, the same top was judged once with the old pending rows still listed, and
sign-off failed only on those rows; that run was stopped in its DRC deck and the rows
removed.

The project's own checks on this top (``make own-checks``): scan shift through the
partition's four and the top's eight chains pass, four-state simulation of the RTL and the
partition's netlist passes, and the targets pass. Flat timing across the hierarchy passes
setup (+4.5 ps at SS, 67.0 ps across the partitions' edges) and fails hold by 0.4 ps at FF
on four paths from a partition's ``decision_data`` register to the top's ``return_data``
register of the same pipe (-1.2 ps in all). The top's flow and sign-off time the partition by
its timing view, by which these paths have the clock ECO's hold margin; flat, a
partition's own clock tree and output path read a few ps faster than the view gives.
