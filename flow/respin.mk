ifndef PNR_RUN
$(error include tools/tools.mk ahead of flow/respin.mk)
endif

# RESPIN
# The respin starts from its build's final database and changes metal alone. Its RTL is the
# build's with the patch applied in ECO_DIR (make eco-rtl), and its netlist is proved equal to
# that RTL's synthesis at the build's period. The grades' folders are set in flow/grades.mk.
RESPIN_DIR ?= build/respin
RESPIN_FINAL = $(RESPIN_DIR)/final
ECO_DIR ?= build/eco
RESPIN_SYNTH_DIR = $(ECO_DIR)/synth
RESPIN_CONFIG = signoff/$(RESPIN_NAME).toml
RESPIN_EXCEPT = signoff/$(RESPIN_NAME).except.toml
RESPIN_CHANGES = guard,status,revision
LAYERMAP = $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
RESPIN_ENV = $(LATE_ENV) FLOW_DIR=$(RESPIN_DIR) RESPIN_BASE=$(FINAL_DIR)/pembroke_sgl.odb

.PHONY: respin respin-synth respin-checks respin-gates respin-xor respin-equiv respin-scan respin-checks-bad
.PHONY: respin-except respin-except-update respin-clock-tree respin-paths respin-paths-bad respin-views

$(eval $(call content_stamp,$(RESPIN_DIR)/eco.inputs,$(FINAL_DIR)/pembroke_sgl.def flow/respin.tcl flow/pin_access.tcl $(LATE_COMMON)))
$(eval $(call content_stamp,$(RESPIN_FINAL)/final.inputs,$(RESPIN_DIR)/eco.def flow/finish.tcl $(LATE_COMMON)))

respin: $(RESPIN_FINAL)/pembroke_sgl.gds

$(RESPIN_DIR)/eco.def: $(RESPIN_DIR)/eco.inputs
	$(RESPIN_ENV) $(PNR_RUN) flow/respin.tcl > $(RESPIN_DIR)/respin.log 2>&1 || (tail -20 $(RESPIN_DIR)/respin.log; exit 1)

$(RESPIN_FINAL)/pembroke_sgl.def: $(RESPIN_FINAL)/final.inputs
	$(RESPIN_ENV) $(PNR_RUN) flow/finish.tcl > $(RESPIN_FINAL)/final.log 2>&1 || (tail -20 $(RESPIN_FINAL)/final.log; exit 1)

$(RESPIN_FINAL)/pembroke_sgl.gds: $(RESPIN_FINAL)/pembroke_sgl.def flow/gds.py
	klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd def_file=$< -rd cell_gds="$(GDS_CELLS)" -rd top=pembroke_sgl -rd allow_empty='fake.*' \
	  -rd out_file=$@ -r flow/gds.py > $(RESPIN_FINAL)/gds.log 2>&1 || (tail -20 $(RESPIN_FINAL)/gds.log; exit 1)

# FROZEN EXCEPTIONS
# The ECO writes the cells whose connections it changes, and the respin's sign-off configuration
# includes the committed copy, which must equal the last run's list.
respin-except: $(RESPIN_DIR)/eco.def
	@cmp -s $(RESPIN_DIR)/respin_except.toml $(RESPIN_EXCEPT) || \
	  { diff $(RESPIN_EXCEPT) $(RESPIN_DIR)/respin_except.toml; \
	    echo "respin-except: $(RESPIN_EXCEPT) differs from the ECO's list (make GRADE=$(GRADE) respin-except-update)"; exit 1; }
	@echo "respin-except: $(RESPIN_EXCEPT) lists the $$(grep -c '^  "' $(RESPIN_EXCEPT)) cells that the ECO changed"

respin-except-update: $(RESPIN_DIR)/eco.def
	cp $(RESPIN_DIR)/respin_except.toml $(RESPIN_EXCEPT)

# Synthesis of the patched RTL, for the equivalence proofs and the sign-off's netlist check.
RESPIN_FILES = $(addprefix $(ECO_DIR)/,$(DESIGN_FILES))
$(RESPIN_FILES): $(ECO_DIR)/rtl/.patched ;
$(eval $(call content_stamp,$(RESPIN_SYNTH_DIR)/synth.inputs,$(RESPIN_FILES) $(SYNTH_SCRIPT) tools/tools.mk flow/config.tcl $(SYNTH_SETTINGS) constraints/pembroke_sgl_func.sdc $(SYNTH_DIR)/grade.period))

respin-synth: $(RESPIN_SYNTH_DIR)/pembroke_sgl.v

$(RESPIN_SYNTH_DIR)/pembroke_sgl.v: $(RESPIN_SYNTH_DIR)/synth.inputs
	GRADE=$(SYNTH_GRADE) SYNTH_DIR=$(RESPIN_SYNTH_DIR) SYNTH_FILES="$(RESPIN_FILES)" THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) > $(RESPIN_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(RESPIN_SYNTH_DIR)/synth.log; exit 1)

# CHECKS
# Each change takes 30 spare gates or fewer, the front-end layers of both GDS files are equal,
# and the respin's netlist equals the patched RTL: the synthesized netlist is proved against the
# patched RTL, and the respin's netlist against that. The changed nets meet setup and hold, the
# frozen tree keeps the clock tree check's limits, and the frozen exceptions are the ECO's.
# respin-scan, the scan shift through the respin's chains, is in scripts/checks.mk.
respin-checks: respin-except respin-gates respin-xor respin-equiv respin-scan respin-paths respin-clock-tree
.NOTPARALLEL: respin-checks

respin-gates: $(RESPIN_FINAL)/pembroke_sgl.def
	python3 scripts/count_respin_gates.py --changes $(RESPIN_CHANGES) $(FINAL_DIR)/pembroke_sgl.def $<

respin-xor: $(RESPIN_FINAL)/pembroke_sgl.gds
	$(PYTHON_EXE) scripts/xor_front_end.py --layermap $(LAYERMAP) --top pembroke_sgl $(FINAL_DIR)/pembroke_sgl.gds $<

# The respin reuses the check stop flop for the patched RTL's poisoned flag, and the proof pairs
# registers by name, so a copy of its netlist gives that flop the name that the patched RTL's
# synthesis gives the flag.
RESPIN_NAMED = $(RESPIN_DIR)/pembroke_sgl_named.v

respin-equiv: $(RESPIN_FINAL)/pembroke_sgl.def $(RESPIN_SYNTH_DIR)/pembroke_sgl.v
	$(call EQUIV_SYNTH,$(EQUIV_DIR)/respin_synth,$(RESPIN_SYNTH_DIR))
	stop=$$(grep -o 'u_pi_engine\.check_stop\$$[A-Za-z0-9_]* ' $(RESPIN_FINAL)/pembroke_sgl.v | sort -u); \
	  flag=$$(grep -o 'u_pi_engine\.poisoned\$$[A-Za-z0-9_]* ' $(RESPIN_SYNTH_DIR)/pembroke_sgl.v | sort -u); \
	  test $$(echo "$$stop" | grep -c .) -eq 1 && test $$(echo "$$flag" | grep -c .) -eq 1 || \
	    { echo "respin-equiv: no single check stop flop ($$stop) or poisoned flop ($$flag)"; exit 1; }; \
	  echo "respin-equiv: $$stop becomes $$flag"; \
	  sed "s/$$(echo "$$stop" | sed 's/[.$$]/\\&/g')/$$flag/" $(RESPIN_FINAL)/pembroke_sgl.v > $(RESPIN_NAMED); \
	  test $$(grep -c "$$(echo "$$flag" | sed 's/[.$$]/\\&/g')" $(RESPIN_NAMED)) -eq 1
	$(call EQUIV_LAYOUT,$(EQUIV_DIR)/respin,$(RESPIN_SYNTH_DIR)/pembroke_sgl.v,$(RESPIN_NAMED))

# Worst setup and hold through each changed net on the finished respin. PATHS_SDC adds
# constraints, for the bad input.
PATHS_SDC ?=

define respin_paths
@mkdir -p $(2)
@rm -f $(2)/paths.rpt
FLOW_DIR=$(RESPIN_DIR) THREADS=$(CHECK_THREADS) PNR_HOOKS=$(PNR_HOOKS) PATHS_DB=$(RESPIN_FINAL)/pembroke_sgl.odb \
  PATHS_SPEF=$(RESPIN_FINAL)/pembroke_sgl.spef PATHS_EXTRA_SDC=$(1) PATHS_REPORT=$(2)/paths.rpt \
  $(CHECK_PNR_RUN) scripts/respin_paths.tcl > $(2)/paths.log 2>&1; \
  status=$$?; cat $(2)/paths.rpt 2>/dev/null; grep -E '^(Error|paths:)' $(2)/paths.log; \
  test $$status -eq 0 && grep -q '^paths: every changed net' $(2)/paths.log
endef

PATHS_OUT ?= $(CHECKS_DIR)/respin_paths

respin-paths: $(RESPIN_FINAL)/pembroke_sgl.def
	$(call respin_paths,$(PATHS_SDC),$(PATHS_OUT))

respin-paths-bad: $(RESPIN_FINAL)/pembroke_sgl.def
	! $(MAKE) --no-print-directory respin-paths PATHS_SDC=tests/cases/respin_margin_bad.sdc PATHS_OUT=$(CHECKS_DIR)/respin_paths_bad

# The finishing stage of the respin writes its own clock arrival table.
respin-clock-tree: $(RESPIN_FINAL)/pembroke_sgl.def
	python3 scripts/check_clock_tree.py --config flow/config.tcl --table $(RESPIN_DIR)/final.clock --layout $<

# The respin's views must keep its build's size and every pin.
respin-views:
	@test -s $(VIEWS_DIR)/pembroke_sgl.lef || { echo "respin-views: no LEF of the build in $(VIEWS_DIR)"; exit 1; }
	$(MAKE) views VIEWS_FROM=$(RESPIN_FINAL) VIEWS_DIR=$(RESPIN_VIEWS_DIR) VIEWS_PINS_LIKE=$(VIEWS_DIR)/pembroke_sgl.lef

# The own checks must fail on a bad input: a change that takes more than 30 gates, a GDS with
# one cell moved by a site, an exception list with one cell left out, and changed paths under
# 200 ps more setup uncertainty.
RESPIN_BAD_DIR = $(RESPIN_DIR)/bad

respin-checks-bad: $(RESPIN_FINAL)/pembroke_sgl.gds
	@mkdir -p $(RESPIN_BAD_DIR)
	python3 tests/cases/respin_extra_gates.py $(RESPIN_FINAL)/pembroke_sgl.def $(RESPIN_BAD_DIR)/extra_gates.def guard 31
	! python3 scripts/count_respin_gates.py --changes $(RESPIN_CHANGES) $(FINAL_DIR)/pembroke_sgl.def $(RESPIN_BAD_DIR)/extra_gates.def
	$(PYTHON_EXE) tests/cases/xor_moved_cell.py $(RESPIN_FINAL)/pembroke_sgl.gds $(RESPIN_BAD_DIR)/moved_cell.gds pembroke_sgl
	! $(PYTHON_EXE) scripts/xor_front_end.py --layermap $(LAYERMAP) --top pembroke_sgl $(FINAL_DIR)/pembroke_sgl.gds $(RESPIN_BAD_DIR)/moved_cell.gds
	sed '0,/^  "/{/^  "/d}' $(RESPIN_EXCEPT) > $(RESPIN_BAD_DIR)/except.toml
	! $(MAKE) --no-print-directory respin-except RESPIN_EXCEPT=$(RESPIN_BAD_DIR)/except.toml
	$(MAKE) --no-print-directory respin-paths-bad
