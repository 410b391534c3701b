# Campbell-WRED implementation flow. LEVEL is wred_partition (default) or wred_top.

# REVISION is base (default) or final, the final revision with idle decay, which make builds from the
# frozen sources with the patches in eco/ applied, in the base revision's outlines.
LEVEL ?= wred_partition
REVISION ?= base
# Each level's runs repeat exactly at its own thread count. The top, whose detailed routing is the longest
# stage, takes twelve of the machine's fifteen cores.
THREADS_wred_partition := 8
THREADS_wred_top := 12
THREADS ?= $(THREADS_$(LEVEL))
# The count goes to the tools on their command lines and is not exported, so that a level built from
# another level's target takes its own.
ifeq ($(REVISION),final)
SUFFIX := _final
SOURCES := final_sources
DESIGN_JSON_wred_partition ?= designs/wred_partition_final.json
DESIGN_JSON_wred_top ?= design_final.json
else ifeq ($(REVISION),base)
SUFFIX :=
SOURCES :=
DESIGN_JSON_wred_partition ?= designs/wred_partition.json
DESIGN_JSON_wred_top ?= design.json
else
$(error REVISION must be base or final)
endif
DESIGN_JSON := $(DESIGN_JSON_$(LEVEL))

export LEVEL REVISION
export TOP := $(LEVEL)
# The final revision's partition takes the flow with eco/flow.patch applied, from its sources' copy; every
# other build takes the frozen flow.
ifeq ($(LEVEL)$(SUFFIX),wred_partition_final)
export FLOW_DIR := build/final_src/flow
else
export FLOW_DIR := flow
endif
export BUILD_DIR := build/$(LEVEL)$(SUFFIX)
export BLOCK_DIR := build/wred_partition$(SUFFIX)
export TMPDIR := /tmp
export STAGE_KEY := $(LEVEL) $(THREADS)
export RTL_FILES = $(shell python3 flow/scripts/design_files.py $(DESIGN_JSON))

B := $(BUILD_DIR)
STAGE := flow/scripts/stage.sh
SETTINGS := $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/$(LEVEL).tcl
OPEN := $(SETTINGS) $(FLOW_DIR)/scripts/open.tcl
SDC := $(FLOW_DIR)/constraints/$(LEVEL).sdc
OPENROAD := env THREADS=$(THREADS) openroad -no_init -no_splash -threads $(THREADS) -exit

# The top is built on the routed partition's views. CI synthesizes the top on views of the globally
# placed partition (BLOCK_VIEWS=placed_views), since it does not route.
BLOCK_VIEWS ?= abstract
ifeq ($(LEVEL),wred_top)
BLOCK_STAMP := $(BLOCK_DIR)/$(if $(filter placed_views,$(BLOCK_VIEWS)),3_3_placed_views,8_abstract).stamp
BLOCK_GDS_STAMP := $(BLOCK_DIR)/7_gds.stamp
else
BLOCK_STAMP :=
BLOCK_GDS_STAMP :=
endif

.PHONY: final_sources handoff all synth floorplan scan pdn global_place place cts global_route route eco eco_hold eco_scan_enable eco_clock_sinks eco_clock eco_trim final gds abstract placed_views block block_gds signoff check_floorplan check_floorplan_ci ci clean

all: gds

# Synthesis takes only the file list from the design's JSON, so a change to its bench section leaves it be.
synth: block $(SOURCES)
	$(STAGE) $(B)/1_synth.stamp $(B)/logs/1_synth.log $(FLOW_DIR)/scripts/design_files.py $(RTL_FILES) $(BLOCK_STAMP) \
		$(SETTINGS) $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/scripts/abc_delay.script $(FLOW_DIR)/scripts/cell_report.py -- \
		yosys -q -c $(FLOW_DIR)/scripts/synth.tcl -l $(B)/logs/1_synth.yosys.log

floorplan: synth
	$(STAGE) $(B)/2_1_floorplan.stamp $(B)/logs/2_1_floorplan.log $(B)/1_synth.stamp \
		$(OPEN) $(FLOW_DIR)/scripts/$(LEVEL)/floorplan.tcl -- \
		$(OPENROAD) $(FLOW_DIR)/scripts/$(LEVEL)/floorplan.tcl

scan: floorplan
	$(STAGE) $(B)/2_2_scan.stamp $(B)/logs/2_2_scan.log $(B)/2_1_floorplan.stamp \
		$(OPEN) $(FLOW_DIR)/scripts/scan_swap.tcl -- \
		$(OPENROAD) $(FLOW_DIR)/scripts/scan_swap.tcl

pdn: scan
	$(STAGE) $(B)/2_3_pdn.stamp $(B)/logs/2_3_pdn.log $(B)/2_2_scan.stamp \
		$(OPEN) $(FLOW_DIR)/scripts/$(LEVEL)/pdn.tcl -- \
		$(OPENROAD) $(FLOW_DIR)/scripts/$(LEVEL)/pdn.tcl

global_place: pdn
	$(STAGE) $(B)/3_1_global_place.stamp $(B)/logs/3_1_global_place.log $(B)/2_3_pdn.stamp \
		$(OPEN) $(SDC) $(FLOW_DIR)/scripts/global_place.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl -- \
		$(OPENROAD) $(FLOW_DIR)/scripts/global_place.tcl

place: global_place
	$(STAGE) $(B)/3_2_place.stamp $(B)/logs/3_2_place.log $(B)/3_1_global_place.stamp \
		$(OPEN) $(SDC) $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/cell_report.py $(FLOW_DIR)/scripts/layout_image.py -- \
		$(OPENROAD) $(FLOW_DIR)/scripts/place.tcl

cts: place
	$(STAGE) $(B)/4_cts.stamp $(B)/logs/4_cts.log $(B)/3_2_place.stamp \
		$(OPEN) $(SDC) $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/scan_order.tcl $(wildcard $(FLOW_DIR)/scripts/$(LEVEL)/clock_tree.tcl) \
		$(FLOW_DIR)/scripts/cts_repair.tcl -- \
		sh -c '$(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl && $(OPENROAD) $(FLOW_DIR)/scripts/cts_repair.tcl'

global_route: cts
	$(STAGE) $(B)/5_1_global_route.stamp $(B)/logs/5_1_global_route.log $(B)/4_cts.stamp \
		$(OPEN) $(SDC) $(FLOW_DIR)/scripts/global_route.tcl $(wildcard $(FLOW_DIR)/scripts/$(LEVEL)/global_route.tcl) -- \
		$(OPENROAD) $(firstword $(wildcard $(FLOW_DIR)/scripts/$(LEVEL)/global_route.tcl) $(FLOW_DIR)/scripts/global_route.tcl)

route: global_route
	$(STAGE) $(B)/5_2_route.stamp $(B)/logs/5_2_route.log $(B)/5_1_global_route.stamp \
		$(OPEN) $(SDC) $(FLOW_DIR)/scripts/route.tcl -- \
		$(OPENROAD) $(FLOW_DIR)/scripts/route.tcl

# The ECO extracts the routed database in a session of its own first.
ECO_INPUTS := $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/eco_extract.tcl $(FLOW_DIR)/scripts/net_names.tcl
ECO_RUN := sh -c '$(OPENROAD) $(FLOW_DIR)/scripts/eco_extract.tcl && $(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl'
ECO_EXTRACT := $(FLOW_DIR)/scripts/net_names.tcl $(FLOW_DIR)/scripts/wred_top/eco_extract.tcl
CLOCK_ECO := $(FLOW_DIR)/scripts/wred_top/eco_clock_balance.tcl $(FLOW_DIR)/scripts/wred_top/port_reference.tcl \
	$(FLOW_DIR)/scripts/wred_top/view_hold.tcl
# The clock ECO's flavour passes on a routed top database: the database, its extracted copy, the balance
# pass's output and the mend pass's output
clock_eco = sh -c 'ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(OPENROAD) $(FLOW_DIR)/scripts/wred_top/eco_extract.tcl && \
	ECO_PASS=balance ECO_INPUT=$(2) ECO_SPEF=$(2) ECO_OUTPUT=$(3) $(OPENROAD) $(FLOW_DIR)/scripts/wred_top/eco_clock_balance.tcl && \
	ECO_PASS=mend ECO_INPUT=$(3) ECO_SPEF=$(2) ECO_OUTPUT=$(4) $(OPENROAD) $(FLOW_DIR)/scripts/wred_top/eco_clock_balance.tcl'
ifeq ($(LEVEL),wred_top)
# At the top the clock ECO comes first, since it changes no wire unless a clock pin's slew calls for it,
# and the shared ECO then buffers only what extraction still shows, with a hold margin, and reroutes the top.
# The final top's ECO routes every net afresh, as the base top's does, recovers from the router's DRT-1231 and
# connects new cells' supplies (flow/scripts/wred_top/eco_final.tcl).
ifeq ($(SUFFIX),_final)
TOP_ECO := $(FLOW_DIR)/scripts/wred_top/eco_final.tcl
TOP_ECO_INPUTS := $(TOP_ECO)
else
TOP_ECO := $(FLOW_DIR)/scripts/wred_top/eco.tcl
TOP_ECO_INPUTS :=
endif
eco: eco_clock
	$(STAGE) $(B)/6_eco.stamp $(B)/logs/6_eco.log $(B)/6_2_clock_balance.stamp \
		$(OPEN) $(SDC) $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/wred_top/eco.tcl $(FLOW_DIR)/scripts/wred_top/port_reference.tcl \
		$(FLOW_DIR)/scripts/wred_top/view_hold.tcl $(ECO_EXTRACT) $(TOP_ECO_INPUTS) -- \
		sh -c 'ECO_INPUT=6_2_clock_balance ECO_OUTPUT=6_0_eco_input $(OPENROAD) $(FLOW_DIR)/scripts/wred_top/eco_extract.tcl && \
			$(OPENROAD) $(TOP_ECO)'

ifeq ($(SUFFIX),_final)
# The final top's ECO routes every net afresh, and its hold pass then repairs hold on the new wiring and
# routes only the nets that it changes (flow/scripts/wred_top/eco_final_hold.tcl).
eco_hold: eco
	$(STAGE) $(B)/6_4_hold.stamp $(B)/logs/6_4_hold.log $(B)/6_eco.stamp \
		$(OPEN) $(SDC) $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/wred_top/eco.tcl $(FLOW_DIR)/scripts/wred_top/port_reference.tcl \
		$(FLOW_DIR)/scripts/wred_top/view_hold.tcl $(ECO_EXTRACT) $(FLOW_DIR)/scripts/wred_top/eco_final_hold.tcl -- \
		sh -c 'ECO_INPUT=6_eco ECO_OUTPUT=6_4_hold_input $(OPENROAD) $(FLOW_DIR)/scripts/wred_top/eco_extract.tcl && \
			$(OPENROAD) $(FLOW_DIR)/scripts/wred_top/eco_final_hold.tcl'
SCAN_ENABLE_AFTER := eco_hold
SCAN_ENABLE_INPUT := 6_4_hold
else
SCAN_ENABLE_AFTER := eco
SCAN_ENABLE_INPUT := 6_eco
endif

# The scan enable's hold in shift mode, on the shift-mode constraints, by delay buffers at its port
# (flow/scripts/wred_top/eco_scan_enable.tcl); the flavour passes follow it.
eco_scan_enable: $(SCAN_ENABLE_AFTER)
	$(STAGE) $(B)/6_5_scan_enable.stamp $(B)/logs/6_5_scan_enable.log $(B)/$(SCAN_ENABLE_INPUT).stamp \
		$(OPEN) $(SDC) $(ECO_EXTRACT) $(FLOW_DIR)/scripts/wred_top/eco_scan_enable.tcl -- \
		sh -c 'ECO_INPUT=$(SCAN_ENABLE_INPUT) ECO_OUTPUT=6_5_scan_enable_input $(OPENROAD) $(FLOW_DIR)/scripts/wred_top/eco_extract.tcl && \
			$(OPENROAD) $(FLOW_DIR)/scripts/wred_top/eco_scan_enable.tcl'
TRIM_AFTER := eco_scan_enable
TRIM_INPUT := 6_5_scan_enable

# The shared ECO's reroute moves every wire, so the clock ECO's flavour passes run once more on its result,
# and change no wire.
eco_trim: $(TRIM_AFTER)
	$(STAGE) $(B)/6_3_trim.stamp $(B)/logs/6_3_trim.log $(B)/$(TRIM_INPUT).stamp \
		$(OPEN) $(SDC) $(ECO_EXTRACT) $(CLOCK_ECO) -- \
		$(call clock_eco,$(TRIM_INPUT),6_3_trim_input,6_3_balance,6_3_trim)
else
eco: route
	$(STAGE) $(B)/6_eco.stamp $(B)/logs/6_eco.log $(B)/5_2_route.stamp \
		$(OPEN) $(SDC) $(ECO_INPUTS) -- \
		$(ECO_RUN)
endif

# The top's clock ECO on its routed database: clock sinks that still read a high slew get drivers of their
# own, then the port registers' clocks are balanced by buffer flavour, and setup and hold are mended the
# same way. Each part extracts the database it starts from in a session of its own.
eco_clock_sinks: route
	$(STAGE) $(B)/6_1_clock_sinks.stamp $(B)/logs/6_1_clock_sinks.log $(B)/5_2_route.stamp \
		$(OPEN) $(SDC) $(ECO_EXTRACT) $(FLOW_DIR)/scripts/wred_top/eco_clock_sinks.tcl -- \
		sh -c 'ECO_INPUT=5_2_route ECO_OUTPUT=6_1_clock_sinks_input $(OPENROAD) $(FLOW_DIR)/scripts/wred_top/eco_extract.tcl && \
			$(OPENROAD) $(FLOW_DIR)/scripts/wred_top/eco_clock_sinks.tcl'

ifeq ($(LEVEL)$(SUFFIX),wred_top_final)
# The final top starts from the base top as it leaves its clock ECO, with the final partition's views (its LEF
# through flow/scripts/wred_top/final_views.tcl): its own logic does not change, and only the shared ECO's
# hold buffers and the flavour passes follow, so that no cell of the base top moves.
eco_clock: block
	$(MAKE) eco_trim LEVEL=wred_top REVISION=base
	$(STAGE) $(B)/6_2_clock_balance.stamp $(B)/logs/6_2_clock_balance.log build/wred_top/6_3_trim.stamp \
		$(BLOCK_STAMP) $(SETTINGS) $(FLOW_DIR)/scripts/wred_top/final_views.tcl $(FLOW_DIR)/scripts/eco_route.tcl \
		$(FLOW_DIR)/scripts/eco_route_scratch.tcl -- \
		sh -c 'FINAL_VIEWS_PART=write $(OPENROAD) $(FLOW_DIR)/scripts/wred_top/final_views.tcl && \
			FINAL_VIEWS_PART=read $(OPENROAD) $(FLOW_DIR)/scripts/wred_top/final_views.tcl'
else
eco_clock: eco_clock_sinks
	$(STAGE) $(B)/6_2_clock_balance.stamp $(B)/logs/6_2_clock_balance.log $(B)/6_1_clock_sinks.stamp \
		$(OPEN) $(SDC) $(ECO_EXTRACT) $(CLOCK_ECO) -- \
		$(call clock_eco,6_1_clock_sinks,6_2_clock_balance_input,6_2_balance,6_2_clock_balance)
endif

# At the top the final stage reads the last clock ECO pass's database
ifeq ($(LEVEL),wred_top)
FINAL_AFTER := eco_trim
FINAL_STAMP := $(B)/6_3_trim.stamp
FINAL_SCRIPT := $(FLOW_DIR)/scripts/wred_top/final.tcl
else
FINAL_AFTER := eco
FINAL_STAMP := $(B)/6_eco.stamp
FINAL_SCRIPT := $(FLOW_DIR)/scripts/final.tcl
endif

# Final views, then timing in each mode, one session a mode
final: $(FINAL_AFTER)
	$(STAGE) $(B)/7_final.stamp $(B)/logs/7_final.log $(FINAL_STAMP) \
		$(OPEN) $(SDC) $(FLOW_DIR)/scripts/final.tcl $(filter-out $(FLOW_DIR)/scripts/final.tcl,$(FINAL_SCRIPT)) $(FLOW_DIR)/scripts/timing.tcl \
		$(FLOW_DIR)/scripts/cell_report.py -- \
		sh -c '$(OPENROAD) $(FINAL_SCRIPT) && MODE=func $(OPENROAD) $(FLOW_DIR)/scripts/timing.tcl && \
			MODE=shift $(OPENROAD) $(FLOW_DIR)/scripts/timing.tcl'

gds: final $(if $(BLOCK_STAMP),block_gds)
	$(STAGE) $(B)/7_gds.stamp $(B)/logs/7_gds.log $(B)/7_final.stamp $(BLOCK_GDS_STAMP) $(SETTINGS) \
		$(FLOW_DIR)/scripts/gds.tcl $(FLOW_DIR)/scripts/stream.py $(FLOW_DIR)/scripts/layout_picture.py -- \
		tclsh $(FLOW_DIR)/scripts/gds.tcl

# Partition views for the top
abstract: final
	$(STAGE) $(B)/8_abstract.stamp $(B)/logs/8_abstract.log $(B)/7_final.stamp \
		$(OPEN) $(SDC) $(FLOW_DIR)/scripts/abstract.sh $(FLOW_DIR)/scripts/abstract.tcl -- \
		env THREADS=$(THREADS) $(FLOW_DIR)/scripts/abstract.sh

block:
ifeq ($(LEVEL),wred_top)
	$(MAKE) $(BLOCK_VIEWS) LEVEL=wred_partition REVISION=$(REVISION)
endif

# Final revision's sources: the frozen RTL, model and bench with the patches in eco/ applied. They are
# written afresh every time, and the stages that read them go by their content.
final_sources:
	scripts/final_sources.sh build/final_src

placed_views: global_place
	$(STAGE) $(B)/3_3_placed_views.stamp $(B)/logs/3_3_placed_views.log $(B)/3_1_global_place.stamp \
		$(OPEN) $(SDC) $(FLOW_DIR)/scripts/placed_views.sh $(FLOW_DIR)/scripts/placed_views.tcl -- \
		env THREADS=$(THREADS) $(FLOW_DIR)/scripts/placed_views.sh

block_gds:
	$(MAKE) gds LEVEL=wred_partition REVISION=$(REVISION)

# Both levels of both revisions to GDS, then the sign-off runs and the project's own checks. Each sign-off run
# starts as soon as its configuration and its partition's run are done, beside the builds and runs that
# follow; the final revision's runs wait for the final top, whose build writes the final sources afresh.
# Every run goes on whatever the verdict of the runs before it, since a top's run needs its partition's run to
# have been made, not to have passed (its levels check then says so). signoff exits 0 on SIGNOFF OPEN, so at the
# end each configuration's verdict is read from the last line of its log and from its report.json, and every
# run without SIGNOFF PASS in both, or that did not run, is listed in build/signoff/not_passed and fails the
# target, as any failed build or own check does. Each build runs one stage at a time (-j1), since two stages of
# one level side by side would share its files.
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIGS := wred_partition wred_top wred_partition_final wred_top_final
.PHONY: built-partition built-top built-partition-final built-top-final own-checks-base own-checks-final \
	$(addprefix signoff-,$(SIGNOFF_CONFIGS))
signoff:
	mkdir -p build/signoff && rm -f build/signoff/not_passed $(SIGNOFF_CONFIGS:%=build/signoff/%.log); \
	failed=0; \
	$(MAKE) -k -j 4 $(addprefix signoff-,$(SIGNOFF_CONFIGS)) || failed=1; \
	$(MAKE) -k -j 2 own-checks-base own-checks-final || failed=1; \
	for name in $(SIGNOFF_CONFIGS); do \
		scripts/signoff_verdict.sh $$name build/signoff/$$name.log build/signoff/$$name/report.json \
			|| echo $$name >> build/signoff/not_passed; \
	done; \
	if [ -s build/signoff/not_passed ]; then echo "sign-off runs without SIGNOFF PASS:" $$(cat build/signoff/not_passed); \
		failed=1; fi; \
	exit $$failed

built-partition:
	$(MAKE) -j1 gds abstract LEVEL=wred_partition
built-top: built-partition
	$(MAKE) -j1 gds LEVEL=wred_top
built-partition-final: built-partition
	$(MAKE) -j1 gds abstract LEVEL=wred_partition REVISION=final
built-top-final: built-top built-partition-final
	$(MAKE) -j1 gds LEVEL=wred_top REVISION=final

# A top's levels check reads its partition's own run, and a run empties its folder as it starts: each top's
# run follows its partition's (beside them, the top read no partition run and 9 mW of power).
signoff-wred_partition: built-partition
signoff-wred_top: built-top signoff-wred_partition
signoff-wred_partition_final: built-top-final
signoff-wred_top_final: built-top-final signoff-wred_partition_final
# A run that exits with an error gets a last line of its own, so that it cannot read as passed.
$(addprefix signoff-,$(SIGNOFF_CONFIGS)):
	mkdir -p build/signoff
	signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(@:signoff-%=%) \
		> build/signoff/$(@:signoff-%=%).log 2>&1 || echo "signoff exit status $$?" >> build/signoff/$(@:signoff-%=%).log
	grep -E '^(FAIL|ERROR|OPEN) |^SIGNOFF|^signoff exit' build/signoff/$(@:signoff-%=%).log || true

own-checks-base:
	$(MAKE) own-checks
own-checks-final:
	$(MAKE) own-checks OWN_PARTITION=build/wred_partition_final OWN_TOP=build/wred_top_final \
		OWN_DESIGN_JSON=design_final.json OWN_START_LIMIT=48

-include scripts/signoff.mk

# Hand-off views of both levels of both revisions. The constraints are those of make signoff's runs, which must
# have judged the same databases.
handoff:
	$(MAKE) gds abstract LEVEL=wred_partition
	$(MAKE) gds abstract LEVEL=wred_top
	$(MAKE) gds abstract LEVEL=wred_partition REVISION=final
	$(MAKE) gds abstract LEVEL=wred_top REVISION=final
	scripts/handoff.sh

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
