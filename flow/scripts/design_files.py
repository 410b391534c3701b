#!/usr/bin/env python3
"""Prints the synthesized RTL files of a design JSON; SRAM models under macros/ are left out."""
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(" ".join(path for path in design["files"] if not path.startswith("macros/")))
