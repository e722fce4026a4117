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

.PHONY: test function bench mutants early lint signoff lock released-check released-hashes released-check-bad power-split power-split-bad

# CONTINUOUS INTEGRATION
# The function checks and the layout side run side by side; each fails the target on its own.
test:
	$(MAKE) -j2 function layout-checks

# Every build goes through placement and its early run, the base with its equivalence proof and
# the CI scripts, the 1.2 GHz grade and the low-power derivative with their own synthesis and
# proofs, and the compact derivative on the base's netlist. The low-power derivative's RTL is
# its own, so its testbench runs too. The four run side by side at
# CI_THREADS threads each, after the base's synthesis, which the compact derivative shares.
CI_THREADS ?= 4
CI_BUILDS = layout-checks-base layout-checks-fast layout-checks-compact layout-checks-lp

layout-checks:
	$(MAKE) synth
	$(MAKE) -j4 $(CI_BUILDS)

layout-checks-base:
	$(MAKE) flow THREADS=$(CI_THREADS)
	$(MAKE) equiv-synth THREADS=$(CI_THREADS)
	$(MAKE) scripts-ci THREADS=$(CI_THREADS)
	$(MAKE) early THREADS=$(CI_THREADS)

layout-checks-fast layout-checks-lp: layout-checks-%:
	$(if $(filter lp,$*),$(MAKE) GRADE=lp bench)
	$(MAKE) GRADE=$* synth
	$(MAKE) GRADE=$* flow THREADS=$(CI_THREADS)
	$(MAKE) GRADE=$* equiv-synth THREADS=$(CI_THREADS)
	$(MAKE) GRADE=$* early THREADS=$(CI_THREADS)

layout-checks-compact:
	$(MAKE) GRADE=compact flow THREADS=$(CI_THREADS)
	$(MAKE) GRADE=compact early THREADS=$(CI_THREADS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_DIR)/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j 4 --out $(SIGNOFF_DIR)/bench

early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def -j 4 --out $(SIGNOFF_DIR)/early

lock:
	signoff lock

# RTL LINT
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-fatal $(RTL_FILES) rtl/macro_models/*.sv --top-module pembroke_sgl

# SIGN-OFF
# Both grades, both derivatives and the respin are rebuilt to GDS first: the grades and the
# derivatives by the flow (flow/flow.mk) and the respin by its ECO on the 1.1 GHz base
# (flow/respin.mk). The project's own scripts and the hand-off views come before the command,
# and a failing script stops the target unless its key stands in tb/pending. The grade's and the
# low-power derivative's views must keep the base's pins, and the compact derivative's their
# edges, layers and order. The five whole runs go one after the other, and the target fails if
# any fails. SIGNOFF_ARGS passes options to all five, such as --record after a change that moves
# figures.
RESPIN_CONFIG = signoff/pembroke_sgl_respin.toml
FAST_CONFIG = signoff/pembroke_sgl_fast.toml
COMPACT_CONFIG = signoff/pembroke_sgl_compact.toml
LP_CONFIG = signoff/pembroke_sgl_lp.toml
SIGNOFF_ARGS ?=

# POWER SPLIT
# The power of a whole run split by part, from its power folder. With POWER_SPLIT_ARGS=--gated it
# fails unless every macro clock pin toggles only in its enable's cycles, which the base's free
# clocks must fail.
POWER_RUN ?= $(SIGNOFF_DIR)/full
POWER_SPLIT_ARGS ?=

power-split:
	@mkdir -p build/power
	python3 scripts/power_split.py --run $(POWER_RUN) --limits $(SIGNOFF_CONFIG:.toml=.limits.toml) \
	  --period-ps $(CORE_CLK_PERIOD) --name $(GRADE) --json build/power/$(GRADE).json $(POWER_SPLIT_ARGS) \
	  > build/power/$(GRADE).txt; status=$$?; cat build/power/$(GRADE).txt; exit $$status

power-split-bad:
	! $(MAKE) GRADE=base power-split POWER_RUN=$(SIGNOFF_DIR)/full POWER_SPLIT_ARGS=--gated

# RELEASED BUILDS
# A rebuild must leave the released builds as they were: their synthesized netlists and final
# DEFs against flow/released.sha256, which holds those of the release 1.3 run and is written by
# make released-hashes from a release run's build. The check must fail on a changed hash.
RELEASED_FILES = build/synth/pembroke_sgl.v build/fast/synth/pembroke_sgl.v build/flow/final/pembroke_sgl.def \
  build/fast/flow/final/pembroke_sgl.def build/compact/flow/final/pembroke_sgl.def $(RESPIN_FINAL)/pembroke_sgl.def

released-check:
	sha256sum --strict -c flow/released.sha256

released-hashes:
	sha256sum $(RELEASED_FILES) > flow/released.sha256

released-check-bad:
	@mkdir -p build/released
	sed -e '1{s/^0/1/;t' -e 's/^./0/;}' flow/released.sha256 > build/released/bad.sha256
	! sha256sum --strict --quiet -c build/released/bad.sha256

signoff:
	$(MAKE) signoff-scripts trunk-layers ir-estimate
	$(MAKE) respin-checks
	$(MAKE) views
	$(MAKE) views VIEWS_FROM=$(RESPIN_FINAL) VIEWS_DIR=build/views/respin
	$(MAKE) GRADE=fast signoff-scripts trunk-layers ir-estimate
	$(MAKE) GRADE=fast views VIEWS_PINS_LIKE=build/views/base/pembroke_sgl.lef
	$(MAKE) GRADE=compact signoff-scripts trunk-layers ir-estimate
	$(MAKE) GRADE=compact views VIEWS_PINS_ORDER_LIKE=build/views/base/pembroke_sgl.lef
	$(MAKE) GRADE=lp signoff-scripts trunk-layers ir-estimate
	$(MAKE) GRADE=lp views VIEWS_PINS_LIKE=build/views/base/pembroke_sgl.lef
	$(MAKE) released-check
	$(MAKE) eco-rtl eco-tb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/full; base=$$?; \
	  signoff run $(RESPIN_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/respin; respin=$$?; \
	  signoff run $(FAST_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/fast; fast=$$?; \
	  signoff run $(COMPACT_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/compact; compact=$$?; \
	  signoff run $(LP_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/lp; lp=$$?; \
	  test $$base -eq 0 && test $$respin -eq 0 && test $$fast -eq 0 && test $$compact -eq 0 && test $$lp -eq 0
	$(MAKE) GRADE=lp power-split POWER_RUN=$(SIGNOFF_DIR)/lp POWER_SPLIT_ARGS=--gated
	$(MAKE) power-split-bad

.PHONY: layout-checks $(CI_BUILDS)
