# Measurements of the targets that sign-off does not judge

FLOW_OUT ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SDC_DIR ?= constraints
SRAM_MACROS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PYTHON_EXE ?= python3
MEASURE_DB ?= $(FLOW_OUT)/3_3_placed.odb
MEASURE_GDS ?=
MEASURE_SPEF_DIR ?=
MEASURE_DEF ?=
MEASURE_OUT ?= build/measure
MEASURE_JOBS ?= 2

export PLATFORM_DIR SDC_DIR SRAM_MACROS PYTHON_EXE MEASURE_JOBS MEASURE_SPEF_DIR MEASURE_DEF

.PHONY: measure measure-fails

# Measure every target on one database, and on its GDS once there is one
measure: $(MEASURE_DB) $(MEASURE_GDS)
	MEASURE_OUT=$(MEASURE_OUT)/run scripts/measure/run_all.sh $(MEASURE_DB) $(MEASURE_GDS)

# Show that every measurement fails on a damaged copy of the placed database, that skew and clock slew
# fail on a placed database for want of a tree, and against their limits on a test tree
MEASURE_BAD := $(MEASURE_OUT)/damaged
MEASURE_EXPECTED := "^FAIL utilization:" "^FAIL hold_buffers:" "^FAIL shift_groups:.* 10 on no group" \
	"^FAIL topmetal2:" "^FAIL topmetal2_gds:" "^ERROR skew slow: no clock tree" "^ERROR skew fast: no clock tree" \
	"^ERROR clock_slew func slow: no clock tree" "^ERROR clock_slew shift typ: no clock tree"
measure-fails: $(FLOW_OUT)/3_3_placed.odb
	@mkdir -p $(MEASURE_BAD)
	MEASURE_DB=$< MEASURE_OUT=$(MEASURE_BAD) openroad -no_init -exit tests/cases/damage_measure.tcl > $(MEASURE_BAD)/damage.log 2>&1 \
		|| (tail -5 $(MEASURE_BAD)/damage.log; exit 1)
	@grep "^damage:" $(MEASURE_BAD)/damage.log
	$(PYTHON_EXE) tests/cases/measure_gds.py $(MEASURE_BAD)/damaged.def $(MEASURE_BAD)/damaged.gds
	@if MEASURE_OUT=$(MEASURE_BAD)/run scripts/measure/run_all.sh $(MEASURE_BAD)/damaged.odb $(MEASURE_BAD)/damaged.gds \
		> $(MEASURE_BAD)/run.log 2>&1; then echo "the measurements passed a damaged database"; exit 1; fi
	@grep "^[0-9]* passed" $(MEASURE_BAD)/run.log
	@if $(PYTHON_EXE) scripts/measure/signal_layers.py tests/cases/signal_layers_bad.def > $(MEASURE_BAD)/signal_layers.log 2>&1; \
		then echo "signal layers passed a net on TopMetal1"; exit 1; fi
	@grep "^FAIL signal_layers:" $(MEASURE_BAD)/signal_layers.log
	@for line in $(MEASURE_EXPECTED); do \
		grep -h "$$line" $(MEASURE_BAD)/run/*.log || { echo "missing: $$line"; exit 1; }; done

	MEASURE_DB=$< MEASURE_TREE_DB=$(MEASURE_BAD)/tree.odb MEASURE_THREADS=$(MEASURE_JOBS) \
		openroad -no_init -exit tests/cases/measure_tree.tcl > $(MEASURE_BAD)/tree.log 2>&1 || (tail -5 $(MEASURE_BAD)/tree.log; exit 1)
	@if MEASURE_DB=$(MEASURE_BAD)/tree.odb MEASURE_CORNER=slow openroad -no_init -exit scripts/measure/skew.tcl \
		> $(MEASURE_BAD)/tree_skew.log 2>&1; then echo "skew passed the test tree"; exit 1; fi
	@grep "^FAIL skew slow:" $(MEASURE_BAD)/tree_skew.log
	@if MEASURE_DB=$(MEASURE_BAD)/tree.odb MEASURE_MODE=shift MEASURE_CORNER=slow MEASURE_SDC_EXTRA=tests/cases/clock_slew_limit.sdc \
		openroad -no_init -exit scripts/measure/clock_slew.tcl > $(MEASURE_BAD)/tree_slew.log 2>&1; then \
		echo "clock slew passed the test tree"; exit 1; fi
	@grep "^FAIL clock_slew shift slow:" $(MEASURE_BAD)/tree_slew.log
	@echo "every measurement failed its bad input as expected"
