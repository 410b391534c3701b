--- a/flow/scripts/cts.tcl
+++ b/flow/scripts/cts.tcl
@@ -241,7 +241,7 @@
     source $::env(FLOW_DIR)/scripts/$::env(LEVEL)/clock_tree.tcl
 } else {
     clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
-        -no_insertion_delay -repair_clock_nets
+        -no_insertion_delay -repair_clock_nets {*}$clock_tree_options
     estimate_parasitics -placement
     foreach inst [$block getInsts] {
         if {[string match SDFH* [[$inst getMaster] getName]]} {
--- a/flow/wred_partition.tcl
+++ b/flow/wred_partition.tcl
@@ -29,8 +29,14 @@
 
 # Clock tree
 # The tree's long runs are on M5, so it is estimated with M5's resistance, not the kit's average for clocks.
-set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
+# The final revision's tree is lighter (run final-3). The base revision's tree on the final netlist had 470 BUFx8
+# leaves of about 10 sinks each, 333 BUFx12 above them and 499 dummy loads that the builder puts at its leaves to
+# even their loads: 225 um2, 1.5 points of the partition's utilization. Here a leaf takes up to 20 sinks within
+# 60 um, BUFx12 is left out of the builder's list (it stays the root buffer, which the builder also uses above the
+# leaves), and the builder adds no dummy loads.
+set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
 set clock_root_buffer BUFx12_ASAP7_75t_L
+set clock_tree_options {-dont_use_dummy_load -sink_clustering_size 20 -sink_clustering_max_diameter 60}
 # Clock gates moved up the tree share a feed buffer with the others within this many um
 set clock_gate_feed_reach 30
 set clock_wire_layer M5
