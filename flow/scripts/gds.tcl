# GDS of a routed level and its layout picture, streamed by KLayout, run by tclsh
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set top $::env(TOP)

# Views
# KLayout finds a LEF named by a relative path in the DEF's folder, so every path is made absolute.
set lefs [lmap lef [concat $tech_lef $cell_lefs $macro_lefs $block_lefs] {file normalize $lef}]
set cell_gds {}
foreach flavor $vt_flavors {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set block_gds {}
foreach name $hardened_blocks {
    lappend block_gds [file normalize $block_dir/7_final.gds]
}

# The kit has no layout for its SRAM macros, so they stay empty cells, as in the stock flow.
set no_layout [join $macro_masters |]

exec klayout -b -r $::env(FLOW_DIR)/scripts/stream.py \
    -rd technology_file=$platform_dir/KLayout/asap7.lyt -rd def_file=$build/7_final.def -rd top=$top \
    -rd lefs=$lefs -rd blocks=$block_gds -rd cells=$cell_gds -rd allow_empty=$no_layout \
    -rd out=$build/7_final.gds >@ stdout 2>@ stderr
exec klayout -b -r $::env(FLOW_DIR)/scripts/layout_picture.py \
    -rd gds=$build/7_final.gds -rd lyp=$platform_dir/KLayout/asap7.lyp -rd out=$build/7_final.png -rd width=1000 \
    >@ stdout 2>@ stderr
