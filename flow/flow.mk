# Magway-ILC implementation flow

FLOW_OUT ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 4
TOP ?= magway_ilc
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_DIR ?= constraints
SRAM_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
ABC_PERIOD_PS ?= 8333
DIE_WIDTH ?= 2620
DIE_HEIGHT ?= 2600
CORE_WIDTH ?= 1900
CORE_HEIGHT ?= 1850
OPENROAD ?= openroad -no_init -exit
YOSYS ?= yosys
KLAYOUT ?= klayout

export FLOW_OUT PLATFORM_DIR THREADS TOP RTL_FILES SDC_DIR SRAM_MACROS ABC_PERIOD_PS \
	DIE_WIDTH DIE_HEIGHT CORE_WIDTH CORE_HEIGHT

SDC_FILES := $(SDC_DIR)/common.sdc $(SDC_DIR)/func.sdc $(SDC_DIR)/mbist.sdc $(SDC_DIR)/shift.sdc $(SDC_DIR)/capture.sdc
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(FLOW_OUT)/lib/$(macro)_$(corner).lib))

.PHONY: synth floorplan macros scan_replace grid global_place scan_stitch place place_report \
	check-floorplan check-floorplan-fails FORCE

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_1_floorplan.odb
macros: $(FLOW_OUT)/2_2_macros.odb
scan_replace: $(FLOW_OUT)/2_3_scan.odb
grid: $(FLOW_OUT)/2_4_grid.odb
global_place: $(FLOW_OUT)/3_1_global.odb
scan_stitch: $(FLOW_OUT)/3_2_stitched.odb
place: $(FLOW_OUT)/3_3_placed.odb
place_report: $(FLOW_OUT)/place_report.txt $(FLOW_OUT)/placed.png

# A stage reruns when the content of its inputs changes. Each stamp holds the checksums of a stage's inputs and
# its settings, and is rewritten only when they differ, so a rebuilt input with the same content stops there.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "settings: $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run-time copies of the macros' Liberty with a usable A_DOUT load limit
$(FLOW_OUT)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

$(FLOW_OUT)/synth.stamp: flow/synth.tcl $(RTL_FILES) FORCE
	$(call stamp,$(TOP) $(ABC_PERIOD_PS) $(SRAM_MACROS) $(RTL_FILES))
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.stamp
	$(YOSYS) -c flow/synth.tcl > $(FLOW_OUT)/synth.log 2>&1 || (tail -20 $(FLOW_OUT)/synth.log; exit 1)
	@grep "cells$$\|Chip area" $(FLOW_OUT)/synth_stat.txt | tail -2

$(FLOW_OUT)/floorplan.stamp: flow/floorplan.tcl flow/load.tcl $(FLOW_OUT)/1_synth.v $(SRAM_LIBS) FORCE
	$(call stamp,$(THREADS) $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_WIDTH) $(CORE_HEIGHT))
$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_OUT)/floorplan.log 2>&1 || (tail -20 $(FLOW_OUT)/floorplan.log; exit 1)

$(FLOW_OUT)/macros.stamp: flow/macros.tcl flow/load.tcl $(FLOW_OUT)/2_1_floorplan.odb FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/2_2_macros.odb: $(FLOW_OUT)/macros.stamp
	$(OPENROAD) flow/macros.tcl > $(FLOW_OUT)/macros.log 2>&1 || (tail -20 $(FLOW_OUT)/macros.log; exit 1)

$(FLOW_OUT)/scan_replace.stamp: flow/scan_replace.tcl flow/load.tcl $(FLOW_OUT)/2_2_macros.odb FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/2_3_scan.odb: $(FLOW_OUT)/scan_replace.stamp
	$(OPENROAD) flow/scan_replace.tcl > $(FLOW_OUT)/scan_replace.log 2>&1 || (tail -20 $(FLOW_OUT)/scan_replace.log; exit 1)
	@grep "^scan replacement" $(FLOW_OUT)/scan_replace.log

$(FLOW_OUT)/grid.stamp: flow/pdn.tcl flow/load.tcl $(FLOW_OUT)/2_3_scan.odb FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/2_4_grid.odb: $(FLOW_OUT)/grid.stamp
	$(OPENROAD) flow/pdn.tcl > $(FLOW_OUT)/pdn.log 2>&1 || (tail -20 $(FLOW_OUT)/pdn.log; exit 1)

$(FLOW_OUT)/global_place.stamp: flow/global_place.tcl flow/load.tcl $(FLOW_OUT)/2_4_grid.odb $(SDC_FILES) FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/3_1_global.odb: $(FLOW_OUT)/global_place.stamp
	$(OPENROAD) flow/global_place.tcl > $(FLOW_OUT)/global_place.log 2>&1 || (tail -20 $(FLOW_OUT)/global_place.log; exit 1)

$(FLOW_OUT)/scan_stitch.stamp: flow/scan_stitch.tcl flow/load.tcl $(FLOW_OUT)/3_1_global.odb $(SDC_FILES) FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/3_2_stitched.odb: $(FLOW_OUT)/scan_stitch.stamp
	$(OPENROAD) flow/scan_stitch.tcl > $(FLOW_OUT)/scan_stitch.log 2>&1 || (tail -20 $(FLOW_OUT)/scan_stitch.log; exit 1)
	@grep "^scan stitching\|^chain" $(FLOW_OUT)/scan_stitch.log

$(FLOW_OUT)/detail_place.stamp: flow/detail_place.tcl flow/load.tcl $(FLOW_OUT)/3_2_stitched.odb $(SDC_FILES) FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/3_3_placed.odb: $(FLOW_OUT)/detail_place.stamp
	$(OPENROAD) flow/detail_place.tcl > $(FLOW_OUT)/detail_place.log 2>&1 || (tail -20 $(FLOW_OUT)/detail_place.log; exit 1)

# Reports and the picture of the placed chip
$(FLOW_OUT)/report.stamp: flow/report.tcl flow/load.tcl $(FLOW_OUT)/3_3_placed.odb $(SDC_FILES) FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/place_report.txt: $(FLOW_OUT)/report.stamp
	$(OPENROAD) flow/report.tcl > $(FLOW_OUT)/report.log 2>&1 || (tail -20 $(FLOW_OUT)/report.log; exit 1)
	@cat $@
	@grep -A12 "Final congestion report" $(FLOW_OUT)/report.log

$(FLOW_OUT)/placed.png: flow/image.py $(FLOW_OUT)/place_report.txt
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(FLOW_OUT)/3_3_placed.def -rd image_file=$@ -rd width=1600

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_OUT)/3_3_placed.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# Show that the check fails on a damaged copy of the placed design
check-floorplan-fails: $(FLOW_OUT)/3_3_placed.odb
	$(OPENROAD) tests/cases/damage_floorplan.tcl > $(FLOW_OUT)/damaged.log 2>&1 || (tail -5 $(FLOW_OUT)/damaged.log; exit 1)
	@if CHECK_DB=$(FLOW_OUT)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_OUT)/damaged_check.log 2>&1; then \
		echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	@grep "^FAIL" $(FLOW_OUT)/damaged_check.log
	@for name in macro_orientation halos pad_sides chain_ends supply_pins; do \
		grep -q "^FAIL $$name:" $(FLOW_OUT)/damaged_check.log || { echo "check_floorplan missed $$name"; exit 1; }; done
	@echo "check_floorplan failed the damaged floorplan as expected"

FORCE:
