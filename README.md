# Campbell-WRED

Campbell-WRED is the weighted-RED admission block of a broadband edge router's traffic
manager. For every enqueue and dequeue of eight 200 Gb/s pipes it walks the subscriber,
VLAN group and port levels, applies each level's drop curve for the packet's color, and
returns the decision while it commits the new occupancy and average. It has eight
identical partitions (`wred_partition`, one per pipe, 12 SRAMs each) under a thin top
(`wred_top`), in ASAP7 at 1.0 GHz.

![The top after placement: eight partitions in four columns and two rows, edge logic in the south strip](doc/images/wred_top_placed.png)

The design is not signed off. Both levels are placed; clock tree, routing, GDS and the
full sign-off run are still open.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, partition | 1.0 GHz, WNS >= 0 | +31.8 ps after placement (ideal clocks) | [place-2](runs/place-2.rst) |
| core clock at SS, top | 1.0 GHz, WNS >= 0 | +39.2 ps after placement (ideal clocks) | [place-2](runs/place-2.rst) |
| hold at FF | >= 0 | not measured yet | |
| event to decision | at most 18 cycles | 13 cycles | bench `workload` |
| throughput | 1,000 events per kcycle on every pipe | 1,000 | bench `workload` |
| configuration response | within 16 cycles | 14 cycles | bench `config_order` |
| partition cells | about 25,000 | 23,026 placed (21,241 synthesized) | [place-2](runs/place-2.rst) |
| top cells of its own | about 12,000 | 11,832 placed | [place-2](runs/place-2.rst) |
| SRAMs | 96 | 96 (12 per partition) | [place-2](runs/place-2.rst) |
| partition outline | up to 2:1, 44% start | 95.04 x 166.32 um (1.75:1), 44.0% placed | [place-2](runs/place-2.rst) |
| top outline | 1:1 to 1.3:1, channels at most 12 um | 439.78 x 356.40 um (1.23:1), 11.8 um channels | [place-2](runs/place-2.rst) |
| SLVT share | at most 35% per level | 3.1% partition, 0.6% top | [place-2](runs/place-2.rst) |
| static IR drop | 1.5% per level | not measured yet | |
| RTL coverage | 90% of lines and branches | 100% and 100% | CI |

Bench figures come from `signoff run signoff/wred_top.toml --only bench` on the RTL.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/partition`, `rtl/top`, `rtl/common` | SystemVerilog RTL of both levels and the SRAM, clock gate and clock mux wrappers |
| `macros` | simulation models of the three SRAM macros |
| `model`, `tb` | reference model and the self-checking top-level testbench `wred_tb` |
| `flow` | Yosys and OpenROAD scripts, one per stage, and the constraints by level and mode |
| `signoff` | sign-off configuration of each level, the specification's limits and the open items |
| `scripts` | the project's own checks and the CI script |
| `doc` | plan, interface specification and design review |
| `runs` | table and records of the runs |

## Tools

The build needs the installed OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, and the
machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from it
counts as signed off.

## Use

The test command, which CI runs on every landing:

    make ci

It runs `signoff` on the sources of both levels (lock, design, bench, mutants, coverage),
takes the partition through global placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), runs
`signoff --early` on the placed partition and on the top's netlist, and holds the placed
partition to the floorplan and scan targets.

`make place LEVEL=wred_top` builds the partition, its views and the placed top. Results go
to `build/`, which is best a link to a folder outside the checkout.

## Open

- Clock trees, routing, GDS and a full `signoff run` of both levels.
- Scan chain simulation, the four-state simulation, flat timing across the hierarchy and
  the other own scripts are not yet run by `make signoff`.
- The final revision with idle decay.
