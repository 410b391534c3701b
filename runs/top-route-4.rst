top-route-4: the top's clock ECO measured as sign-off measures
===============================================================

Two causes were found behind top-signoff-4's misses, both in how the flow read the routed
top, not in the layout:

- Port budgets. The SDC's input and output delays count from one register's clock
  (``at_mean_arrival`` in the SDC's helper), the register nearest the mean clock arrival at
  every loaded corner at once. The flow's sessions load every corner; sign-off loads one
  corner a session and takes the register nearest that corner's mean. On the routed top of
  top-route-3 the two were 2.75 ps apart at FF: the flow read -0.60 ps of hold on
  ``pipe3_decision_ready`` to ``u_edge_3.outstanding[1]``, and the same flow scripts with
  only the fast corner loaded read -3.35 ps, as sign-off did (-3.4 ps). The extraction is
  not the cause: sign-off's SPEF of that top equals the flow's, line for line after the
  date.
- Port register spread. The clock ECO held the port registers against their own mean
  arrival, on the late arrival at SS. Sign-off takes each register's latency midway
  between its early and late arrival and holds the port registers against the mean of all
  4,794 of the top's registers, which was 12 to 17 ps earlier. The ECO's 34.8 ps was 52.9
  ps at sign-off.

Changes (commits ab6c9e6 and eaf8ff1):

- The clock ECO (``flow/scripts/wred_top/eco_clock_balance.tcl``) reads the spread with the
  SDC helper's own latency and mean, at every corner, aims at 35 ps and lets a hold move
  take it to 46 ps. A balance move may cost setup down to 60 ps below its floor, since the
  shared ECO's setup repair and the data paths' flavours win it back.
- Margins take the reference register's offset on (``flow/scripts/wred_top/port_reference.tcl``):
  setup 3 ps plus the offset at SS, hold 2 ps plus the offset at FF, measured again before
  each hold round. The SDC's reference register keeps its clock: in a first trial a hold
  move on its clock path put the flow's budgets 20.9 ps away from sign-off's at SS.
- The shared ECO's hold repair keeps that margin at the top (``flow/scripts/wred_top/eco.tcl``),
  and the clock ECO's flavour passes run once more on the shared ECO's rerouted result, as
  stage 6_3, which changes no wire. The top's final stage reads 6_3.

``make gds LEVEL=wred_top`` (10 threads) then ran from stage 6_2, since 6_1 and everything
before it were unchanged. Figures on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock balance (6_2)
     - 578 s
     - port registers from 84.6 ps off the mean at SS to 44.4 ps after 12 clock buffer
       moves (region ``south_2`` and its leaves to RVT, setup -57.8 ps at the deepest);
       setup won back to +10.8 ps by data path flavours; hold -22.1 ps
   * - shared ECO (6_eco)
     - 2,049 s
     - hold repaired to 2.62 ps: 154 hold buffers (281 new cells), the router over the whole
       top (606, 535, 518, 11, 0 violations)
   * - flavour passes (6_3)
     - 351 s
     - setup +1.7 ps on entry; 20 balance moves, 16 of them undone for setup; 11 hold moves
       by clock; port registers within 44.1 ps, setup +5.6 ps, hold +0.4 ps (func)
   * - final stage and GDS
     - 106 s
     - 17,002 cells of the top's own, 6,507 of them buffers; SLVT 1.7%

Sign-off of that top is run top-signoff-5.
