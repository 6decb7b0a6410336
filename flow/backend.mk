# Magway-ILC back end: clock tree, routing, ECO, GDS and sign-off

PLACED_DB ?= $(FLOW_OUT)/3_3_placed.odb
MODE ?= func

# Clock tree. The root buffers stand at most CTS_BUF_DISTANCE um apart, the stagger keeps its five steps of
# three delay cells, and the macros are clocked MACRO_CLOCK_LEAD ns ahead of their registers. A lead of 0.25 ns
# came out at 0.27 to 0.37 ns and set the early end of the core skew (0.696 ns on the third routed chip); the
# macro inputs' hold is met by the hold repair.
CTS_BUF_DISTANCE ?= 300
STAGGER_CELLS ?= 15
MACRO_CLOCK_LEAD ?= 0.15
HOLD_MARGIN ?= 0.1
SETUP_REPAIR_TNS ?= 100

# Setup margin of the repair on global-route parasitics, ahead of detailed routing
GRT_SETUP_MARGIN ?= 0.1

# The later ECO rounds balance the clock tree again while the core skew at the slow corner, on the extracted
# routes, is above ECO_SKEW_LIMIT ns. The specification's limit is 0.6 ns; the margin is for the reroute of the
# round's own edits.
ECO_SKEW_LIMIT ?= 0.55

# ECO rounds: the first and up to five more, the last writing ECO_FINAL
ECO_LAST_ROUND := 6
ECO_FINAL := 5_8_eco

# Routing. ALLOW_OVERFLOW=1 routes through global overflow and ROUTE_ITERATIONS stops the detailed router
# early. Both serve trials on a placement that congests, never a run to sign off.
ROUTE_THREADS ?= 10
ALLOW_OVERFLOW ?= 0
ROUTE_ITERATIONS ?=

SIGNOFF_OUT ?= build/signoff/magway_ilc

export PLACED_DB MODE ROUTE_THREADS CTS_BUF_DISTANCE STAGGER_CELLS MACRO_CLOCK_LEAD HOLD_MARGIN SETUP_REPAIR_TNS GRT_SETUP_MARGIN ALLOW_OVERFLOW \
	ROUTE_ITERATIONS ECO_SKEW_LIMIT ECO_LAST_ROUND ECO_FINAL

BACKEND_COMMON := flow/load.tcl flow/checks.tcl flow/clock_cells.tcl $(SDC_FILES)

.PHONY: cts global_route route eco eco_final finish gds backend_image handoff signoff

cts: $(FLOW_OUT)/4_cts.odb
global_route: $(FLOW_OUT)/5_1_grt.odb
route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/5_3_eco.odb
eco_final: $(FLOW_OUT)/$(ECO_FINAL).odb
finish: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds
backend_image: $(FLOW_OUT)/routed.png $(FLOW_OUT)/chip.png

$(FLOW_OUT)/cts.stamp: flow/cts.tcl flow/shift_groups.tcl $(BACKEND_COMMON) $(PLACED_DB) FORCE
	$(call stamp,$(THREADS) $(MODE) $(CTS_BUF_DISTANCE) $(STAGGER_CELLS) $(MACRO_CLOCK_LEAD) $(HOLD_MARGIN) $(SETUP_REPAIR_TNS))
$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/cts.stamp
	$(OPENROAD) flow/cts.tcl > $(FLOW_OUT)/cts.log 2>&1 || (tail -20 $(FLOW_OUT)/cts.log; exit 1)
	@grep "^stagger\|^macro clock\|^corner" $(FLOW_OUT)/cts.log

$(FLOW_OUT)/global_route.stamp: flow/global_route.tcl flow/shift_groups.tcl $(BACKEND_COMMON) $(FLOW_OUT)/4_cts.odb FORCE
	$(call stamp,$(THREADS) $(MODE) $(HOLD_MARGIN) $(GRT_SETUP_MARGIN) $(CELL_PADDING) $(ALLOW_OVERFLOW))
$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/global_route.stamp
	$(OPENROAD) flow/global_route.tcl > $(FLOW_OUT)/global_route.log 2>&1 || (tail -20 $(FLOW_OUT)/global_route.log; exit 1)
	@grep "^overflow\|^clock\|^antennas\|^corner" $(FLOW_OUT)/global_route.log

$(FLOW_OUT)/route.stamp: flow/route.tcl flow/route_steps.tcl $(BACKEND_COMMON) $(FLOW_OUT)/5_1_grt.odb FORCE
	$(call stamp,$(ROUTE_THREADS) $(ROUTE_ITERATIONS))
$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/route.stamp
	$(OPENROAD) flow/route.tcl > $(FLOW_OUT)/route.log 2>&1 || (tail -20 $(FLOW_OUT)/route.log; exit 1)
	@grep "^router\|^antennas" $(FLOW_OUT)/route.log

$(FLOW_OUT)/eco.stamp: flow/eco.tcl flow/extract.tcl flow/parasitics.tcl flow/test_hold.tcl flow/link_hold.tcl flow/route_steps.tcl flow/shift_groups.tcl $(wildcard eco/*.tcl) $(BACKEND_COMMON) \
		$(FLOW_OUT)/5_2_route.odb FORCE
	$(call stamp,$(ROUTE_THREADS) $(ROUTE_ITERATIONS) $(ECO_SKEW_LIMIT))
$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/eco.stamp
	$(OPENROAD) flow/extract.tcl > $(FLOW_OUT)/extract.log 2>&1 || (tail -20 $(FLOW_OUT)/extract.log; exit 1)
	$(OPENROAD) flow/test_hold.tcl > $(FLOW_OUT)/test_hold.log 2>&1 || (tail -20 $(FLOW_OUT)/test_hold.log; exit 1)
	for corner in slow fast; do CORNER=$$corner $(OPENROAD) flow/link_hold.tcl > $(FLOW_OUT)/link_hold_$$corner.log 2>&1 \
		|| { tail -20 $(FLOW_OUT)/link_hold_$$corner.log; exit 1; }; done
	$(OPENROAD) flow/eco.tcl > $(FLOW_OUT)/eco.log 2>&1 || (tail -20 $(FLOW_OUT)/eco.log; exit 1)
	@grep "^eco\|^router\|^antennas" $(FLOW_OUT)/eco.log

# Later ECO rounds, each on the extracted result of the round before. A round repairs what the reroute of the
# round before broke, balances the clock tree again while the core skew is over ECO_SKEW_LIMIT, puts more delay
# cells behind a test-mode input whose hold in capture a repair has broken, and leaves a clean design as it is; the rounds after such a round copy it on without extracting it again. On the closure
# run the second round's routed result missed setup by 0.103 ns at one register that the second round had seen
# met, and on a copy of the mends run's routed database, its first round's band raised, the third round's repair
# left a hold miss of 0.295 ns that the fourth round found. The core skew is set by the reroutes of the clock
# nets that a balance edits: on the mends run the first round's balance left learning lane 0's accumulator
# 0.195 ns later than before it, once its clock net was rerouted. Arguments: round, input stage, output stage,
# the round before's input stage.
define eco_round
$(FLOW_OUT)/eco$(1).stamp: flow/eco.tcl flow/extract.tcl flow/parasitics.tcl flow/route_steps.tcl flow/shift_groups.tcl eco/repair.tcl \
		eco/clock_balance.tcl flow/test_hold.tcl eco/test_hold.tcl $(BACKEND_COMMON) $(FLOW_OUT)/$(2).odb FORCE
	$$(call stamp,$$(ROUTE_THREADS) $$(ROUTE_ITERATIONS) $$(ECO_SKEW_LIMIT))
$(FLOW_OUT)/$(3).odb: $(FLOW_OUT)/eco$(1).stamp
	@if [ -n "$(4)" ] && cmp -s $(FLOW_OUT)/$(2).odb $(FLOW_OUT)/$(4).odb; then \
		echo "eco: round $(1) follows a round that left the design as it is" | tee $(FLOW_OUT)/eco$(1).log; \
		cp $(FLOW_OUT)/$(2).odb $(FLOW_OUT)/$(3).odb; \
	else \
		echo "eco: round $(1)"; \
		EXTRACT_STAGE=$(2) $(OPENROAD) flow/extract.tcl > $(FLOW_OUT)/extract$(1).log 2>&1 || \
			{ tail -20 $(FLOW_OUT)/extract$(1).log; exit 1; }; \
		TEST_HOLD_STAGE=$(2) $(OPENROAD) flow/test_hold.tcl > $(FLOW_OUT)/test_hold$(1).log 2>&1 || \
			{ tail -20 $(FLOW_OUT)/test_hold$(1).log; exit 1; }; \
		ECO_ROUND=$(1) $(OPENROAD) flow/eco.tcl > $(FLOW_OUT)/eco$(1).log 2>&1 || { tail -20 $(FLOW_OUT)/eco$(1).log; exit 1; }; \
		grep "^eco\|^router\|^antennas" $(FLOW_OUT)/eco$(1).log; \
	fi
endef
$(eval $(call eco_round,2,5_3_eco,5_4_eco,))
$(eval $(call eco_round,3,5_4_eco,5_5_eco,5_3_eco))
$(eval $(call eco_round,4,5_5_eco,5_6_eco,5_4_eco))
$(eval $(call eco_round,5,5_6_eco,5_7_eco,5_5_eco))
$(eval $(call eco_round,6,5_7_eco,5_8_eco,5_6_eco))

$(FLOW_OUT)/finish.stamp: flow/finish.tcl flow/final_views.tcl flow/parasitics.tcl $(BACKEND_COMMON) $(FLOW_OUT)/$(ECO_FINAL).odb FORCE
	$(call stamp,$(THREADS))
$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/finish.stamp
	$(OPENROAD) flow/finish.tcl > $(FLOW_OUT)/finish.log 2>&1 || (tail -20 $(FLOW_OUT)/finish.log; exit 1)
	$(OPENROAD) flow/final_views.tcl > $(FLOW_OUT)/final_views.log 2>&1 || (tail -20 $(FLOW_OUT)/final_views.log; exit 1)
	@grep "^corner\|^final" $(FLOW_OUT)/finish.log $(FLOW_OUT)/final_views.log
$(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v: $(FLOW_OUT)/6_final.odb

# Stream the layout, then add the seal ring and the fill
$(FLOW_OUT)/gds.stamp: flow/stream.py flow/tile_fill.py $(FLOW_OUT)/6_final.def FORCE
	$(call stamp,$(SRAM_MACROS))
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/gds.stamp
	$(KLAYOUT) -zz -r flow/stream.py -rd def_file=$(FLOW_OUT)/6_final.def -rd top=$(TOP) \
		-rd out_file=$(FLOW_OUT)/6_streamed.gds > $(FLOW_OUT)/stream.log 2>&1 || (tail -20 $(FLOW_OUT)/stream.log; exit 1)
	@# The seal ring cell runs its height argument along x, so the die's width goes in as its height
	read -r width height <<< "$$(awk '/^UNITS DISTANCE/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' \
		$(FLOW_OUT)/6_final.def)"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz \
		-r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
		-rd width=$$height -rd height=$$width -rd input=$(FLOW_OUT)/6_streamed.gds \
		-rd output=$(FLOW_OUT)/6_sealed.gds > $(FLOW_OUT)/sealring.log 2>&1 || (tail -20 $(FLOW_OUT)/sealring.log; exit 1)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz \
		-r flow/tile_fill.py -rd input=$(FLOW_OUT)/6_sealed.gds \
		-rd output=$(FLOW_OUT)/6_final.gds > $(FLOW_OUT)/metal_fill.log 2>&1 \
		|| (tail -20 $(FLOW_OUT)/metal_fill.log; exit 1)
	@grep "^stream" $(FLOW_OUT)/stream.log

# Hand-off views: GDS with seal ring and fill, LEF, Liberty at the three corners, the final and the simulation
# netlist, SPEF, the four modes' constraints and the scan definition, each corner and mode in a session of its own.
# The simulation netlist is the one the project's netlist simulations read, written by their own script.
HANDOFF := $(FLOW_OUT)/handoff
handoff: $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.odb \
		$(foreach macro,$(SRAM_MACROS),$(FLOW_OUT)/lib/$(macro)_typ_1p20V_25C.lib)
	@mkdir -p $(HANDOFF)
	for view in slow:func slow:mbist slow:shift slow:capture typ:func fast:func; do \
		CORNER=$${view%:*} MODE=$${view#*:} $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/handoff_$${view/:/_}.log 2>&1 || \
			{ tail -20 $(HANDOFF)/handoff_$${view/:/_}.log; exit 1; }; \
	done
	rm -rf $(HANDOFF)/simulation
	SIM_DB=$(FLOW_OUT)/6_final.odb SIM_DIR=$(HANDOFF)/simulation $(OPENROAD) scripts/sim/netlist.tcl \
		> $(HANDOFF)/handoff_simulation.log 2>&1 || { tail -20 $(HANDOFF)/handoff_simulation.log; exit 1; }
	mv $(HANDOFF)/simulation/netlist.v $(HANDOFF)/magway_ilc_sim.v
	rm -r $(HANDOFF)/simulation
	@grep "^netlist" $(HANDOFF)/handoff_simulation.log
	$(MAKE) --no-print-directory -f Makefile scan-def SCAN_DB=$(FLOW_OUT)/6_final.odb SCAN_DEF=$(HANDOFF)/magway_ilc_scan.txt
	cp $(FLOW_OUT)/6_final.gds $(HANDOFF)/magway_ilc.gds
	for corner in slow typ fast; do cp $(FLOW_OUT)/6_final_$$corner.spef $(HANDOFF)/magway_ilc_$$corner.spef; done
	@ls $(HANDOFF)

# Pictures of the routed chip: its wires, and its pad ring, macros and placed cells
$(FLOW_OUT)/routed.png: flow/routed_image.py $(FLOW_OUT)/6_final.def
	$(KLAYOUT) -zz -r flow/routed_image.py -rd def_file=$(FLOW_OUT)/6_final.def -rd image_file=$@ -rd width=1600
$(FLOW_OUT)/chip.png: flow/chip_image.tcl $(FLOW_OUT)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_OUT)/6_final.odb IMAGE_FILE=$@ $(OPENROAD) flow/chip_image.tcl \
		> $(FLOW_OUT)/chip_image.log 2>&1 || (tail -20 $(FLOW_OUT)/chip_image.log; exit 1)

# Rebuild everything from the checkout to GDS, then run sign-off on both power workloads, the hand-off views, the
# scan definition, and the project's own measurements and simulations, side by side. Every part runs, and the
# target fails if any of them failed. Logs go to build/signoff_logs.
SHIFT_THREADS ?= 4
RECORD ?= 0
RELEASE ?= 0
RELEASE_THREADS ?= 6

signoff: $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/routed.png $(FLOW_OUT)/chip.png $(FLOW_OUT)/1_synth_ports.v
	CONFIG=$(CONFIG) FLOW_OUT=$(FLOW_OUT) SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_THREADS=$(SIGNOFF_THREADS) \
		SHIFT_THREADS=$(SHIFT_THREADS) RECORD=$(RECORD) RELEASE=$(RELEASE) \
		RELEASE_THREADS=$(RELEASE_THREADS) flow/signoff_all.sh
