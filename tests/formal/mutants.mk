MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOF_THREADS ?= 2
MUTANT_PROOF_TIMEOUT ?= 900

.PHONY: mutant-proofs mutant-proofs-bad mutant-copies

# MUTANTS WITH A PROOF
# Per mutant: unit, RTL files of the unit, the sed that makes the mutant, the sed that makes a
# visible change nearby, the assertion that the visible change must fail in the base case and
# every other assertion that may fail with it.
MUTANT_PROOFS = mutant_3 mutant_103

mutant_3_UNIT = read_issue
mutant_3_RTL = pembroke_pkg.sv macro_models/ICGx1_ASAP7_75t_L.sv lib/clock_gate.sv tag_table.sv read_issue.sv
mutant_3_SED = tests/cases/mutant_3_tag_free_compare.sed
mutant_3_BAD_SED = tests/cases/mutant_3_tag_free_bad.sed
mutant_3_BAD_FAILS = meta_tags
mutant_3_BAD_MAY_FAIL = meta_tags control

mutant_103_UNIT = walker
mutant_103_RTL = pembroke_pkg.sv walker.sv
mutant_103_SED = tests/cases/mutant_103_stop_update.sed
mutant_103_BAD_SED = tests/cases/mutant_103_stop_update_bad.sed
mutant_103_BAD_FAILS = counts
mutant_103_BAD_MAY_FAIL = counts allow_cap data_descriptor data_pointer

# MUTANTS WITHOUT A PROOF
# Mutants 18 (staging read clock) and 93 (regs flag hold) have written reasons instead. Their sed
# scripts are still applied on every run, so that a change to the RTL that leaves them without
# effect is seen. Every listed file must change.
MUTANT_COPIES = mutant_18 mutant_93

mutant_18_FILES = staging.sv lib/sram_2p_128x64.sv
mutant_18_SED = tests/cases/mutant_18_read_clock.sed

mutant_93_FILES = regs.sv
mutant_93_SED = tests/cases/mutant_93_flag_hold.sed

mutant-copy-%:
	rm -rf $(MUTANT_PROOF_DIR)/copies/$*
	mkdir -p $(MUTANT_PROOF_DIR)/copies/$*
	for file in $($*_FILES); do \
	  copy=$(MUTANT_PROOF_DIR)/copies/$*/$$(basename $$file); \
	  sed -f $($*_SED) rtl/$$file > $$copy || exit 1; \
	  ! cmp -s rtl/$$file $$copy || { echo "$*: $($*_SED) changed nothing in $$file"; exit 1; }; \
	done

mutant-copies: $(addprefix mutant-copy-,$(MUTANT_COPIES))

# Run folder with copies of the unit's RTL and a second copy of the unit, changed by the sed and
# renamed <unit>_mutant. A sed that changes nothing fails the run.
# Arguments: mutant, sed, run folder.
define MUTANT_PROOF_SETUP
rm -rf $(3)
mkdir -p $(3)/rtl/lib $(3)/rtl/macro_models
for file in $($(1)_RTL); do cp rtl/$$file $(3)/rtl/$$file || exit 1; done
sed -f $(2) rtl/$($(1)_UNIT).sv > $(3)/changed.sv
! cmp -s rtl/$($(1)_UNIT).sv $(3)/changed.sv || { echo "$(1): $(2) changed nothing"; exit 1; }
sed 's/^module $($(1)_UNIT)$$/module $($(1)_UNIT)_mutant/' $(3)/changed.sv > $(3)/$($(1)_UNIT)_mutant.sv
grep -qx 'module $($(1)_UNIT)_mutant' $(3)/$($(1)_UNIT)_mutant.sv || { echo "$(1): module $($(1)_UNIT) not renamed"; exit 1; }
cp tests/formal/mutant_$($(1)_UNIT).sby tests/formal/mutant_$($(1)_UNIT).sv $(3)
endef

# The run's exit code and time go to status and seconds. A time-out ends with code 124.
define MUTANT_PROOF_RUN
start=$$(date +%s); \
  (cd $(1) && timeout $(MUTANT_PROOF_TIMEOUT) sby -f -j $(MUTANT_PROOF_THREADS) mutant_$(2).sby) > $(1)/sby.log 2>&1; \
  echo $$? > $(1)/status; \
  echo $$(( $$(date +%s) - start )) > $(1)/seconds
endef

# PROOFS
# Each proof passes when sby exits with 0 and its task status reads PASS. An undecided induction,
# a time-out or an error fails the proof.
mutant-proof-%:
	$(call MUTANT_PROOF_SETUP,$*,$($*_SED),$(MUTANT_PROOF_DIR)/$*)
	$(call MUTANT_PROOF_RUN,$(MUTANT_PROOF_DIR)/$*,$($*_UNIT))
	@dir=$(MUTANT_PROOF_DIR)/$*; \
	  status=$$(cat $$dir/status); \
	  result=$$(cat $$dir/mutant_$($*_UNIT)/status 2>/dev/null); \
	  grep -E 'summary: +(failed|successful)|DONE' $$dir/sby.log; \
	  echo "$*: $${result:-no status}, exit $$status, $$(cat $$dir/seconds) s"; \
	  [ "$$status" -eq 0 ] && [[ "$$result" == PASS* ]] || { echo "$*: the proof did not pass ($$dir/sby.log)"; exit 1; }

mutant-proofs: mutant-copies $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# VISIBLE CHANGES
# The same proof on the nearby change must fail in the base case (sby exit 2, status FAIL) on the
# expected assertion, and on no assertion outside the listed ones.
mutant-proof-bad-%:
	$(call MUTANT_PROOF_SETUP,$*,$($*_BAD_SED),$(MUTANT_PROOF_DIR)/bad/$*)
	$(call MUTANT_PROOF_RUN,$(MUTANT_PROOF_DIR)/bad/$*,$($*_UNIT))
	@dir=$(MUTANT_PROOF_DIR)/bad/$*; \
	  status=$$(cat $$dir/status); \
	  result=$$(cat $$dir/mutant_$($*_UNIT)/status 2>/dev/null); \
	  failed=$$(grep -E 'failed assertion .* step [0-9]+$$' $$dir/sby.log | sed -E 's/.*failed assertion mutant_$($*_UNIT)\.([A-Za-z_0-9]+) .*/\1/' | sort -u); \
	  grep -E 'failed assertion .* step [0-9]+$$|DONE' $$dir/sby.log; \
	  echo "$* bad copy: $${result:-no status}, exit $$status, $$(cat $$dir/seconds) s, failed: $$(echo $$failed)"; \
	  unexpected=$$(for name in $$failed; do echo " $($*_BAD_MAY_FAIL) " | grep -q " $$name " || echo $$name; done); \
	  if [ "$$status" -eq 2 ] && [[ "$$result" == FAIL* ]] && echo " $$(echo $$failed) " | grep -q " $($*_BAD_FAILS) " \
	    && [ -z "$$unexpected" ]; then \
	    echo "$* bad copy: the proof fails on $($*_BAD_FAILS), as it must"; \
	  else \
	    echo "$* bad copy: the proof did not fail as expected ($$dir/sby.log)"; exit 1; \
	  fi

mutant-proofs-bad: $(addprefix mutant-proof-bad-,$(MUTANT_PROOFS))
