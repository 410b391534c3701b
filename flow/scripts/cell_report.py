#!/usr/bin/env python3
"""Counts the cells of a mapped ASAP7 netlist by kind and threshold flavor.

Exits with 1 when the SLVT share is above the limit (--slvt-max, percent of all standard cells).
"""
import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*\s*\(|#\()")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def kind_of(cell):
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops and latches"
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell.startswith(("TIEHI", "TIELO")):
        return "ties"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--slvt-max", type=float, default=35.0)
    args = parser.parse_args()

    cells = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    if not cells:
        sys.exit(f"{args.netlist}: no cell instances found")

    kinds = collections.Counter()
    flavors = collections.Counter()
    others = collections.Counter()
    for cell, count in cells.items():
        flavor = FLAVOR.search(cell)
        if not flavor:
            others[cell] += count
            continue
        kinds[kind_of(cell)] += count
        if kind_of(cell) != "physical":
            flavors[flavor.group(1)] += count

    standard = sum(flavors.values())
    print(f"{'kind':<20}{'cells':>10}")
    for kind, count in sorted(kinds.items()):
        print(f"{kind:<20}{count:>10}")
    for cell, count in sorted(others.items()):
        print(f"{cell:<20}{count:>10}")
    print(f"{'standard cells':<20}{standard:>10}  (physical cells left out)")
    print()
    for flavor, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if flavors[flavor]:
            print(f"{name:<8}{flavors[flavor]:>10}{100.0 * flavors[flavor] / standard:>9.1f}%")
    share = 100.0 * flavors["SL"] / standard
    if share > args.slvt_max:
        print(f"SLVT share {share:.1f}% is above {args.slvt_max:.0f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
