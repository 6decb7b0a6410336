# Magway-ILC implementation flow

FLOW_OUT ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 6
TOP ?= magway_ilc
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_DIR ?= constraints
SRAM_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
ABC_PERIOD_PS ?= 8333

# Outline, sized from the first routed pass's cell area to the utilization of the specification. The macro
# columns stand at the core's east and west edges, so the spine takes whatever width the columns leave.
# The die leaves a 100 um corridor between the core and each side's pads: the channels' cells have no other
# way north or south than the spine.
DIE_WIDTH ?= 3040
DIE_HEIGHT ?= 2640
CORE_WIDTH ?= 2200
CORE_HEIGHT ?= 1890

# Placement density target, the sites kept free on either side of every cell, and the setup margin of the
# timing repair at placement
PLACE_DENSITY ?= 0.68
CELL_PADDING ?= 1
SETUP_MARGIN ?= 0

OPENROAD ?= openroad -no_init -exit
YOSYS ?= yosys
KLAYOUT ?= klayout

export FLOW_OUT PLATFORM_DIR THREADS TOP RTL_FILES SDC_DIR SRAM_MACROS ABC_PERIOD_PS \
	DIE_WIDTH DIE_HEIGHT CORE_WIDTH CORE_HEIGHT PLACE_DENSITY CELL_PADDING SETUP_MARGIN

SDC_FILES := $(SDC_DIR)/common.sdc $(SDC_DIR)/func.sdc $(SDC_DIR)/mbist.sdc $(SDC_DIR)/shift.sdc $(SDC_DIR)/capture.sdc
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(FLOW_OUT)/lib/$(macro)_$(corner).lib))

.PHONY: synth floorplan macros scan_replace grid global_place scan_stitch constraints repair_design repair_timing \
	place place_report unit_paths \
	check-floorplan check-floorplan-fails check-flow-fails FORCE

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_1_floorplan.odb
macros: $(FLOW_OUT)/2_2_macros.odb
scan_replace: $(FLOW_OUT)/2_3_scan.odb
grid: $(FLOW_OUT)/2_4_grid.odb
global_place: $(FLOW_OUT)/3_1_global.odb
scan_stitch: $(FLOW_OUT)/3_2_stitched.odb
constraints: $(FLOW_OUT)/constraints.log
repair_design: $(FLOW_OUT)/3_3_1_electrical.odb
repair_timing: $(FLOW_OUT)/3_3_2_setup.odb
place: $(FLOW_OUT)/3_3_placed.odb $(FLOW_OUT)/constraints.log
place_report: $(FLOW_OUT)/place_report.txt

# A stage reruns when the content of its inputs changes. Each stamp holds the checksums of a stage's inputs and
# its settings, and is rewritten only when they differ, so a rebuilt input with the same content stops there.
# Paths inside the build folder are left out, so a copied build folder rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's| $(FLOW_OUT)/| |'; echo "settings: $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run-time copies of the macros' Liberty with a usable A_DOUT load limit. The slow view also takes the fast
# view's input slew limit of 0.38 ns in place of 0.595 ns: the resizer judges slew at the slow corner, and after
# repair at global route four A_ADDR pins were left over the fast one.
$(FLOW_OUT)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' \
		-e 's/max_transition\( *\): "0.5952"/max_transition\1: "0.38"/' $< > $@

$(FLOW_OUT)/synth.stamp: flow/synth.tcl $(RTL_FILES) FORCE
	$(call stamp,$(TOP) $(ABC_PERIOD_PS) $(SRAM_MACROS) $(RTL_FILES))
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.stamp
	$(YOSYS) -c flow/synth.tcl > $(FLOW_OUT)/synth.log 2>&1 || (tail -20 $(FLOW_OUT)/synth.log; exit 1)
	@grep "cells$$\|Chip area" $(FLOW_OUT)/synth_stat.txt | tail -2

# The synthesized netlist with the RTL's bus ports, for sign-off
$(FLOW_OUT)/1_synth_ports.v: $(FLOW_OUT)/1_synth.v flow/bus_ports.py
	python3 flow/bus_ports.py $< $@

$(FLOW_OUT)/floorplan.stamp: flow/floorplan.tcl flow/load.tcl $(FLOW_OUT)/1_synth.v $(SRAM_LIBS) FORCE
	$(call stamp,$(THREADS) $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_WIDTH) $(CORE_HEIGHT))
$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_OUT)/floorplan.log 2>&1 || (tail -20 $(FLOW_OUT)/floorplan.log; exit 1)

$(FLOW_OUT)/macros.stamp: flow/macros.tcl flow/checks.tcl flow/load.tcl $(FLOW_OUT)/2_1_floorplan.odb FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/2_2_macros.odb: $(FLOW_OUT)/macros.stamp
	$(OPENROAD) flow/macros.tcl > $(FLOW_OUT)/macros.log 2>&1 || (tail -20 $(FLOW_OUT)/macros.log; exit 1)

$(FLOW_OUT)/scan_replace.stamp: flow/scan_replace.tcl flow/shift_groups.tcl flow/load.tcl $(FLOW_OUT)/2_2_macros.odb FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/2_3_scan.odb: $(FLOW_OUT)/scan_replace.stamp
	$(OPENROAD) flow/scan_replace.tcl > $(FLOW_OUT)/scan_replace.log 2>&1 || (tail -20 $(FLOW_OUT)/scan_replace.log; exit 1)
	@grep "^scan replacement" $(FLOW_OUT)/scan_replace.log

$(FLOW_OUT)/grid.stamp: flow/pdn.tcl flow/checks.tcl flow/load.tcl $(FLOW_OUT)/2_3_scan.odb FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/2_4_grid.odb: $(FLOW_OUT)/grid.stamp
	$(OPENROAD) flow/pdn.tcl > $(FLOW_OUT)/pdn.log 2>&1 || (tail -20 $(FLOW_OUT)/pdn.log; exit 1)

$(FLOW_OUT)/global_place.stamp: flow/global_place.tcl flow/checks.tcl flow/load.tcl $(FLOW_OUT)/2_4_grid.odb $(SDC_FILES) FORCE
	$(call stamp,$(THREADS) $(PLACE_DENSITY) $(CELL_PADDING))
$(FLOW_OUT)/3_1_global.odb: $(FLOW_OUT)/global_place.stamp
	$(OPENROAD) flow/global_place.tcl > $(FLOW_OUT)/global_place.log 2>&1 || (tail -20 $(FLOW_OUT)/global_place.log; exit 1)

$(FLOW_OUT)/scan_stitch.stamp: flow/scan_stitch.tcl flow/shift_groups.tcl flow/checks.tcl flow/load.tcl $(FLOW_OUT)/3_1_global.odb $(SDC_FILES) FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/3_2_stitched.odb: $(FLOW_OUT)/scan_stitch.stamp
	$(OPENROAD) flow/scan_stitch.tcl > $(FLOW_OUT)/scan_stitch.log 2>&1 || (tail -20 $(FLOW_OUT)/scan_stitch.log; exit 1)
	@grep "^scan stitching\|^chain" $(FLOW_OUT)/scan_stitch.log

# Hold every mode's constraints to the stitched design: no name that matches nothing, no unconstrained endpoint
MODES := func mbist shift capture
$(FLOW_OUT)/constraints.stamp: flow/constraints.tcl flow/checks.tcl flow/load.tcl $(FLOW_OUT)/3_2_stitched.odb $(SDC_FILES) FORCE
	$(call stamp,$(MODES))
$(FLOW_OUT)/constraints.log: $(FLOW_OUT)/constraints.stamp
	@for mode in $(MODES); do \
		CHECK_DB=$(FLOW_OUT)/3_2_stitched.odb SDC_FILE=$(SDC_DIR)/$$mode.sdc THREADS=2 \
			$(OPENROAD) flow/constraints.tcl > $(FLOW_OUT)/constraints_$$mode.log 2>&1 & \
	done; \
	failed=0; for job in $(MODES); do wait -n || failed=1; done; \
	for mode in $(MODES); do grep -h "^constraints:\|^\[WARNING STA\|^Error" $(FLOW_OUT)/constraints_$$mode.log; done; \
	if [ $$failed -ne 0 ]; then echo "flow: constraint check failed"; exit 1; fi
	@cat $(FLOW_OUT)/constraints_*.log > $@

$(FLOW_OUT)/repair_design.stamp: flow/repair_design.tcl flow/checks.tcl flow/load.tcl $(FLOW_OUT)/3_2_stitched.odb $(SDC_FILES) FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/3_3_1_electrical.odb: $(FLOW_OUT)/repair_design.stamp
	$(OPENROAD) flow/repair_design.tcl > $(FLOW_OUT)/repair_design.log 2>&1 || (tail -20 $(FLOW_OUT)/repair_design.log; exit 1)
	@grep "^worst slack\|^tns\|RSZ-003[4-9]" $(FLOW_OUT)/repair_design.log

$(FLOW_OUT)/repair_timing.stamp: flow/repair_timing.tcl flow/checks.tcl flow/load.tcl $(FLOW_OUT)/3_3_1_electrical.odb $(SDC_FILES) FORCE
	$(call stamp,$(THREADS) $(SETUP_MARGIN))
$(FLOW_OUT)/3_3_2_setup.odb: $(FLOW_OUT)/repair_timing.stamp
	$(OPENROAD) flow/repair_timing.tcl > $(FLOW_OUT)/repair_timing.log 2>&1 || (tail -20 $(FLOW_OUT)/repair_timing.log; exit 1)
	@grep "^worst slack\|^tns\|RSZ-00[4-9][0-9]" $(FLOW_OUT)/repair_timing.log

$(FLOW_OUT)/detail_place.stamp: flow/detail_place.tcl flow/checks.tcl flow/load.tcl $(FLOW_OUT)/3_3_2_setup.odb $(SDC_FILES) FORCE
	$(call stamp,$(THREADS) $(CELL_PADDING))
$(FLOW_OUT)/3_3_placed.odb: $(FLOW_OUT)/detail_place.stamp
	$(OPENROAD) flow/detail_place.tcl > $(FLOW_OUT)/detail_place.log 2>&1 || (tail -20 $(FLOW_OUT)/detail_place.log; exit 1)
	@grep "^worst slack\|^tns\|^supplies" $(FLOW_OUT)/detail_place.log

# Reports, with pictures of the placement density and the global-route congestion
$(FLOW_OUT)/report.stamp: flow/report.tcl flow/checks.tcl flow/shift_groups.tcl flow/load.tcl $(FLOW_OUT)/3_3_placed.odb \
		$(SDC_FILES) FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/place_report.txt: $(FLOW_OUT)/report.stamp
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report.tcl > $(FLOW_OUT)/report.log 2>&1 || (tail -20 $(FLOW_OUT)/report.log; exit 1)
	@cat $@
	@grep -A12 "Final congestion report" $(FLOW_OUT)/report.log

# List the worst setup path into each unit in full
unit_paths: $(FLOW_OUT)/3_3_placed.odb
	$(OPENROAD) flow/unit_paths.tcl > $(FLOW_OUT)/unit_paths.log 2>&1 || (tail -20 $(FLOW_OUT)/unit_paths.log; exit 1)
	@grep "^unit " $(FLOW_OUT)/unit_paths.log

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_OUT)/3_3_placed.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Show that the check fails on a damaged copy of the placed design
check-floorplan-fails: $(FLOW_OUT)/3_3_placed.odb
	$(OPENROAD) tests/cases/damage_floorplan.tcl > $(FLOW_OUT)/damaged.log 2>&1 || (tail -5 $(FLOW_OUT)/damaged.log; exit 1)
	@if CHECK_DB=$(FLOW_OUT)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_OUT)/damaged_check.log 2>&1; then \
		echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	@grep "^FAIL" $(FLOW_OUT)/damaged_check.log
	@for name in utilization macro_orientation halos pad_sides bond_pads chain_ends chain_order supply_pins; do \
		grep -q "^FAIL $$name:" $(FLOW_OUT)/damaged_check.log || { echo "check_floorplan missed $$name"; exit 1; }; done
	@echo "check_floorplan failed the damaged floorplan as expected"

# Show that the flow's own checks stop it on a bad input of each kind
check-flow-fails: $(FLOW_OUT)/3_2_stitched.odb $(FLOW_OUT)/2_2_macros.odb $(FLOW_OUT)/3_3_placed.odb
	@$(OPENROAD) tests/cases/unconstrained.tcl > $(FLOW_OUT)/unconstrained.log 2>&1 || (tail -5 $(FLOW_OUT)/unconstrained.log; exit 1)
	@$(call expect_failure,unconstrained endpoint,CHECK_DB=$(FLOW_OUT)/unconstrained.odb SDC_FILE=$(SDC_DIR)/func.sdc,flow/constraints.tcl,^constraints: unconstrained endpoints: stat_spare)
	@$(call expect_failure,name that matches nothing,CHECK_DB=$(FLOW_OUT)/3_2_stitched.odb SDC_FILE=tests/cases/missing_object.sdc,flow/constraints.tcl,^Error.*missing_object.sdc gave .* port 'stat_alarm' not found)
	@$(call expect_failure,macro outside the die,,tests/cases/damage_macros.tcl,^macros: .*coef0.* lies outside the die)
	@$(call expect_failure,overlapping macros,,tests/cases/damage_macros.tcl,^macros: .*err.*1.* overlaps .*ff.*1)
	@$(call expect_failure,macro off the grid,,tests/cases/damage_macros.tcl,^macros: .*ff.*4.* is off the site and row grid)
	@$(call expect_failure,macro not FIRM,,tests/cases/damage_macros.tcl,^macros: .*coef1.* is PLACED, not FIRM)
	@$(call expect_failure,supply pin on no net,DAMAGE=pin,tests/cases/damage_supplies.tcl,^Error.*supply pins on no net)
	@$(call expect_failure,macro grid removed,DAMAGE=grid,tests/cases/damage_supplies.tcl,^Error.*VDD has shapes or pins that its grid does not reach)
	@echo "flow checks failed every bad input as expected"

# Run a script that must fail, and look for the line that names its fault
define expect_failure
	echo "flow check on a bad input: $(1)"; \
	if env $(2) $(OPENROAD) $(3) > $(FLOW_OUT)/bad_input.log 2>&1; then \
		echo "the flow passed a bad input: $(1)"; exit 1; fi; \
	grep -E "$(4)" $(FLOW_OUT)/bad_input.log | head -1; \
	grep -q -E "$(4)" $(FLOW_OUT)/bad_input.log || { echo "the flow failed without naming the fault: $(1)"; exit 1; }
endef

FORCE:
