# Campbell-WRED implementation flow. LEVEL is wred_partition (default) or wred_top.

LEVEL ?= wred_partition
THREADS ?= 8
DESIGN_JSON_wred_partition ?= designs/wred_partition.json
DESIGN_JSON_wred_top ?= design.json
DESIGN_JSON := $(DESIGN_JSON_$(LEVEL))

export LEVEL THREADS
export TOP := $(LEVEL)
export FLOW_DIR := flow
export BUILD_DIR := build/$(LEVEL)
export TMPDIR := /tmp
export STAGE_KEY := $(LEVEL) $(THREADS)
export RTL_FILES = $(shell python3 flow/scripts/design_files.py $(DESIGN_JSON))

B := $(BUILD_DIR)
STAGE := flow/scripts/stage.sh
SETTINGS := flow/platform.tcl flow/$(LEVEL).tcl
OPEN := $(SETTINGS) flow/scripts/open.tcl
SDC := flow/constraints/$(LEVEL).sdc
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# The top is built on the partition's abstract views
ifeq ($(LEVEL),wred_top)
BLOCK_STAMP := build/wred_partition/4_abstract.stamp
else
BLOCK_STAMP :=
endif

.PHONY: all synth floorplan scan pdn global_place place abstract block check_floorplan check_floorplan_ci ci clean

all: place

synth: block
	$(STAGE) $(B)/1_synth.stamp $(B)/logs/1_synth.log $(DESIGN_JSON) $(RTL_FILES) $(BLOCK_STAMP) $(SETTINGS) \
		flow/scripts/synth.tcl flow/scripts/abc_delay.script flow/scripts/cell_report.py -- \
		yosys -q -c flow/scripts/synth.tcl -l $(B)/logs/1_synth.yosys.log

floorplan: synth
	$(STAGE) $(B)/2_1_floorplan.stamp $(B)/logs/2_1_floorplan.log $(B)/1_synth.stamp \
		$(OPEN) flow/scripts/$(LEVEL)/floorplan.tcl -- \
		$(OPENROAD) flow/scripts/$(LEVEL)/floorplan.tcl

scan: floorplan
	$(STAGE) $(B)/2_2_scan.stamp $(B)/logs/2_2_scan.log $(B)/2_1_floorplan.stamp \
		$(OPEN) flow/scripts/scan_swap.tcl -- \
		$(OPENROAD) flow/scripts/scan_swap.tcl

pdn: scan
	$(STAGE) $(B)/2_3_pdn.stamp $(B)/logs/2_3_pdn.log $(B)/2_2_scan.stamp \
		$(OPEN) flow/scripts/$(LEVEL)/pdn.tcl -- \
		$(OPENROAD) flow/scripts/$(LEVEL)/pdn.tcl

global_place: pdn
	$(STAGE) $(B)/3_1_global_place.stamp $(B)/logs/3_1_global_place.log $(B)/2_3_pdn.stamp \
		$(OPEN) $(SDC) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl -- \
		$(OPENROAD) flow/scripts/global_place.tcl

place: global_place
	$(STAGE) $(B)/3_2_place.stamp $(B)/logs/3_2_place.log $(B)/3_1_global_place.stamp \
		$(OPEN) $(SDC) flow/scripts/place.tcl flow/scripts/cell_report.py flow/scripts/layout_image.py -- \
		$(OPENROAD) flow/scripts/place.tcl

# Partition views for the top
abstract: place
	$(STAGE) $(B)/4_abstract.stamp $(B)/logs/4_abstract.log $(B)/3_2_place.stamp \
		$(OPEN) $(SDC) flow/scripts/abstract.sh flow/scripts/abstract.tcl -- \
		flow/scripts/abstract.sh

block:
ifeq ($(LEVEL),wred_top)
	$(MAKE) abstract LEVEL=wred_partition
endif

# Floorplan and scan targets on the placed design, or on the checkpoint in CHECK_STAGE as it stands
check_floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

check_floorplan_ci:
	$(OPENROAD) scripts/check_floorplan.tcl

# Landing checks
ci:
	scripts/ci.sh

clean:
	rm -rf $(B)
