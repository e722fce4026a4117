# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)
SYNTH_EFFORT ?= medium

# Cells and area from a synthesis report, on one line.
SYNTH_FIGURES = awk '$$1 == "cells" || $$1 == "area" { printf "%s %s ", $$1, $$2 }'

# LAYOUT
PNR_RUN = laypnr -threads $(THREADS) -exit
PNR_HOOKS = tools/laypnr_hooks.tcl

# The total overflow from the last congestion table of a layout log.
PNR_OVERFLOW = awk '/Final congestion report/ { table = 1 } table && $$1 == "Total" { overflow = $$NF; table = 0 } END { print "overflow", overflow }'

# EQUIVALENCE
# The synthesized netlist is proved against the RTL's reference, and the placed netlist
# against the synthesized one: a direct proof of the placed netlist against the RTL ran out of
# budget after 26 minutes, while the two steps take under a minute each. The scan outputs are
# taken off every design, since only the layout's chains drive them, and the jobs hold scan_en
# at 0. eqcheck refuses a path through a symbolic link and inputs in its working folder, so
# each job runs in the real folder with copies of its inputs in in/. Only exit code 0 passes.
EQUIV_DROP_SCAN = perl -0pe 's/,\s*scan_out\s*\)/)/; s/output \[16:0\] scan_out;/wire [16:0] scan_out;/'
EQUIV_DROP_SCAN_REFERENCE = perl -0pe 's/,\s*scan_out\s*\)/)/; s/\n\s*output \[16:0\] scan_out;//'

# Job folder, job template.
define EQUIV_JOB_RUN
libraries=$$(echo 'source flow/config.tcl; puts [join $$slow_libs ", "]' | tclsh); \
  sed "s|@LIBERTY@|[$$libraries]|" $(2) > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml
endef

# Job folder, synthesis folder.
define EQUIV_SYNTH
rm -rf $(1)
mkdir -p $(1)/in
cp $(2)/reference.v.boxes $(1)/in/
cp -r $(2)/stages $(1)/in/stages
$(EQUIV_DROP_SCAN_REFERENCE) $(2)/reference.v > $(1)/in/reference.v
$(EQUIV_DROP_SCAN) $(2)/pembroke_sgl.v > $(1)/in/pembroke_sgl.v
$(call EQUIV_JOB_RUN,$(1),tools/eqcheck_synth.yaml)
endef

# Job folder, synthesized netlist, placed netlist.
define EQUIV_LAYOUT
rm -rf $(1)
mkdir -p $(1)/in
$(EQUIV_DROP_SCAN) $(2) > $(1)/in/synthesized.v
$(EQUIV_DROP_SCAN) $(3) > $(1)/in/placed.v
$(call EQUIV_JOB_RUN,$(1),tools/eqcheck_layout.yaml)
endef

# SIMULATION
SIM_RUN = poppy sim

# A bench run from a file list and a top, followed by its plusargs. Each run compiles the bench
# again, which takes a few seconds, and simulates on one thread.
BENCH_SIM_RUN = poppy sim --threads 1 --build-threads $(CHECK_THREADS) -f $(1) --top $(2) $(3)

# PROJECT CHECKS
# The project's own checks use at most CHECK_THREADS threads. A check's testbench is simulated
# from a file list and a top, followed by options and plusargs. Netlists run without the cells'
# timing blocks.
CHECK_THREADS ?= 4
CHECK_SIM_RUN = poppy sim --threads $(CHECK_THREADS) -f $(1) --top $(2) $(3)
CHECK_SIM_GATES = -nospecify
CHECK_PNR_RUN = laypnr -threads $(CHECK_THREADS) -exit
