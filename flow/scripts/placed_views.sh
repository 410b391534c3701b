#!/bin/bash
# Views of the globally placed partition, one OpenROAD session a corner, for synthesizing the top
# before the partition is routed. CI uses them, since it takes the partition only through global placement.
set -e
for corner in slow fast typical; do
    CORNER=$corner openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/placed_views.tcl"
done
