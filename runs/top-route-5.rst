top-route-5: the top's hold margins at every corner
===================================================

After top-signoff-5 the hold margins take on the reference register's largest offset at any
corner (SS, TT or FF), with 3 ps besides, in the clock ECO and in the shared ECO's hold
repair at the top (commit 7508d1d). ``make gds LEVEL=wred_top`` (10 threads) then ran again
from stage 6_2. Figures on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock balance (6_2)
     - 573 s
     - as in top-route-4: port registers within 44.9 ps of the mean at SS, setup +10.8 ps,
       hold -22.1 ps
   * - shared ECO (6_eco)
     - 1,960 s
     - offsets +1.63 ps at SS and -0.79 ps at FF, so hold repaired to 4.63 ps: 192 hold
       buffers on 313 endpoints (346 new cells), the router over the whole top (694, 541,
       534, 4, 0 violations)
   * - flavour passes (6_3)
     - 498 s
     - 20 balance moves, 8 of them undone for setup; 57 data path cells and 53 registers or
       clock buffers moved a flavour for hold; port registers within 44.8 ps, setup +7.3 ps,
       hold +2.8 ps (func)
   * - final stage and GDS
     - 102 s
     - 17,067 cells of the top's own, 6,572 of them buffers; SLVT 1.7%

Against top-route-4 the top has 65 more cells, 38 more hold buffers among them. Sign-off of
this top is run top-signoff-6.
