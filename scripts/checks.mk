ifndef FLOW_DIR
$(error include flow/flow.mk ahead of scripts/checks.mk)
endif
FINAL_DIR ?= $(FLOW_DIR)/final
ifndef CHECK_SIM_RUN
$(error include tools/tools.mk ahead of scripts/checks.mk)
endif
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)
CHECKS_DIR ?= build/checks

.PHONY: signoff-scripts scripts-ci scan-shift scan-shift-routed reset-x-rtl reset-x-placed
.PHONY: clock-tree check-layout-end respin-margin respin-margin-routed respin-scan

# Both lists run in order and stop at the first failure. The second needs only the placed design.
signoff-scripts: scan-shift scan-shift-routed reset-x-rtl reset-x-placed clock-tree check-floorplan \
  check-layout-end respin-margin respin-margin-routed
scripts-ci: reset-x-rtl reset-x-placed scan-shift check-floorplan respin-margin
.NOTPARALLEL: signoff-scripts scripts-ci

# CELL MODELS
# The kit's models are those of its RVT cells, so each is copied under the LVT and SLVT names
# that the netlists use. Flops get a 10 ps clock-to-output delay. Every other cell runs without
# delay, so a flop behind a clock gate or a clock buffer sees its edge later than the flops
# before it, and could otherwise take the data that they launch on the same edge.
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS = rtl/macro_models/fakeregfile_128x64.sv rtl/macro_models/fakeregfile_64x64.sv \
  rtl/macro_models/fakeram7_64x256.sv

$(CELL_MODELS): $(KIT_CELL_MODELS) scripts/checks.mk
	@mkdir -p $(@D)
	@test -n "$(KIT_CELL_MODELS)" || { echo "checks: no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	for flavour in L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	    -e '/^module \(DFF\|SDF\)/,/^endmodule/s/^\(\s*\)buf (/\1buf #0.01 (/' $(KIT_CELL_MODELS); \
	done > $@

# SCAN SHIFT
# Every chain shifts a random pattern in the netlist, with the lengths of the flow's chain list.
SCAN_CHAINS ?= $(FLOW_DIR)/placed.log
SCAN_NETLIST ?= $(FLOW_DIR)/placed.v
SCAN_ROUTED_NETLIST ?= $(FINAL_DIR)/pembroke_sgl.v

# Netlist, run folder.
define scan_shift
@mkdir -p $(2)
@lengths=$$(awk '$$1 == "chains:" && $$2 == "lengths" { line = "" ; for (i = 3; i <= NF; i++) line = line sprintf("+length_%d=%s ", i - 3, $$i) } END { print line }' $(SCAN_CHAINS)); \
  test -n "$$lengths" || { echo "scan: no chain lengths in $(SCAN_CHAINS)"; exit 1; }; \
  printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(1) tests/scan_shift_tb.sv > $(2)/files.f; \
  echo "scan: $(1), chains from $(SCAN_CHAINS)"; \
  $(call CHECK_SIM_RUN,$(2)/files.f,scan_shift_tb,$(CHECK_SIM_GATES) $$lengths) > $(2)/sim.log 2>&1; \
  status=$$?; \
  grep -E '^scan: |^SCAN SHIFT' $(2)/sim.log; \
  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS$$' $(2)/sim.log || { tail -5 $(2)/sim.log; exit 1; }
endef

scan-shift: $(FLOW_DIR)/placed.def $(CELL_MODELS)
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_DIR)/scan/placed)

scan-shift-routed: $(FINAL_DIR)/pembroke_sgl.def $(CELL_MODELS)
	$(call scan_shift,$(SCAN_ROUTED_NETLIST),$(CHECKS_DIR)/scan/routed)

# The respin moves trees of buffers that can also feed the scan chain, so its chains shift again.
respin-scan: $(RESPIN_FINAL)/pembroke_sgl.def $(CELL_MODELS)
	$(call scan_shift,$(RESPIN_FINAL)/pembroke_sgl.v,$(CHECKS_DIR)/scan/respin)

# RESET
# No control output may be unknown from the synchronizers' assertion on.
RESET_RTL ?= $(DESIGN_FILES) rtl/macro_models/ICGx1_ASAP7_75t_L.sv rtl/macro_models/TIEHIx1_ASAP7_75t_L.sv \
  rtl/macro_models/TIELOx1_ASAP7_75t_L.sv $(MACRO_MODELS)
RESET_NETLIST ?= $(FLOW_DIR)/placed.v

# Design files, simulation options, run folder.
define reset_x
@mkdir -p $(3)
@printf '%s\n' $(1) tests/reset_x_tb.sv > $(3)/files.f; \
  $(call CHECK_SIM_RUN,$(3)/files.f,reset_x_tb,$(2)) > $(3)/sim.log 2>&1; \
  status=$$?; \
  grep -E '^reset: |^RESET X' $(3)/sim.log; \
  test $$status -eq 0 && grep -q '^RESET X PASS$$' $(3)/sim.log || { tail -5 $(3)/sim.log; exit 1; }
endef

reset-x-rtl:
	$(call reset_x,$(RESET_RTL),,$(CHECKS_DIR)/reset/rtl)

reset-x-placed: $(FLOW_DIR)/placed.def $(CELL_MODELS)
	$(call reset_x,$(CELL_MODELS) $(MACRO_MODELS) $(RESET_NETLIST),$(CHECK_SIM_GATES),$(CHECKS_DIR)/reset/placed)

# CLOCK TREE
# The finishing stage writes the clock arrival table.
CLOCK_TABLE ?= $(FLOW_DIR)/final.clock
CLOCK_LAYOUT ?= $(FINAL_DIR)/pembroke_sgl.def

clock-tree: $(FINAL_DIR)/pembroke_sgl.def
	python3 scripts/check_clock_tree.py --config flow/config.tcl --table $(CLOCK_TABLE) --layout $(CLOCK_LAYOUT)

# FINISHED LAYOUT
# Cells, spares and pins of the finished layout, against the floorplan. The placed design has
# the same rules in check-floorplan.
LAYOUT_END ?= $(FINAL_DIR)/pembroke_sgl.def

check-layout-end: $(FINAL_DIR)/pembroke_sgl.def
	python3 scripts/check_floorplan.py $(FLOORPLAN_CONFIG) --floorplan $(FLOW_DIR)/floorplan.def \
	  --final $(LAYOUT_END)

# RESPIN MARGIN
MARGIN_SDC ?=

# A miss whose key stands in tb/pending, the one list of open items, is printed as open and lets
# the list go on; any other miss stops it.
define listed_or_fail
grep -q '^$(1)[[:space:]]' tb/pending 2>/dev/null && echo "$(1): open, listed in tb/pending" || exit 1
endef

# Database, parasitics or nothing, run folder.
define respin_margin
@mkdir -p $(3)
@rm -f $(3)/margin.rpt
FLOW_DIR=$(FLOW_DIR) THREADS=$(CHECK_THREADS) PNR_HOOKS=$(PNR_HOOKS) MARGIN_DB=$(1) MARGIN_SPEF=$(2) \
  MARGIN_EXTRA_SDC=$(MARGIN_SDC) MARGIN_REPORT=$(3)/margin.rpt \
  $(CHECK_PNR_RUN) scripts/respin_margin.tcl > $(3)/margin.log 2>&1 || { cat $(3)/margin.rpt 2>/dev/null; grep -E '^Error' $(3)/margin.log || tail -3 $(3)/margin.log; test -s $(3)/margin.rpt || exit 1; $(call listed_or_fail,$(4)); }
@cat $(3)/margin.rpt
endef

respin-margin: $(FLOW_DIR)/placed.def
	$(call respin_margin,$(FLOW_DIR)/placed.odb,,$(CHECKS_DIR)/margin/placed,respin_margin)

respin-margin-routed: $(FINAL_DIR)/pembroke_sgl.def
	$(call respin_margin,$(FINAL_DIR)/pembroke_sgl.odb,$(FINAL_DIR)/pembroke_sgl.spef,$(CHECKS_DIR)/margin/routed,respin_margin_routed)

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
