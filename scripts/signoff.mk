# The project's own sign-off checks, after the full flow of both levels and the signoff runs
# Another revision's folders can be given on the command line, for example
# make own-checks OWN_PARTITION=build/wred_partition_final OWN_TOP=build/wred_top_final OWN_START_LIMIT=48

OWN_PARTITION ?= build/wred_partition
OWN_TOP ?= build/wred_top
OWN_PARTITION_SIGNOFF ?= build/signoff/$(notdir $(OWN_PARTITION))
OWN_TOP_SIGNOFF ?= build/signoff/$(notdir $(OWN_TOP))
OWN_DESIGN_JSON ?= design.json
OWN_OUT ?= build/own/$(notdir $(OWN_TOP))

# Starting utilization of the partition, in percent. The final revision starts in the base outline and takes 48.
OWN_START_LIMIT ?= 44

# The newest netlist and database of a level, from placement on, so the chains are stitched
newest = $(lastword $(sort $(wildcard $(1)/[3-9]_*.$(2))))

.PHONY: own-checks scan-sim xprop-sim flat-timing targets

own-checks:
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) scan-sim xprop-sim flat-timing targets

# Needs the newest netlist of each level, build/wred_partition/[3-9]_*.v and build/wred_top/[3-9]_*.v
scan-sim:
	OUT=$(OWN_OUT)/scan_partition scripts/scan_shift_sim.sh wred_partition $(call newest,$(OWN_PARTITION),v)
	OUT=$(OWN_OUT)/scan_top scripts/scan_shift_sim.sh wred_top $(call newest,$(OWN_TOP),v) \
		$(call newest,$(OWN_PARTITION),v)

# Needs the RTL that design.json names and the partition's synthesized netlist, build/wred_partition/1_synth.v
xprop-sim:
	OUT=$(OWN_OUT)/xprop_rtl scripts/xprop_sim.sh rtl $(OWN_DESIGN_JSON)
	OUT=$(OWN_OUT)/xprop_netlist scripts/xprop_sim.sh netlist $(OWN_PARTITION)/1_synth.v

# Needs signoff's full runs of both levels: build/signoff/NAME/layout/final.v, parasitics/SS.spef and FF.spef,
# and the top's timing/func/SS/effective.sdc and FF/effective.sdc
flat-timing:
	mkdir -p $(OWN_OUT)
	failed=0; \
	for corner in slow:SS fast:FF; do \
		CORNER=$${corner%:*} OUT=$(OWN_OUT)/flat_timing \
		TOP_NETLIST=$(OWN_TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(OWN_TOP_SIGNOFF)/parasitics/$${corner#*:}.spef \
		PARTITION_NETLIST=$(OWN_PARTITION_SIGNOFF)/layout/final.v \
		PARTITION_SPEF=$(OWN_PARTITION_SIGNOFF)/parasitics/$${corner#*:}.spef \
		TOP_SDC=$(OWN_TOP_SIGNOFF)/timing/func/$${corner#*:}/effective.sdc \
		timeout 3600 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl \
		> $(OWN_OUT)/flat_timing_$${corner%:*}.log 2>&1 || failed=1; \
		grep -E "^(flat |worst path|FLAT|Error)" $(OWN_OUT)/flat_timing_$${corner%:*}.log; \
	done; \
	[ $$failed -eq 0 ]

# Needs build/wred_partition/2_1_floorplan.odb, the newest database of each level, and signoff's SPEF if it has run
targets:
	PARTITION_SPEF_DIR=$(wildcard $(OWN_PARTITION_SIGNOFF)/parasitics) TOP_SPEF_DIR=$(wildcard $(OWN_TOP_SIGNOFF)/parasitics) \
	START_LIMIT=$(OWN_START_LIMIT) OUT=$(OWN_OUT)/targets scripts/targets.sh $(OWN_PARTITION)/2_1_floorplan.odb \
		$(call newest,$(OWN_PARTITION),odb) $(call newest,$(OWN_TOP),odb)
