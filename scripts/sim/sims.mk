# Netlist simulations: scan shift and capture, MBIST, four-state reset

SIM_DB ?= $(firstword $(wildcard $(or $(FLOW_OUT),build/flow)/6_final.odb) $(or $(FLOW_OUT),build/flow)/3_3_placed.odb)
SIM_BAD := build/sims/bad_inputs

# The damaged copies of a routed database are timed on its own extracted parasitics, which cover every net
# but the few that the damage adds
SIM_SPEF := $(patsubst %.odb,%_slow.spef,$(filter %/6_final.odb,$(SIM_DB)))
SIM_OPENROAD := openroad -no_init -exit

.PHONY: sims sims-fails sim-shift sim-shift-fails sim-mbist sim-mbist-fails sim-reset sim-reset-fails

sims: sim-shift sim-mbist sim-reset

sims-fails: sim-shift-fails sim-mbist-fails sim-reset-fails

sim-shift:
	SIM_DB=$(SIM_DB) scripts/sim/shift.sh

sim-mbist:
	SIM_DB=$(SIM_DB) scripts/sim/mbist.sh

sim-reset:
	SIM_DB=$(SIM_DB) scripts/sim/reset.sh

# Cut chain 4, tie a scan enable low and delay a clock pin in chains 2 and 7, then clock the output link's beat
# registers late, which only the capture compare can see
sim-shift-fails:
	@mkdir -p $(SIM_BAD)
	SIM_DB=$(SIM_DB) DAMAGE=cut DAMAGED_DB=$(SIM_BAD)/chain_cut.odb $(SIM_OPENROAD) tests/cases/damage_chains.tcl \
		> $(SIM_BAD)/chain_cut.log 2>&1 || (tail -5 $(SIM_BAD)/chain_cut.log; exit 1)
	scripts/sim/expect_failure $(SIM_BAD)/shift_chain_cut.log "chain 4: not found" -- \
		env SIM_DB=$(SIM_BAD)/chain_cut.odb SIM_SPEF=$(SIM_SPEF) SIM_OUT=$(SIM_BAD)/shift_chain_cut scripts/sim/shift.sh
	SIM_DB=$(SIM_DB) DAMAGE=timing DAMAGED_DB=$(SIM_BAD)/chain_timing.odb $(SIM_OPENROAD) tests/cases/damage_chains.tcl \
		> $(SIM_BAD)/chain_timing.log 2>&1 || (tail -5 $(SIM_BAD)/chain_timing.log; exit 1)
	scripts/sim/expect_failure $(SIM_BAD)/shift_chain_timing.log "R4" "chain 2 shift" "chain 7 shift" -- \
		env SIM_DB=$(SIM_BAD)/chain_timing.odb SIM_SPEF=$(SIM_SPEF) SIM_OUT=$(SIM_BAD)/shift_chain_timing scripts/sim/shift.sh
	SIM_DB=$(SIM_DB) DAMAGE=capture DAMAGED_DB=$(SIM_BAD)/beat_clocks.odb $(SIM_OPENROAD) tests/cases/damage_chains.tcl \
		> $(SIM_BAD)/beat_clocks.log 2>&1 || (tail -5 $(SIM_BAD)/beat_clocks.log; exit 1)
	scripts/sim/expect_failure $(SIM_BAD)/shift_beat_clocks.log "capture: [1-9][0-9]* of" -- \
		env SIM_DB=$(SIM_BAD)/beat_clocks.odb SIM_SPEF=$(SIM_SPEF) SIM_OUT=$(SIM_BAD)/shift_beat_clocks scripts/sim/shift.sh

# A stuck cell in u_coef1 must fail that memory alone
sim-mbist-fails:
	@mkdir -p $(SIM_BAD)
	scripts/sim/expect_failure $(SIM_BAD)/mbist_stuck_cell.log --only "memory u_coef1" -- \
		env SIM_DB=$(SIM_DB) SIM_OUT=$(SIM_BAD)/mbist_stuck_cell SIM_SRAM_CORE=tests/cases/sram_stuck_cell.v \
		scripts/sim/mbist.sh

# The output link divider without its reset must leave olink_clk unknown
sim-reset-fails:
	@mkdir -p $(SIM_BAD)
	SIM_DB=$(SIM_DB) DAMAGED_DB=$(SIM_BAD)/divider_reset.odb $(SIM_OPENROAD) tests/cases/damage_reset.tcl \
		> $(SIM_BAD)/divider_reset.log 2>&1 || (tail -5 $(SIM_BAD)/divider_reset.log; exit 1)
	scripts/sim/expect_failure $(SIM_BAD)/reset_divider.log "olink_clk" -- \
		env SIM_DB=$(SIM_BAD)/divider_reset.odb SIM_OUT=$(SIM_BAD)/reset_divider scripts/sim/reset.sh
