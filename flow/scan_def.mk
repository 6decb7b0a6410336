# Scan definition of a database, and the scan checks on damaged copies

SCAN_DB ?= $(firstword $(wildcard $(FLOW_OUT)/6_final.odb) $(FLOW_OUT)/3_3_placed.odb)
SCAN_DEF ?= $(basename $(SCAN_DB))_scan.txt
SCAN_BAD := $(FLOW_OUT)/scan_bad_inputs

.PHONY: scan-def scan-def-fails chain-tails-fails

scan-def:
	SCAN_DB=$(SCAN_DB) SCAN_DEF=$(SCAN_DEF) $(OPENROAD) flow/scan_def.tcl > $(SCAN_DEF:.txt=.log) 2>&1 || \
		(grep -v "^\[" $(SCAN_DEF:.txt=.log) | tail -20; exit 1)
	@grep "^chain\|^scan definition" $(SCAN_DEF:.txt=.log)

# A chain cut before its last flip-flop must fail the definition's own check
scan-def-fails: $(SCAN_DB)
	@mkdir -p $(SCAN_BAD)
	SOURCE_DB=$(SCAN_DB) DAMAGE=cut DAMAGED_DB=$(SCAN_BAD)/chain_cut.odb $(OPENROAD) tests/cases/damage_scan.tcl \
		> $(SCAN_BAD)/chain_cut.log 2>&1 || (tail -5 $(SCAN_BAD)/chain_cut.log; exit 1)
	scripts/sim/expect_failure $(SCAN_BAD)/scan_def_cut.log "chain 5: 0 scan successors" "u_core.* is on no chain" -- \
		env SCAN_DB=$(SCAN_BAD)/chain_cut.odb SCAN_DEF=$(SCAN_BAD)/chain_cut_scan.txt $(OPENROAD) flow/scan_def.tcl

# A chain ending on a flip-flop without a reset must fail the floorplan check's chain tails
chain-tails-fails: $(SCAN_DB)
	@mkdir -p $(SCAN_BAD)
	SOURCE_DB=$(SCAN_DB) DAMAGE=tail DAMAGED_DB=$(SCAN_BAD)/chain_tail.odb $(OPENROAD) tests/cases/damage_scan.tcl \
		> $(SCAN_BAD)/chain_tail.log 2>&1 || (tail -5 $(SCAN_BAD)/chain_tail.log; exit 1)
	scripts/sim/expect_failure $(SCAN_BAD)/check_tail.log "chain_tails: faults: 1 chain 2 ends on .*, which has no reset" -- \
		env CHECK_DB=$(SCAN_BAD)/chain_tail.odb $(OPENROAD) scripts/check_floorplan.tcl
