# Campbell-WRED

Campbell-WRED is the weighted-RED admission block of a broadband edge router's traffic
manager. For every enqueue and dequeue of eight 200 Gb/s pipes it walks the subscriber,
VLAN group and port levels, applies each level's drop curve for the packet's color, and
returns the decision while it commits the new occupancy and average. It has eight
identical partitions (`wred_partition`, one per pipe, 12 SRAMs each) under a thin top
(`wred_top`), in ASAP7 at 1.0 GHz.

![The top after placement: eight partitions in four columns and two rows, edge logic in the south strip](doc/images/wred_top_placed.png)

The design is not signed off. Both levels are placed, and the partition has been through
its clock tree and detailed routing once with no router or antenna violations (run
route-1). Fill, GDS, the top's tree and routing, and the full sign-off runs are still
open.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, partition | 1.0 GHz, WNS >= 0 | +31.8 ps after placement (ideal clocks) | [place-2](runs/place-2.rst) |
| core clock at SS, top | 1.0 GHz, WNS >= 0 | +39.2 ps after placement (ideal clocks) | [place-2](runs/place-2.rst) |
| core clock at SS, partition, routed | 1.0 GHz, WNS >= 0 | -2.9 ps at global route (propagated clocks) | [route-1](runs/route-1.rst) |
| hold at FF, partition | >= 0 | +6.8 ps at global route | [route-1](runs/route-1.rst) |
| routing, partition | no violations | 0 router violations, 0 antenna violations, no overflow | [route-1](runs/route-1.rst) |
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

`make signoff` builds both levels to GDS, runs `signoff` in full on each, and then the
project's own checks (`scripts/signoff.mk`: scan shift simulation through every chain,
four-state simulation, flat timing across the hierarchy, and the targets table).

## Open

- The partition's fill step stopped the first routed run (no filler masters for the RVT
  rows), so neither level has a GDS or a full `signoff run` yet, and RTL freeze is not
  declared.
- The commit loop is the worst path after routing (-2.9 ps at global route). Duplicating
  its distance-1 select register per slice of the state word is the RTL change that the
  route-1 record calls for.
- The partition took 3,173 hold buffers and reached 47% utilization after the tree, which
  leaves little of the 48% allowed for the final revision.
- Flat timing with parasitics waits for routed databases of both levels.
- Surviving mutants that the pins cannot show (CI's draw): a clock gate's scan enable stuck
  at 1, the hazard window's reset (the sweep outlasts the nine-slot window), and idle memory
  read enables whose data no output uses.
- The final revision with idle decay.
