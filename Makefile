# Glendive macro build, one level per kit

SHELL := /bin/bash
KITS := asap7 ihp
KIT ?= $(KITS)
DESIGN_DIR ?= designs
THREADS := 4

STAGES := synth floorplan place cts grt route eco final views handoff image ci-flow own-checks

.PHONY: all $(STAGES) FORCE
FORCE:

all: place

ifneq ($(words $(KIT)),1)

# Both kits, each in its own make, so that make -j2 runs them side by side
$(STAGES):
	$(MAKE) --no-print-directory $(addprefix $@/,$(KIT))

$(foreach stage,$(STAGES),$(addprefix $(stage)/,$(KITS))):
	$(MAKE) --no-print-directory KIT=$(notdir $@) $(patsubst %/,%,$(dir $@))

# Whole sign-off of both levels, the idle power of each and the own checks, with the release bars when RELEASE is
# set. Each level starts once its own hand-off package is built, and a miss on one level still lets the other run
# to its end.
.PHONY: signoff $(addprefix signoff-,$(KITS))
signoff:
	$(MAKE) --no-print-directory -k $(addprefix signoff-,$(KIT))

# The idle run judges its goals, with the ratio against the whole run's workload power added by
# scripts/idle_ratio_config. The locked goals need the bench, placement and slack figures as well.
IDLE_RATIO_MAX_asap7 := 11.06
IDLE_RATIO_MAX_ihp := 12.0
$(addprefix signoff-,$(KITS)): signoff-%: handoff/%
	status=0; \
	signoff run signoff/glendive_$*.toml $(if $(RELEASE),--release) --out build/signoff/glendive_$* || status=1; \
	scripts/idle_ratio_config $* build/signoff/glendive_$*/report.json $(IDLE_RATIO_MAX_$*) \
	  > build/signoff/glendive_$*_idle_ratio.toml || status=1; \
	signoff run build/signoff/glendive_$*_idle_ratio.toml --only bench,placement,slack,power,goals \
	  --out build/signoff/glendive_$*_idle || status=1; \
	$(MAKE) --no-print-directory KIT=$* own-checks || status=1; \
	exit $$status

# The test command: function checks and the column bench while both levels are placed, then the early sign-off and
# the floorplan check
.PHONY: ci
ci:
	@mkdir -p build/ci
	$(MAKE) --no-print-directory -j2 ci-flow > build/ci/flow.log 2>&1 & flow=$$!; \
	status=0; \
	for kit in $(KITS); do \
	  signoff run signoff/glendive_$$kit.toml --only lock,design,bench,coverage,mutants --out build/ci/$$kit || status=1; \
	  scripts/column_sim $$kit || status=1; \
	done; \
	wait $$flow || { tail -40 build/ci/flow.log; status=1; }; \
	exit $$status
	for kit in $(KITS); do \
	  signoff run signoff/glendive_$$kit.toml --early build/$$kit/6_global_place.odb --out build/ci/$${kit}_early || exit 1; \
	  KIT=$$kit LAYOUT=build/$$kit/6_global_place.odb openroad -no_init -exit scripts/check_floorplan.tcl || exit 1; \
	done

else

include flow/$(KIT)/config.mk

BUILD_DIR ?= build/$(KIT)
LOG_DIR := $(BUILD_DIR)/logs
ORFS_HOME := $(CURDIR)/$(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(KIT)/config.mk \
	WORK_HOME=$(ORFS_HOME) NUM_CORES=$(THREADS) $(if $(SYNTH_DONT_USE),DONT_USE_CELLS="$(SYNTH_DONT_USE)")
OPENROAD := openroad -exit -no_init -threads $(THREADS)

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(DESIGN_DIR)/$(KIT).json)
ifeq ($(RTL_FILES),)
$(error no RTL files read from $(DESIGN_DIR)/$(KIT).json)
endif

# Flow constraints and the files they read
FLOW_SDC ?= constraints/glendive_flow.sdc
FLOW_SDC_SOURCES ?= $(wildcard constraints/glendive.tcl constraints/$(KIT).tcl)

# CI stops at global placement, placed as the full flow places it
GPL_TIMING_DRIVEN ?= 1

export KIT BUILD_DIR THREADS FLOW_SDC GPL_TIMING_DRIVEN

# Kit files as the platform names them
$(BUILD_DIR)/kit.mk: flow/$(KIT)/config.mk
	@mkdir -p $(@D)
	$(ORFS) -s print-PLATFORM_DIR print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  print-$(SLOW_LIBS_VAR) print-$(FAST_LIBS_VAR) print-TAP_CELL_NAME print-FILL_CELLS print-DONT_USE_CELLS print-RCX_RULES \
	  | sed -e 's/^$(SLOW_LIBS_VAR):/SLOW_LIBS:/' -e 's/^$(FAST_LIBS_VAR):/FAST_LIBS:/' \
	  -e 's/^\([A-Z_]*\): */export KIT_\1 = /' > $@.tmp
	mv $@.tmp $@

include $(BUILD_DIR)/kit.mk

# Typical Liberty of the kit, listed apart from kit.mk so that no stage reads it
TYP_LIBS_VAR = $(if $(filter asap7,$(KIT)),TC_NLDM_LIB_FILES,TYP_LIB_FILES)
$(BUILD_DIR)/kit_typ.libs: flow/$(KIT)/config.mk
	@mkdir -p $(@D)
	$(ORFS) -s print-$(TYP_LIBS_VAR) | sed -n 's/^$(TYP_LIBS_VAR): *//p' > $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

# Synthesis through ORFS, redone when the RTL or a synthesis setting changes
SYNTH_SETTINGS := DESIGN_NAME PLATFORM SYNTH_HDL_FRONTEND CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS \
	SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ABC_AREA ABC_CLOCK_PERIOD_IN_PS LIB_FILES SYNTH_DONT_USE

$(BUILD_DIR)/synth.stamp: FORCE
	@sh flow/stamp.sh $@ $(RTL_FILES) $(foreach name,$(SYNTH_SETTINGS),"$(name)=$($(name))")

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	@mkdir -p $(LOG_DIR)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(FLOW_SDC)) $(ORFS_RESULTS)/1_2_yosys.v \
	  > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@mkdir -p $(BUILD_DIR)/reports
	cp $(ORFS_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD_DIR)/reports/

synth: $(BUILD_DIR)/synth.v

# Own stages, each a script that saves its database. A stage's stamp holds its script, the files it
# reads and the settings it takes from the configuration, so that a stage is redone only when one
# of those changes.
LOAD := flow/load.tcl $(BUILD_DIR)/kit.mk

FLOORPLAN_SETTINGS := DESIGN_NAME CLOCK_GATE_PATTERN CORE_MARGIN CORE_UTILIZATION DIE_ASPECT DIE_COUNTS_BUFFERS \
	PLACE_SITE REMOVE_ABC_BUFFERS SCAN_TWINS TAP_DISTANCE TRACKS_TCL
PINS_SETTINGS := CHAIN_PIN_PITCH PIN_LAYER_NORTH_SOUTH PIN_LAYER_WEST_EAST
SCAN_SWAP_SETTINGS := CLOCK_GATE_PATTERN SCAN_ENABLE_PIN SCAN_TWINS
GRID_SETTINGS :=
GLOBAL_PLACE_SETTINGS := CLOCK_LAYERS SIGNAL_LAYERS GPL_TIMING_DRIVEN PLACE_DENSITY TREE_BUFFER \
	TREE_FANOUT TREE_THRESHOLD CLOCK_GATE_PATTERN SCAN_CHAINS SCAN_IN_PIN SCAN_OUT_PIN
PLACE_SETTINGS := CLOCK_LAYERS SIGNAL_LAYERS REPAIR_DONT_USE ESTIMATE_CAP_SCALE ESTIMATE_VIA_RESISTANCE
CTS_SETTINGS := CLOCK_LAYERS SIGNAL_LAYERS CLOCK_GATE_PATTERN CLOCK_RC_LAYER CTS_ARGS HOLD_MARGIN ROOT_GATE_OFFSET \
	REPAIR_DONT_USE CTS_SETUP_MARGIN REPAIR_SETUP_ARGS ESTIMATE_CAP_SCALE ESTIMATE_VIA_RESISTANCE REMOVE_BUFFER_CHAINS \
	EARLY_CLOCK_REGISTERS EARLY_CLOCK_PIN EARLY_CLOCK_LEVELS EARLY_CLOCK_BUFFER RESET_DELAY_CHAIN RESET_DELAY_STAGE RESET_PIN
GRT_SETTINGS := CLOCK_LAYERS SIGNAL_LAYERS CLOCK_RC_LAYER ROUTE_ADJUSTMENTS ROUTE_FILL_CELLS HOLD_MARGIN \
	GRT_REPAIR_SETUP SETUP_MARGIN ANTENNA_MARGIN REPAIR_DONT_USE REPAIR_SETUP_ARGS REMOVE_BUFFER_CHAINS \
	GRT_BUFFER_CHAIN_MIN \
	ESTIMATE_CAP_SCALE ESTIMATE_VIA_RESISTANCE
ROUTE_SETTINGS := CLOCK_LAYERS SIGNAL_LAYERS ROUTE_FILL_CELLS
ECO_SETTINGS := SLVT_TARGET VT_SWAP_MARGIN RESET_DELAY_CHAIN RESET_DELAY_STAGE RESET_PIN ROUTE_FILL_CELLS \
	ECO_SETUP_MARGIN ESTIMATE_CAP_SCALE HOLD_MARGIN REPAIR_DONT_USE ROUTE_THREADS ECO_REPAIR ECO_SLEW_MARGIN \
	ECO_HOLD_MARGIN ECO_TRUNK_SINKS CLOCK_GATE_PATTERN
EXTRACT_SETTINGS :=
FINAL_SETTINGS :=

define stage
$(BUILD_DIR)/$(1).settings: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$($(shell echo $(1) | tr a-z A-Z)_SETTINGS),'$(name)=$($(name))') > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(BUILD_DIR)/$(1).stamp: FORCE $(BUILD_DIR)/$(1).settings $(3)
	@sh flow/stamp.sh $$@ $(2) $(LOAD) $(BUILD_DIR)/$(1).settings $(3)

$(BUILD_DIR)/$(4): $(BUILD_DIR)/$(1).stamp
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

TIMING := flow/sdc.tcl $(FLOW_SDC) $(FLOW_SDC_SOURCES)

$(eval $(call stage,floorplan,flow/floorplan.tcl,$(BUILD_DIR)/synth.v,2_floorplan.odb))
$(eval $(call stage,pins,flow/pins.tcl,$(BUILD_DIR)/2_floorplan.odb,3_pins.odb))
$(eval $(call stage,scan_swap,flow/scan_swap.tcl,$(BUILD_DIR)/3_pins.odb,4_scan.odb))
$(eval $(call stage,grid,flow/grid_$(KIT).tcl,$(BUILD_DIR)/4_scan.odb,5_grid.odb))
$(eval $(call stage,global_place,flow/global_place.tcl,$(BUILD_DIR)/5_grid.odb flow/scan_stitch.tcl flow/fanout_tree.tcl $(TIMING),6_global_place.odb))
$(eval $(call stage,place,flow/place.tcl,$(BUILD_DIR)/6_global_place.odb flow/repair_setup.tcl flow/report.tcl $(TIMING),place.odb))
$(eval $(call stage,cts,flow/cts.tcl,$(BUILD_DIR)/place.odb flow/repair_setup.tcl flow/early_clock.tcl flow/reset_delay.tcl flow/report.tcl $(TIMING),cts.odb))
$(eval $(call stage,grt,flow/grt.tcl,$(BUILD_DIR)/cts.odb flow/repair_setup.tcl flow/report.tcl $(TIMING),grt.odb))
$(eval $(call stage,route,flow/route.tcl,$(BUILD_DIR)/grt.odb flow/antenna_rounds.tcl $(TIMING),route.odb))
$(eval $(call stage,extract,flow/extract.tcl,$(BUILD_DIR)/route.odb,route.spef))
$(eval $(call stage,eco,flow/eco.tcl,$(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef flow/reset_delay.tcl flow/eco_size.tcl flow/antenna_rounds.tcl $(TIMING),eco.odb))
$(eval $(call stage,final,flow/final.tcl,$(BUILD_DIR)/eco.odb,final.odb))

floorplan: $(BUILD_DIR)/5_grid.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.gds
ci-flow: $(BUILD_DIR)/6_global_place.odb
	@grep -h "scan chains\|buffer trees" $(LOG_DIR)/global_place.log

# GDS, streamed from the final DEF by the flow's KLayout script with the kit's cell layouts
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	@mkdir -p $(ORFS_RESULTS)
	cp $(BUILD_DIR)/final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds $@

# Hand-off views: LEF, netlist, constraints by mode, SPEF for each corner and Liberty for each corner and
# mode, every one in a session of its own. The functional mode writes the SPEF that the shift mode reads.
VIEWS := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
views: $(VIEWS)/glendive.lef

$(VIEWS)/glendive.lef: $(BUILD_DIR)/final.gds $(BUILD_DIR)/kit_typ.libs flow/views.tcl flow/views_constraints.tcl \
		flow/views_model.tcl flow/views_sdc.tcl flow/views_antenna.py flow/views_obstructions.py $(TIMING)
	@mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    log=$(LOG_DIR)/views_$${corner}_$$mode.log; \
	    CORNER=$$corner MODE=$$mode KIT_TYP_LIBS="$$(cat $(BUILD_DIR)/kit_typ.libs)" $(OPENROAD) flow/views.tcl \
	      > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	cp $(BUILD_DIR)/final.gds $(VIEWS)/glendive.gds
	cp $(BUILD_DIR)/final.v $(VIEWS)/glendive.v
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) flow/views_sdc.tcl > $(LOG_DIR)/views_$$mode.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/views_$$mode.log; exit 1; }; \
	done
	openroad -python -exit flow/views_antenna.py > $(LOG_DIR)/views_antenna.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_antenna.log; exit 1; }
	grep '^views_antenna' $(LOG_DIR)/views_antenna.log
	openroad -python -exit flow/views_obstructions.py > $(LOG_DIR)/views_obstructions.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_obstructions.log; exit 1; }
	grep '^views_obstructions' $(LOG_DIR)/views_obstructions.log
	{ git rev-parse HEAD 2>/dev/null || echo "no git checkout"; \
	  git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo "with uncommitted changes"; true; } \
	  > $(VIEWS)/built_from.txt
	mv $(VIEWS)/glendive.lef.new $@

# Hand-off package of one product: the views in one folder, with the commit that built them
HANDOFF := build/handoff/glendive_$(KIT)
HANDOFF_FILES := glendive.gds glendive.lef glendive.v glendive_func.sdc glendive_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),glendive_$(corner).spef glendive_$(corner).lib glendive_$(corner)_early.lib \
	  glendive_$(corner)_shift.lib glendive_$(corner)_shift_early.lib)
handoff: $(VIEWS)/glendive.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(addprefix $(VIEWS)/,$(HANDOFF_FILES)) $(HANDOFF)/
	cp $(BUILD_DIR)/scan_chains.txt $(HANDOFF)/glendive_scan_chains.txt
	{ echo "glendive_$(KIT) hand-off views"; \
	  echo "built from commit $$(paste -sd ' ' $(VIEWS)/built_from.txt)"; \
	  echo; \
	  cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) glendive_scan_chains.txt; } > $(HANDOFF)/MANIFEST.txt

# Own checks of what the sign-off command does not measure, on the final database unless LAYOUT names another.
# SPEF holds % for the view corner.
LAYOUT ?= $(BUILD_DIR)/final.odb
SPEF ?= $(BUILD_DIR)/views/glendive_%.spef
.PHONY: check-clock check-vt check-scan check-power check-reset check-floorplan check-liberty check-stack \
	check-liberty-use own-checks
check-clock:
	KIT=$(KIT) LAYOUT=$(LAYOUT) $(if $(SPEF),SPEF=$(SPEF)) openroad -no_init -exit -threads $(THREADS) scripts/check_clock.tcl
check-vt:
	KIT=$(KIT) LAYOUT=$(LAYOUT) openroad -no_init -exit scripts/check_vt.tcl
check-scan:
	scripts/scan_shift $(KIT) $(LAYOUT) $(BUILD_DIR)/scan_chains.txt
check-power:
	scripts/check_power_ratio $(KIT) $(LAYOUT) $(if $(SPEF),--spef $(subst %,typ,$(SPEF)))
check-reset:
	scripts/reset_4state $(KIT)
# Idle power in three cases beside the sign-off's idle run, against the same workload and bound: hclk stopped;
# ACT_EN high with a frame strobe every 64 cycles (the closest spacing that the specification allows); and the last
# instance of a full column (eight on ASAP7, two on IHP), whose chain inputs carry the reports of those above it,
# with strobes 64 cycles apart. Not part of own-checks; the figures go to the run records and the
# integration notes.
POWER_CASES_asap7 := hclk_stop=1 act_frame_cycles=64 act_frame_cycles=64,upstream_reports=7
POWER_CASES_ihp := hclk_stop=1 act_frame_cycles=64 act_frame_cycles=64,upstream_reports=1
.PHONY: power-cases
power-cases:
	status=0; \
	for case in $(POWER_CASES_$(KIT)); do \
	  args="+$$(echo $$case | sed 's/,/ +/g')"; \
	  echo "power case $$args"; \
	  scripts/check_power_ratio $(KIT) $(LAYOUT) $(if $(SPEF),--spef $(subst %,typ,$(SPEF))) --idle-args "$$args" \
	    --work build/checks/$(KIT)/power_$$(echo $$case | tr ',=' '__') || status=1; \
	done; \
	exit $$status
# Liberty views against the block's own boundary timing, at every view corner and mode
check-liberty: $(BUILD_DIR)/kit_typ.libs
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    KIT_TYP_LIBS="$$(cat $(BUILD_DIR)/kit_typ.libs)" scripts/check_liberty $(KIT) $$corner --mode $$mode \
	      --build $(BUILD_DIR) --threads $(THREADS) || status=1; \
	  done; \
	done; \
	exit $$status
# Flat timing of two abutted instances, through the chain in the functional mode and through the scan chains in
# shift mode, from the hand-off netlist and SPEF at every view corner
STACK_EXTRA ?=
check-stack: $(BUILD_DIR)/kit_typ.libs
	@mkdir -p $(addprefix $(BUILD_DIR)/check_stack/,$(VIEW_MODES))
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(KIT_SLOW_LIBS)" ;; \
	    fast) libs="$(KIT_FAST_LIBS)" ;; \
	    *) libs="$$(cat $(BUILD_DIR)/kit_typ.libs)" ;; \
	  esac; \
	  for mode in $(VIEW_MODES); do \
	    log=$(BUILD_DIR)/check_stack/$${corner}_$$mode.log; \
	    KIT=$(KIT) CORNER=$$corner MODE=$$mode WORK=$(BUILD_DIR)/check_stack/$$mode NETLIST=$(VIEWS)/glendive.v \
	      SPEF=$(VIEWS)/glendive_$$corner.spef LIBS="$$libs" STACK_EXTRA=$(STACK_EXTRA) \
	      sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_stack.tcl > $$log 2>&1; \
	    rc=$$?; \
	    grep -v '^Warning' $$log | tail -12; \
	    grep -q "^check_stack $(KIT) $$corner $$mode: PASS" $$log && [ $$rc -eq 0 ] \
	      || { echo "check_stack $(KIT) $$corner $$mode: exit $$rc, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status
# Liberty views where a chip uses them, at every view corner and mode: in place of either instance of the abutted
# pair, and at the west and east ports with a weaker driver and a heavier load than the SDC's
check-liberty-use: $(BUILD_DIR)/kit_typ.libs
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    KIT_TYP_LIBS="$$(cat $(BUILD_DIR)/kit_typ.libs)" scripts/check_liberty_pair $(KIT) $$corner --mode $$mode \
	      --build $(BUILD_DIR) --threads $(THREADS) || status=1; \
	    KIT_TYP_LIBS="$$(cat $(BUILD_DIR)/kit_typ.libs)" scripts/check_liberty $(KIT) $$corner --mode $$mode --weak \
	      --build $(BUILD_DIR) --work $(BUILD_DIR)/check_liberty_use/ports --threads $(THREADS) || status=1; \
	  done; \
	done; \
	exit $$status
# The floorplan targets are judged where CI judges them, on the globally placed database
check-floorplan:
	KIT=$(KIT) LAYOUT=$(BUILD_DIR)/6_global_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
own-checks:
	status=0; \
	for check in check-clock check-vt check-scan check-power check-reset check-floorplan check-liberty check-stack \
	    check-liberty-use; do \
	  $(MAKE) --no-print-directory KIT=$(KIT) LAYOUT=$(LAYOUT) SPEF=$(SPEF) $$check || status=1; \
	done; \
	exit $$status

# Layout pictures for the run records, placed and final
image: runs/glendive_$(KIT)_placed.png runs/glendive_$(KIT)_final.png

runs/glendive_$(KIT)_placed.png: $(BUILD_DIR)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$@ IMAGE_STAGE=place $(OPENROAD) flow/image.tcl > $(LOG_DIR)/image.log 2>&1 < /dev/null

runs/glendive_$(KIT)_final.png: $(BUILD_DIR)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$@ IMAGE_STAGE=final $(OPENROAD) flow/image.tcl > $(LOG_DIR)/image_final.log 2>&1 < /dev/null

endif

# Eight-high ASAP7 and two-high IHP columns in RTL simulation, both products whatever KIT names
.PHONY: column
column:
	status=0; \
	for kit in $(KITS); do scripts/column_sim $$kit || status=1; done; \
	exit $$status
