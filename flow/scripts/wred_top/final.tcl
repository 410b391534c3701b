# Top final stage: the shared one, on the database of the top's last clock ECO pass (stage 6_3)
# The shared script names its own input, 6_eco. Editing it would send the signed-off partition back through
# its final stage and the top through its whole flow, so a trace holds the variable at the pass's output.
set stage_input 6_3_trim
trace add variable stage_input write {apply {{args} {set ::stage_input 6_3_trim}}}
source $::env(FLOW_DIR)/scripts/final.tcl
