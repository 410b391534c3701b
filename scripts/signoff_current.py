#!/usr/bin/env python3
"""Passes when a signoff run timed DATABASE as it is now, with the constraint files as they are now.
Usage: signoff_current.py REPORT DATABASE   (REPORT is the run's report.json)"""
import hashlib
import json
import sys

report_path, database = sys.argv[1:3]


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


try:
    with open(report_path) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    sys.exit(f"{report_path}: no sign-off run to take the constraints from ({error})")

inputs = report.get("inputs", {})
if "slack" not in report.get("checks", {}):
    sys.exit(f"{report_path}: the run did not time the layout")
if database not in inputs:
    sys.exit(f"{report_path}: the run did not read {database}")

# The database and every constraint file that the run read must be unchanged
stale = []
for path, recorded in sorted(inputs.items()):
    if path == database or path.endswith(".sdc"):
        try:
            if digest(path) != recorded:
                stale.append(path)
        except OSError:
            stale.append(path)
if stale:
    sys.exit(f"{report_path}: changed since the run: {', '.join(stale)}")
