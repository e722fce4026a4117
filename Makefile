SHELL = /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/pembroke_sgl.toml
SIGNOFF_DIR ?= build/signoff
.DEFAULT_GOAL := test

include flow/grades.mk
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
-include model/model.mk
include eco/eco.mk
include tb/bench.mk

.PHONY: test function bench mutants early lint signoff lock

# CONTINUOUS INTEGRATION
# The function checks and the layout side run side by side; each fails the target on its own.
test:
	$(MAKE) -j2 function layout-checks

# The 1.2 GHz grade follows the base through placement, its equivalence and its early run, and
# the compact derivative, which takes the base's netlist, through placement and its early run.
layout-checks:
	$(MAKE) flow
	$(MAKE) equiv-synth
	$(MAKE) scripts-ci
	$(MAKE) early
	$(MAKE) GRADE=fast flow
	$(MAKE) GRADE=fast equiv-synth
	$(MAKE) GRADE=fast early
	$(MAKE) GRADE=compact flow
	$(MAKE) GRADE=compact early

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_DIR)/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j 4 --out $(SIGNOFF_DIR)/bench

early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def -j 4 --out $(SIGNOFF_DIR)/early

lock:
	signoff lock

# RTL LINT
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-fatal $(RTL_FILES) rtl/macro_models/*.sv --top-module pembroke_sgl

# SIGN-OFF
# Both grades, the compact derivative and the respin are rebuilt to GDS first: the grades and
# the derivative by the flow (flow/flow.mk) and the respin by its ECO on the 1.1 GHz base
# (flow/respin.mk). The project's own scripts and the hand-off views come before the command,
# and a failing script stops the target unless its key stands in tb/pending. The grade's views
# must keep the base's pins, and the derivative's their edges, layers and order. The four whole
# runs go one after the other, and the target fails if any fails. SIGNOFF_ARGS passes options
# to all four, such as --record after a change that moves figures.
RESPIN_CONFIG = signoff/pembroke_sgl_respin.toml
FAST_CONFIG = signoff/pembroke_sgl_fast.toml
COMPACT_CONFIG = signoff/pembroke_sgl_compact.toml
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) signoff-scripts trunk-layers ir-estimate
	$(MAKE) respin-checks
	$(MAKE) views
	$(MAKE) views VIEWS_FROM=$(RESPIN_FINAL) VIEWS_DIR=build/views/respin
	$(MAKE) GRADE=fast signoff-scripts trunk-layers ir-estimate
	$(MAKE) GRADE=fast views VIEWS_PINS_LIKE=build/views/base/pembroke_sgl.lef
	$(MAKE) GRADE=compact signoff-scripts trunk-layers ir-estimate
	$(MAKE) GRADE=compact views VIEWS_PINS_ORDER_LIKE=build/views/base/pembroke_sgl.lef
	$(MAKE) eco-rtl eco-tb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/full; base=$$?; \
	  signoff run $(RESPIN_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/respin; respin=$$?; \
	  signoff run $(FAST_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/fast; fast=$$?; \
	  signoff run $(COMPACT_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/compact; compact=$$?; \
	  test $$base -eq 0 && test $$respin -eq 0 && test $$fast -eq 0 && test $$compact -eq 0

.PHONY: layout-checks
