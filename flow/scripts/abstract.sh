#!/bin/bash
# Abstract views of a routed level, one OpenROAD session a corner
# With several corners loaded, write_timing_model gives every view the slow corner's clock-to-output.
set -e
for corner in slow fast typical; do
    CORNER=$corner openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/abstract.tcl"
done
