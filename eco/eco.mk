ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)
ECO_DIR ?= build/eco
ECO_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_DESIGN ?= eco/design.json
ECO_BENCH_DIR ?= $(ECO_DIR)/bench

.PHONY: eco-rtl eco-tb eco-bench

# Target name, patch, log file in ECO_DIR. A hunk placed at an offset or with fuzz means that the
# patch no longer matches the frozen copy, so it fails too.
define ECO_APPLY
cd $(ECO_DIR) && patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $(abspath $(2)) > $(3) 2>&1; \
  status=$$?; cat $(3); \
  test $$status -eq 0 || { echo "$(1): $(2) does not apply"; exit 1; }; \
  ! grep -Eq '\(offset -?[0-9]+ lines?\)|with fuzz' $(3) || { echo "$(1): $(2) does not apply cleanly"; exit 1; }
endef

# RESPIN RTL AND TESTBENCH
# The base RTL and testbench stay as they are, and the respin's are copies with the patches
# applied. Each copy is made again when the content of its sources or of its patch changes.
$(eval $(call content_stamp,$(ECO_DIR)/rtl.inputs,$(sort $(shell find rtl -type f)) $(ECO_PATCH)))

eco-rtl: $(ECO_DIR)/rtl/.patched

$(ECO_DIR)/rtl/.patched: $(ECO_DIR)/rtl.inputs
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	$(call ECO_APPLY,eco-rtl,$(ECO_PATCH),patch.log)
	touch $@

$(eval $(call content_stamp,$(ECO_DIR)/tb.inputs,$(sort $(shell find tb -type f)) $(ECO_TB_PATCH)))

eco-tb: $(ECO_DIR)/tb/.patched

$(ECO_DIR)/tb/.patched: $(ECO_DIR)/tb.inputs
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	$(call ECO_APPLY,eco-tb,$(ECO_TB_PATCH),tb_patch.log)
	touch $@

# RESPIN BENCH
# Every bench run of the respin's design.json, on the patched RTL with the patched testbench, in
# Verilator as the sign-off command runs it and in the simulator. The macros take the models in
# the RTL copy. A run passes when it exits with 0 and prints BENCH PASS and no BENCH FAIL.
ECO_DESIGN_GET = $(shell python3 -c 'import json; print(json.load(open("$(ECO_DESIGN)"))$(1))')
ECO_BENCH_TOP = $(call ECO_DESIGN_GET,["bench"]["top"])
ECO_BENCH_PERIOD = $(call ECO_DESIGN_GET,["clocks"][0]["period_ns"])
# The design's paths name build/eco, which moves with ECO_DIR.
ECO_BENCH_LIST = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
  move = lambda path: path.replace("build/eco/", "$(ECO_DIR)/", 1); \
  print("\n".join(["+incdir+" + move(i) for i in b["inc"]] + [move(f) for f in d["files"]] + sys.argv[2:] + [move(f) for f in b["files"]]))'
ECO_BENCH_RUNS = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))'
ECO_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -j $(CHECK_THREADS) -MAKEFLAGS OPT_FAST=-O1

eco-bench: eco-rtl eco-tb
	rm -rf $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)/verilator $(ECO_BENCH_DIR)/sim
	$(ECO_BENCH_LIST) $(ECO_DESIGN) $(sort $(wildcard $(ECO_DIR)/rtl/macro_models/*.sv)) > $(ECO_BENCH_DIR)/files.f
	$(ECO_VERILATOR) --top-module $(ECO_BENCH_TOP) -Mdir $(ECO_BENCH_DIR)/verilator/obj -f $(ECO_BENCH_DIR)/files.f \
	  > $(ECO_BENCH_DIR)/verilator/build.log 2>&1 || { tail -20 $(ECO_BENCH_DIR)/verilator/build.log; exit 1; }
	failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	  $(ECO_BENCH_DIR)/verilator/obj/V$(ECO_BENCH_TOP) $$run +period_ns=$(ECO_BENCH_PERIOD) \
	    > "$(ECO_BENCH_DIR)/verilator/$$name.log" 2>&1; \
	  verilator_status=$$?; \
	  $(call BENCH_SIM_RUN,$(ECO_BENCH_DIR)/files.f,$(ECO_BENCH_TOP),$$run +period_ns=$(ECO_BENCH_PERIOD)) \
	    > "$(ECO_BENCH_DIR)/sim/$$name.log" 2>&1; \
	  sim_status=$$?; \
	  for tool in verilator sim; do \
	    log="$(ECO_BENCH_DIR)/$$tool/$$name.log"; \
	    status=$$verilator_status; \
	    test $$tool = sim && status=$$sim_status; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' "$$log" && ! grep -q 'BENCH FAIL' "$$log"; then \
	      echo "$$tool $$name: pass"; \
	    else \
	      echo "$$tool $$name: FAIL (exit $$status, $$log)"; \
	      failed=1; \
	    fi; \
	  done; \
	done < <($(ECO_BENCH_RUNS) $(ECO_DESIGN)); \
	test $$failed -eq 0 || { echo "eco-bench: a run failed"; exit 1; }

# RESPIN BENCH ON HAND-MADE MUTANTS
# The hand-made mutants of tb/bench.mk, on the patched RTL with the patched testbench, at the
# respin's own period.
ECO_BENCH_MUTANTS ?= regs_flag_no_ack:$(ECO_DIR)/rtl/regs.sv read_return_shared_tag:$(ECO_DIR)/rtl/read_return.sv \
  read_return_tag16_shared:$(ECO_DIR)/rtl/read_return.sv
ECO_BENCH_MUTANT_DIR ?= $(ECO_DIR)/bench_mutants

.PHONY: eco-bench-mutants

eco-bench-mutants: eco-rtl eco-tb
	rm -rf $(ECO_BENCH_MUTANT_DIR)
	mkdir -p $(ECO_BENCH_MUTANT_DIR)
	$(ECO_BENCH_LIST) $(ECO_DESIGN) $(sort $(wildcard $(ECO_DIR)/rtl/macro_models/*.sv)) > $(ECO_BENCH_MUTANT_DIR)/files.f
	$(ECO_BENCH_RUNS) $(ECO_DESIGN) > $(ECO_BENCH_MUTANT_DIR)/runs.txt
	status=0; \
	for mutant in $(ECO_BENCH_MUTANTS); do \
	  name=$${mutant%%:*}; \
	  scripts/bench_mutant.sh $(ECO_BENCH_MUTANT_DIR)/files.f $${mutant#*:} tests/cases/$$name.sed \
	    $(ECO_BENCH_MUTANT_DIR)/$$name $(ECO_BENCH_MUTANT_DIR)/runs.txt $(CHECK_THREADS) $(ECO_BENCH_PERIOD) || status=1; \
	done; \
	test $$status -eq 0 || { echo "eco-bench-mutants: a mutant survived or a run could not be judged"; exit 1; }

# RESPIN FORMAL
# STATUS bit 1 of the patched regs module alone, proved by k-induction (task prove), with a cover run
# from reset (task cover) that reaches a clearing write with and without meta_short. Each task must
# leave a status file that reads PASS. A failed, undecided or timed-out task fails the target.
.PHONY: eco-formal eco-formal-bad

ECO_FORMAL_DIR ?= $(ECO_DIR)/formal
ECO_FORMAL_RTL = pembroke_pkg.sv regs.sv lib/sync_2ff.sv lib/clock_gate.sv lib/tie_cell.sv macro_models/ICGx1_ASAP7_75t_L.sv \
  macro_models/TIEHIx1_ASAP7_75t_L.sv macro_models/TIELOx1_ASAP7_75t_L.sv
ECO_FORMAL_THREADS ?= 2

# Run folder with its own copies
define ECO_FORMAL_SETUP
rm -rf $(1)
mkdir -p $(1)/rtl/lib $(1)/rtl/macro_models
for file in $(ECO_FORMAL_RTL); do cp $(ECO_DIR)/rtl/$$file $(1)/rtl/$$file || exit 1; done
cp tests/formal/meta_short.sby tests/formal/meta_short_props.sv $(1)
endef

eco-formal: eco-rtl
	$(call ECO_FORMAL_SETUP,$(ECO_FORMAL_DIR))
	(cd $(ECO_FORMAL_DIR) && timeout 1500 sby -f -j $(ECO_FORMAL_THREADS) meta_short.sby) > $(ECO_FORMAL_DIR)/sby.log 2>&1; \
	  status=$$?; \
	  grep -E 'summary: +(failed|reached|successful)|DONE' $(ECO_FORMAL_DIR)/sby.log; \
	  for task in prove cover; do \
	    result=$$(cat $(ECO_FORMAL_DIR)/meta_short_$$task/status 2>/dev/null); \
	    echo "$$task: $${result:-no status}"; \
	    [[ "$$result" == PASS* ]] || status=1; \
	  done; \
	  test $$status -eq 0 || { echo "eco-formal: the META_SHORT proof did not pass ($(ECO_FORMAL_DIR)/sby.log)"; exit 1; }

# The bad copy must fail the prove task on the set-wins assertion, and on nothing else.
eco-formal-bad: eco-rtl
	$(call ECO_FORMAL_SETUP,$(ECO_FORMAL_DIR)/bad)
	sed -f tests/cases/meta_short_clear_wins.sed $(ECO_DIR)/rtl/regs.sv > $(ECO_FORMAL_DIR)/bad/rtl/regs.sv
	! cmp -s $(ECO_DIR)/rtl/regs.sv $(ECO_FORMAL_DIR)/bad/rtl/regs.sv || { echo "eco-formal-bad: the sed script changed nothing"; exit 1; }
	(cd $(ECO_FORMAL_DIR)/bad && timeout 1500 sby -f -j $(ECO_FORMAL_THREADS) meta_short.sby prove) > $(ECO_FORMAL_DIR)/bad/sby.log 2>&1; \
	  status=$$?; \
	  log=$(ECO_FORMAL_DIR)/bad/sby.log; \
	  grep -E 'summary: +(failed|reached|successful)|DONE' $$log; \
	  result=$$(cat $(ECO_FORMAL_DIR)/bad/meta_short_prove/status 2>/dev/null); \
	  echo "prove: $${result:-no status}"; \
	  if [ $$status -eq 2 ] && [[ "$$result" == FAIL* ]] && grep -q 'failed assertion .*\.set_wins ' $$log \
	    && ! grep 'failed assertion' $$log | grep -qv '\.set_wins '; then \
	    echo "eco-formal-bad: the proof fails on the clear-wins copy, as it must"; \
	  else \
	    echo "eco-formal-bad: the proof did not fail on set_wins for the clear-wins copy ($$log)"; \
	    exit 1; \
	  fi

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
