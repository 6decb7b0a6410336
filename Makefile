# Magway-ILC

SHELL := /bin/bash
export TMPDIR := /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

CONFIG := signoff/magway_ilc.toml
SIGNOFF_THREADS ?= 8

include flow/flow.mk
include flow/backend.mk
include flow/scan_def.mk
include model/model.mk
include scripts/measure/measure.mk
include scripts/sim/sims.mk

.PHONY: all model unit bench mutants coverage early ci

all: place

# Murphi models of the trace sequencer, outside CI
model:
	model/murphi/run.sh

# unit benches of the RTL
unit:
	tests/unit/run_all.sh

# lock, design and top-level bench
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only coverage --out build/signoff/coverage

# constraints and taps on the placed database, every mode and corner
early: $(FLOW_OUT)/3_3_placed.odb $(FLOW_OUT)/1_synth_ports.v
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_OUT)/3_3_placed.odb --out build/signoff/early

ci:
	scripts/ci.sh
