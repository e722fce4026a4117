ifndef PNR_RUN
$(error include tools/tools.mk ahead of flow/respin.mk)
endif

# RESPIN
# The respin starts from the base's final database and changes metal alone. Its RTL is the
# base's with the patch applied in build/eco/rtl (make eco-rtl), and its netlist is proved equal
# to that RTL's synthesis.
RESPIN_DIR ?= build/respin
RESPIN_FINAL = $(RESPIN_DIR)/final
RESPIN_RTL_DIR ?= build/eco
RESPIN_SYNTH_DIR ?= build/eco/synth
RESPIN_CHANGES = guard,status,revision
LAYERMAP = $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
RESPIN_ENV = $(LATE_ENV) FLOW_DIR=$(RESPIN_DIR) RESPIN_BASE=$(FINAL_DIR)/pembroke_sgl.odb

.PHONY: respin respin-synth respin-checks respin-gates respin-xor respin-equiv respin-scan respin-checks-bad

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

# Synthesis of the patched RTL, for the equivalence proofs and the sign-off's netlist check.
RESPIN_FILES = $(addprefix $(RESPIN_RTL_DIR)/,$(DESIGN_FILES))

respin-synth: eco-rtl
	@mkdir -p $(RESPIN_SYNTH_DIR)
	SYNTH_DIR=$(RESPIN_SYNTH_DIR) SYNTH_FILES="$(RESPIN_FILES)" THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) > $(RESPIN_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(RESPIN_SYNTH_DIR)/synth.log; exit 1)

# CHECKS
# Each change takes 30 spare gates or fewer, the front-end layers of both GDS files are equal,
# and the respin's netlist equals the patched RTL: the synthesized netlist is proved against the
# patched RTL, and the respin's netlist against that.
# respin-scan, the scan shift through the respin's chains, is in scripts/checks.mk.
respin-checks: respin-gates respin-xor respin-equiv respin-scan

respin-gates: $(RESPIN_FINAL)/pembroke_sgl.def
	python3 scripts/count_respin_gates.py --changes $(RESPIN_CHANGES) $(FINAL_DIR)/pembroke_sgl.def $<

respin-xor: $(RESPIN_FINAL)/pembroke_sgl.gds
	$(PYTHON_EXE) scripts/xor_front_end.py --layermap $(LAYERMAP) --top pembroke_sgl $(FINAL_DIR)/pembroke_sgl.gds $<

# The respin reuses the check stop flop for the patched RTL's poisoned flag, and the proof pairs
# registers by name, so a copy of its netlist gives that flop the patched RTL's name.
RESPIN_NAMED = $(RESPIN_DIR)/pembroke_sgl_named.v

respin-equiv: $(RESPIN_FINAL)/pembroke_sgl.def respin-synth
	$(call EQUIV_SYNTH,$(EQUIV_DIR)/respin_synth,$(RESPIN_SYNTH_DIR))
	sed 's/u_pi_engine\.check_stop\$$_SDFF_PP0_ /u_pi_engine.poisoned$$_SDFF_PP0_ /' $(RESPIN_FINAL)/pembroke_sgl.v > $(RESPIN_NAMED)
	test $$(grep -c 'u_pi_engine.poisoned\$$_SDFF_PP0_ ' $(RESPIN_NAMED)) -eq 1
	$(call EQUIV_LAYOUT,$(EQUIV_DIR)/respin,$(RESPIN_SYNTH_DIR)/pembroke_sgl.v,$(RESPIN_NAMED))

# Both own checks must fail on a bad input: a change that takes more than 30 gates, and a GDS
# with one cell moved by a site.
RESPIN_BAD_DIR = $(RESPIN_DIR)/bad

respin-checks-bad: $(RESPIN_FINAL)/pembroke_sgl.gds
	@mkdir -p $(RESPIN_BAD_DIR)
	python3 tests/cases/respin_extra_gates.py $(RESPIN_FINAL)/pembroke_sgl.def $(RESPIN_BAD_DIR)/extra_gates.def guard 31
	! python3 scripts/count_respin_gates.py --changes $(RESPIN_CHANGES) $(FINAL_DIR)/pembroke_sgl.def $(RESPIN_BAD_DIR)/extra_gates.def
	$(PYTHON_EXE) tests/cases/xor_moved_cell.py $(RESPIN_FINAL)/pembroke_sgl.gds $(RESPIN_BAD_DIR)/moved_cell.gds pembroke_sgl
	! $(PYTHON_EXE) scripts/xor_front_end.py --layermap $(LAYERMAP) --top pembroke_sgl $(FINAL_DIR)/pembroke_sgl.gds $(RESPIN_BAD_DIR)/moved_cell.gds
