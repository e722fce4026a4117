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
include tests/read_return.mk
include tests/formal/mutants.mk

.PHONY: test unit-tests function bench mutants early lint signoff lock released-check released-hashes released-check-bad power-split power-split-bad

# CONTINUOUS INTEGRATION
# The function checks, the unit tests and the layout side run side by side; each fails the
# target on its own.
test:
	$(MAKE) -j3 function unit-tests layout-checks

# UNIT TESTS
# The read_return unit test, the bench on its hand-made mutants at both grades' periods and the
# proofs of the mutants that cannot be told from the design. Each test and proof must also fail
# on its bad copy.
unit-tests:
	$(MAKE) -j4 read-return-test bench-mutants mutant-proofs
	$(MAKE) -j2 read-return-test-bad mutant-proofs-bad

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
# The base, the 1.2 GHz grade and both derivatives are rebuilt to GDS by the flow
# (flow/flow.mk), and each build's respin by its ECO on the build's final database
# (flow/respin.mk). The project's own scripts, the respins' checks, the hand-off views and the
# unit tests come before the command, and a failing script stops the target unless its key stands in tb/pending.
# The grade's and the low-power derivative's views must keep the base's pins, the compact
# derivative's their edges, layers and order, and each respin's views its build's pins.
# Independent builds run side by side: the base's synthesis first, which the compact derivative
# shares, then the four layouts, then the base's views and patched RTL, which the others compare
# with or share, then each build's scripts, views and respin. Synthesis, layout and the ECOs
# keep THREADS threads each, since the released results were made at 8 and a placement at
# another count can differ, and the checks take SIGNOFF_THREADS. The eight whole runs then go
# side by side, SIGNOFF_RUNS at a time with -j SIGNOFF_THREADS each, and the target fails if
# any fails. Three runs of five threads fill the 15 cores and took 29 GB of the 47 GB at their
# peak, so another job beside them can run the machine out of memory. SIGNOFF_ARGS passes
# options to all eight, such as --record after a change that moves figures.
BUILDS = base fast compact lp
SIGNOFF_THREADS ?= 5
SIGNOFF_RUNS ?= 3
SIGNOFF_ARGS ?=
LEVELS = pembroke_sgl pembroke_sgl_fast pembroke_sgl_compact pembroke_sgl_lp \
  pembroke_sgl_respin pembroke_sgl_fast_respin pembroke_sgl_compact_respin pembroke_sgl_lp_respin
BASE_LEF = build/views/base/pembroke_sgl.lef

.PHONY: signoff-shared
.PHONY: $(addprefix signoff-synth-,$(BUILDS)) $(addprefix signoff-layout-,$(BUILDS)) $(addprefix signoff-build-,$(BUILDS))
.PHONY: $(addprefix signoff-run-,$(LEVELS))

signoff:
	$(MAKE) synth
	$(MAKE) -j3 signoff-synth-fast signoff-synth-lp signoff-layout-base
	$(MAKE) -j4 signoff-layout-fast signoff-layout-compact signoff-layout-lp signoff-shared
	$(MAKE) -j4 $(addprefix signoff-build-,$(BUILDS))
	$(MAKE) released-check
	$(MAKE) unit-tests
	$(MAKE) -k -j$(SIGNOFF_RUNS) $(addprefix signoff-run-,$(LEVELS))
	$(MAKE) GRADE=lp power-split POWER_RUN=$(SIGNOFF_DIR)/pembroke_sgl_lp POWER_SPLIT_ARGS=--gated
	$(MAKE) power-split-bad POWER_RUN=$(SIGNOFF_DIR)/pembroke_sgl

signoff-synth-fast signoff-synth-lp: signoff-synth-%:
	$(MAKE) GRADE=$* synth

signoff-layout-base signoff-layout-fast signoff-layout-compact signoff-layout-lp: signoff-layout-%:
	$(MAKE) GRADE=$* gds

# The base's views and patched RTL, which the other builds compare with or share.
signoff-shared: signoff-layout-base
	$(MAKE) views THREADS=$(SIGNOFF_THREADS)
	$(MAKE) eco-rtl eco-tb
	$(MAKE) respin-synth

signoff-build-base signoff-build-fast signoff-build-compact signoff-build-lp: signoff-build-%:
	$(MAKE) GRADE=$* signoff-scripts trunk-layers ir-estimate CHECK_THREADS=$(SIGNOFF_THREADS)
	$(if $(filter-out base,$*),$(MAKE) GRADE=$* views THREADS=$(SIGNOFF_THREADS) \
	  $(if $(filter compact,$*),VIEWS_PINS_ORDER_LIKE,VIEWS_PINS_LIKE)=$(BASE_LEF))
	$(MAKE) GRADE=$* eco-rtl eco-tb
	$(MAKE) GRADE=$* respin
	$(MAKE) GRADE=$* respin-checks CHECK_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) GRADE=$* respin-views THREADS=$(SIGNOFF_THREADS)

# Each whole run has its own folder, named for its level.
$(addprefix signoff-run-,$(LEVELS)): signoff-run-%:
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$* > $(SIGNOFF_DIR)/$*.log 2>&1; \
	  status=$$?; tail -n 3 $(SIGNOFF_DIR)/$*.log; exit $$status

# POWER SPLIT
# The power of a whole run split by part, from its power folder. With POWER_SPLIT_ARGS=--gated it
# fails unless every macro clock pin toggles only in its enable's cycles, which the base's free
# clocks must fail.
POWER_RUN ?= $(SIGNOFF_DIR)/pembroke_sgl
POWER_SPLIT_ARGS ?=

power-split:
	@mkdir -p build/power
	python3 scripts/power_split.py --run $(POWER_RUN) --limits $(SIGNOFF_CONFIG:.toml=.limits.toml) \
	  --period-ps $(CORE_CLK_PERIOD) --name $(GRADE) --json build/power/$(GRADE).json $(POWER_SPLIT_ARGS) \
	  > build/power/$(GRADE).txt; status=$$?; cat build/power/$(GRADE).txt; exit $$status

power-split-bad:
	! $(MAKE) GRADE=base power-split POWER_SPLIT_ARGS=--gated

# RELEASED BUILDS
# A rebuild must leave the released builds as they were: their synthesized netlists and final
# DEFs against flow/released.sha256, which holds those of release 1.10 (the four builds and their
# respins, built on a clean checkout of the release's RTL) and is written by make
# released-hashes from a build at the release's commit. The check must fail on a changed hash.
RELEASED_FILES = build/synth/pembroke_sgl.v build/fast/synth/pembroke_sgl.v build/lp/synth/pembroke_sgl.v \
  build/flow/final/pembroke_sgl.def build/fast/flow/final/pembroke_sgl.def build/compact/flow/final/pembroke_sgl.def \
  build/lp/flow/final/pembroke_sgl.def build/respin/final/pembroke_sgl.def build/fast/respin/final/pembroke_sgl.def \
  build/compact/respin/final/pembroke_sgl.def build/lp/respin/final/pembroke_sgl.def

released-check:
	sha256sum --strict -c flow/released.sha256

released-hashes:
	sha256sum $(RELEASED_FILES) > flow/released.sha256

released-check-bad:
	@mkdir -p build/released
	sed -e '1{s/^0/1/;t' -e 's/^./0/;}' flow/released.sha256 > build/released/bad.sha256
	! sha256sum --strict --quiet -c build/released/bad.sha256

.PHONY: layout-checks $(CI_BUILDS)
