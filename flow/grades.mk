# GRADES AND DERIVATIVES
# GRADE=base builds the 1.1 GHz grade (core_clk at 909 ps) in build/, and GRADE=fast the 1.2 GHz
# grade (833 ps) from the same RTL in build/fast/, with the layout settings of flow/grade_fast.tcl.
# GRADE=compact lays the base's netlist out again in the compact derivative's smaller outline, in
# build/compact/, with the settings of flow/grade_compact.tcl. GRADE=lp builds the low-power
# derivative from its own file list (design_lp.json, which gates the macro clocks) in build/lp/,
# with the base's layout and the settings of flow/grade_lp.tcl. The constraints take the period
# from CORE_CLK_PERIOD.
GRADE ?= base

ifeq ($(GRADE),base)
CORE_CLK_PERIOD = 909
GRADE_SETTINGS =
else ifeq ($(GRADE),fast)
CORE_CLK_PERIOD = 833
GRADE_SETTINGS = flow/grade_fast.tcl
SYNTH_DIR = build/fast/synth
FLOW_DIR = build/fast/flow
EQUIV_DIR = build/fast/equiv
CHECKS_DIR = build/fast/checks
SIGNOFF_DIR = build/fast/signoff
SIGNOFF_CONFIG = signoff/pembroke_sgl_fast.toml
VIEWS_DIR = build/views/fast
else ifeq ($(GRADE),compact)
CORE_CLK_PERIOD = 909
GRADE_SETTINGS = flow/grade_compact.tcl
SYNTH_GRADE = base
SYNTH_SETTINGS =
FLOW_DIR = build/compact/flow
CHECKS_DIR = build/compact/checks
SIGNOFF_DIR = build/compact/signoff
SIGNOFF_CONFIG = signoff/pembroke_sgl_compact.toml
VIEWS_DIR = build/views/compact
else ifeq ($(GRADE),lp)
CORE_CLK_PERIOD = 909
GRADE_SETTINGS = flow/grade_lp.tcl
DESIGN_JSON = design_lp.json
SYNTH_DIR = build/lp/synth
FLOW_DIR = build/lp/flow
EQUIV_DIR = build/lp/equiv
CHECKS_DIR = build/lp/checks
SIGNOFF_DIR = build/lp/signoff
SIGNOFF_CONFIG = signoff/pembroke_sgl_lp.toml
VIEWS_DIR = build/views/lp
else
$(error GRADE must be base, fast, compact or lp)
endif
DESIGN_JSON ?= design.json
export GRADE CORE_CLK_PERIOD

# RESPINS
# Each build has its own metal-only respin in build/GRADE/respin, from its own final database.
# The grade and the low-power derivative patch their own copy of the RTL, and the compact
# derivative takes the base's patched RTL and its synthesis, as it takes the base's netlist.
ifeq ($(GRADE),base)
RESPIN_NAME = pembroke_sgl_respin
RESPIN_DIR = build/respin
RESPIN_VIEWS_DIR = build/views/respin
else
RESPIN_NAME = pembroke_sgl_$(GRADE)_respin
RESPIN_DIR = build/$(GRADE)/respin
RESPIN_VIEWS_DIR = build/views/$(GRADE)_respin
endif
ifneq ($(filter fast lp,$(GRADE)),)
ECO_DIR = build/$(GRADE)/eco
ECO_DESIGN = eco/design_$(GRADE).json
endif
ifeq ($(GRADE),compact)
EQUIV_DIR = build/compact/equiv
endif

# make fast-TARGET makes TARGET for the 1.2 GHz grade, compact-TARGET for the compact derivative
# and lp-TARGET for the low-power derivative.
fast-%:
	$(MAKE) GRADE=fast $*

compact-%:
	$(MAKE) GRADE=compact $*

lp-%:
	$(MAKE) GRADE=lp $*
