signoff-3: full sign-off run of the partition from route-4
==========================================================

``signoff run signoff/wred_partition.toml -j 4 --out build/signoff/wred_partition
--record`` ran every check on the partition from route-4 in 46 minutes, beside the top's
build, and gave ``SIGNOFF PASS wred_partition`` with 28 checks passed. The bench now runs
the RTL with the configuration decode registered at pipe 0's edge, and the mutant draw is
taken in ``u_partition_1``, where a configuration write on pipe 0 can be followed by events
of pipe 1 within the nine-slot window.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or note
   * - slack
     - pass, 36 items
     - setup +23.3 ps at SS, hold +1.8 ps at FF, both modes
   * - clocks
     - pass
     - latency 209 ps at SS, skew 19 ps, port registers within 8.0 ps of the mean, clock slew 29.0 ps
   * - electrical
     - pass, 13 items
     - no slew, capacitance or fanout miss
   * - routing, drc, lvs
     - pass
     - no DRC violation on the deck's draw
   * - power, ir
     - pass
     - 111.0 mW on the workload window; static drop 1.21%, against 1.5%
   * - placement
     - pass
     - 46.02% of the core, 25,790 cells and 12 SRAMs
   * - bench, gatesim, coverage, mutants
     - pass
     - configuration response in 15 cycles, 13-cycle latency, 1,000 events per kcycle;
       100% of lines and branches; mutants 29 of 30, and 15 of 20 in control logic
   * - goals
     - pass
     - die area 16,012 um2 against the frozen 16,013
   * - record
     - written
     - 18 figures in ``runs/signoff.csv``

The surviving mutants are those of signoff-2: a clock gate's scan enable stuck at 1, four
mutants of the hazard window's reset in ``wred_intake``, and the read enable in the load
condition of the VLAN group store's bypass select. None is new in ``u_partition_1``.
