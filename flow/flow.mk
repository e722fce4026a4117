ifndef PNR_RUN
$(error include tools/tools.mk ahead of flow/flow.mk)
endif
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 8
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
EQUIV_DIR ?= build/equiv
TAGS_DIR ?= build/synth_tags

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
NETLIST = $(SYNTH_DIR)/pembroke_sgl.v
FLOW_COMMON = flow/config.tcl $(GRADE_SETTINGS) flow/setup.tcl flow/reserve.tcl flow/checks.tcl constraints/pembroke_sgl_func.sdc $(PNR_HOOKS) tools/tools.mk
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) NETLIST=$(NETLIST)

.PHONY: synth floorplan grid scan place flow picture check-floorplan equiv-synth equiv-placed synth-tags synth-units FORCE
.PHONY: cts groute route eco final gds layout-pictures floorplan-picture trunk-layers ir-estimate
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, whatever their dates: its stamp
# is rewritten only when the hashes of the inputs differ from the last run's. The new hashes go
# to a file of the shell's own, since builds that run side by side share the synthesis stamp.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# The grade's period is not in any file that synthesis reads, so it has a stamp of its own.
$(SYNTH_DIR)/grade.period: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; echo "core_clk $(CORE_CLK_PERIOD) ps" > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# A build that takes another's netlist names that build's settings for synthesis.
SYNTH_GRADE ?= $(GRADE)
SYNTH_SETTINGS ?= $(GRADE_SETTINGS)
$(eval $(call content_stamp,$(SYNTH_DIR)/synth.inputs,$(DESIGN_FILES) $(SYNTH_SCRIPT) tools/tools.mk flow/config.tcl $(SYNTH_SETTINGS) constraints/pembroke_sgl_func.sdc $(SYNTH_DIR)/grade.period))
$(eval $(call content_stamp,$(FLOW_DIR)/floorplan.inputs,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,$(FLOW_DIR)/grid.inputs,$(FLOW_DIR)/floorplan.def flow/grid.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,$(FLOW_DIR)/scan.inputs,$(FLOW_DIR)/grid.def flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,$(FLOW_DIR)/placed.inputs,$(FLOW_DIR)/scan.def flow/place.tcl flow/spares.tcl flow/chains.tcl flow/report.tcl $(FLOW_COMMON)))

# The stages after placement serve sign-off alone, and the continuous integration flow ends at
# placement.
LAYOUT_HOOKS = tools/layout_hooks.tcl
LATE_ENV = $(FLOW_ENV) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
LATE_COMMON = $(FLOW_COMMON) flow/metrics.tcl flow/late_checks.tcl $(LAYOUT_HOOKS)
FINAL_DIR = $(FLOW_DIR)/final

$(eval $(call content_stamp,$(FLOW_DIR)/cts.inputs,$(FLOW_DIR)/placed.def flow/cts.tcl $(LATE_COMMON)))
$(eval $(call content_stamp,$(FLOW_DIR)/groute.inputs,$(FLOW_DIR)/cts.def flow/groute.tcl $(LATE_COMMON)))
$(eval $(call content_stamp,$(FLOW_DIR)/routed.inputs,$(FLOW_DIR)/groute.def flow/route.tcl flow/pin_access.tcl $(LATE_COMMON)))
$(eval $(call content_stamp,$(FLOW_DIR)/eco.inputs,$(FLOW_DIR)/routed.def flow/eco.tcl flow/pin_access.tcl $(LATE_COMMON)))
$(eval $(call content_stamp,$(FINAL_DIR)/final.inputs,$(FLOW_DIR)/eco.def flow/finish.tcl $(LATE_COMMON)))

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(SYNTH_DIR)/synth.inputs
	GRADE=$(SYNTH_GRADE) SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES="$(DESIGN_FILES)" THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# Cell counts for the number of read tags, each from a copy of the sources with the package changed.
synth-tags:
	@for tags in 28 29 30; do \
	  dir=$(TAGS_DIR)/$$tags; rm -rf $$dir; mkdir -p $$dir/src; \
	  for file in $(DESIGN_FILES); do mkdir -p $$dir/src/$$(dirname $$file); cp $$file $$dir/src/$$file; done; \
	  sed -i -E "s/(localparam int NUM_TAGS = )[0-9]+;/\1$$tags;/" $$dir/src/rtl/pembroke_pkg.sv; \
	  grep -q "NUM_TAGS = $$tags;" $$dir/src/rtl/pembroke_pkg.sv || exit 1; \
	  SYNTH_DIR=$$dir SYNTH_FILES="$(addprefix $$dir/src/,$(DESIGN_FILES))" THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_RUN) > $$dir/synth.log 2>&1 || (tail -20 $$dir/synth.log; exit 1); \
	  echo "NUM_TAGS $$tags: $$($(SYNTH_FIGURES) $$dir/results.rpt)"; \
	done

# Cells under each unit, from a build that keeps the units as modules.
UNITS_DIR ?= build/synth_units

synth-units:
	@mkdir -p $(UNITS_DIR)
	SYNTH_UNITS=1 SYNTH_DIR=$(UNITS_DIR) SYNTH_FILES="$(DESIGN_FILES)" THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) > $(UNITS_DIR)/synth.log 2>&1 || (tail -20 $(UNITS_DIR)/synth.log; exit 1)
	python3 scripts/unit_cells.py $(UNITS_DIR)/pembroke_sgl.v

# EQUIVALENCE
equiv-synth: $(NETLIST)
	$(call EQUIV_SYNTH,$(EQUIV_DIR)/synth,$(SYNTH_DIR))

equiv-placed: $(FLOW_DIR)/placed.def
	$(call EQUIV_LAYOUT,$(EQUIV_DIR)/placed,$(NETLIST),$(FLOW_DIR)/placed.v)

# LAYOUT
floorplan: $(FLOW_DIR)/floorplan.def
grid: $(FLOW_DIR)/grid.def
scan: $(FLOW_DIR)/scan.def
place: $(FLOW_DIR)/placed.def

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.inputs
	$(FLOW_ENV) $(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)

$(FLOW_DIR)/grid.def: $(FLOW_DIR)/grid.inputs
	$(FLOW_ENV) $(PNR_RUN) flow/grid.tcl > $(FLOW_DIR)/grid.log 2>&1 || (tail -20 $(FLOW_DIR)/grid.log; exit 1)

$(FLOW_DIR)/scan.def: $(FLOW_DIR)/scan.inputs
	$(FLOW_ENV) $(PNR_RUN) flow/scan.tcl > $(FLOW_DIR)/scan.log 2>&1 || (tail -20 $(FLOW_DIR)/scan.log; exit 1)

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/placed.inputs
	$(FLOW_ENV) $(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/placed.log 2>&1 || (tail -20 $(FLOW_DIR)/placed.log; exit 1)
	$(PNR_OVERFLOW) $(FLOW_DIR)/placed.log >> $(FLOW_DIR)/placed.metrics

# CLOCK TREE AND ROUTING
cts: $(FLOW_DIR)/cts.def

$(FLOW_DIR)/cts.def: $(FLOW_DIR)/cts.inputs
	$(LATE_ENV) $(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; exit 1)

groute: $(FLOW_DIR)/groute.def

$(FLOW_DIR)/groute.def: $(FLOW_DIR)/groute.inputs
	$(LATE_ENV) $(PNR_RUN) flow/groute.tcl > $(FLOW_DIR)/groute.log 2>&1 || (tail -20 $(FLOW_DIR)/groute.log; exit 1)

route: $(FLOW_DIR)/routed.def

$(FLOW_DIR)/routed.def: $(FLOW_DIR)/routed.inputs
	$(LATE_ENV) $(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/routed.log 2>&1 || (tail -20 $(FLOW_DIR)/routed.log; exit 1)

eco: $(FLOW_DIR)/eco.def

$(FLOW_DIR)/eco.def: $(FLOW_DIR)/eco.inputs
	$(LATE_ENV) $(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || (tail -20 $(FLOW_DIR)/eco.log; exit 1)

final: $(FINAL_DIR)/pembroke_sgl.def

$(FINAL_DIR)/pembroke_sgl.def: $(FINAL_DIR)/final.inputs
	$(LATE_ENV) $(PNR_RUN) flow/finish.tcl > $(FINAL_DIR)/final.log 2>&1 || (tail -20 $(FINAL_DIR)/final.log; exit 1)

# GDS
# The cells' layouts are merged into the routed DEF. The fake macros ship no layout and stay
# empty boxes.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(shell echo 'source flow/config.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(FINAL_DIR)/pembroke_sgl.gds

$(FINAL_DIR)/pembroke_sgl.gds: $(FINAL_DIR)/pembroke_sgl.def flow/gds.py
	klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd def_file=$< -rd cell_gds="$(GDS_CELLS)" -rd top=pembroke_sgl -rd allow_empty='fake.*' \
	  -rd out_file=$@ -r flow/gds.py > $(FINAL_DIR)/gds.log 2>&1 || (tail -20 $(FINAL_DIR)/gds.log; exit 1)

# The whole sign-off run starts from a GDS built from this checkout.
signoff: $(FINAL_DIR)/pembroke_sgl.gds

# The trunk's layers, which the sign-off command does not judge.
trunk-layers: $(FINAL_DIR)/pembroke_sgl.def
	python3 flow/trunk_layers.py $<

# STATIC IR DROP ESTIMATE
# For judging the power grid at placement, with the macros' load as the sign-off counts it.
IR_STAGE ?= placed

ir-estimate: $(FLOW_DIR)/$(IR_STAGE).def
	$(FLOW_ENV) IR_STAGE=$(IR_STAGE) $(PNR_RUN) flow/ir_estimate.tcl > $(FLOW_DIR)/ir_estimate.log 2>&1 || (tail -20 $(FLOW_DIR)/ir_estimate.log; exit 1)
	@grep -E "^(Net|Percentage drop)" $(FLOW_DIR)/ir_estimate.log

# CHECKS AND PICTURES
# The starting utilization of a build whose miss stands in tb/pending (floorplan_utilization_GRADE)
# is printed as open; every other miss fails.
FLOORPLAN_OPEN = $(if $(shell grep '^floorplan_utilization_$(GRADE)[[:space:]]' tb/pending),--open utilization)
FLOORPLAN_CONFIG = --config flow/config.tcl $(if $(GRADE_SETTINGS),--config $(GRADE_SETTINGS)) $(FLOORPLAN_OPEN)

check-floorplan: $(FLOW_DIR)/placed.def
	python3 scripts/check_floorplan.py $(FLOORPLAN_CONFIG) --floorplan $(FLOW_DIR)/floorplan.def \
	  --placed $(FLOW_DIR)/placed.def

picture: $(FLOW_DIR)/placed.png

layout-pictures: $(FINAL_DIR)/pembroke_sgl.png

$(FINAL_DIR)/pembroke_sgl.png: $(FINAL_DIR)/pembroke_sgl.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ openroad -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

floorplan-picture: $(FINAL_DIR)/pembroke_sgl_floorplan.png

$(FINAL_DIR)/pembroke_sgl_floorplan.png: $(FINAL_DIR)/pembroke_sgl.def flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py $< $@ --lef $(GDS_LEFS)

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

flow: $(FLOW_DIR)/placed.def check-floorplan

include flow/views.mk
include flow/respin.mk

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
