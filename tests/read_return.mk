READ_RETURN_DIR ?= build/read_return_test
READ_RETURN_TIMEOUT ?= 60
READ_RETURN_RTL = rtl/pembroke_pkg.sv rtl/rotator.sv
READ_RETURN_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 4

.PHONY: read-return-test read-return-test-bad

# READ RETURN UNIT TEST
# Source of read_return, run folder. The run's exit code goes to status, since a time-out (124)
# or a crash must not pass either target.
define read_return_run
mkdir -p $(2)
$(READ_RETURN_VERILATOR) --top-module read_return_tb -Mdir $(2)/obj $(READ_RETURN_RTL) $(1) tests/read_return_tb.sv \
  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; echo "read-return: build failed, see $(2)/build.log"; exit 1; }
timeout $(READ_RETURN_TIMEOUT) $(2)/obj/Vread_return_tb > $(2)/sim.log 2>&1; echo $$? > $(2)/status
endef

read-return-test:
	rm -rf $(READ_RETURN_DIR)/good
	$(call read_return_run,rtl/read_return.sv,$(READ_RETURN_DIR)/good)
	@grep '^read_return_tb: ' $(READ_RETURN_DIR)/good/sim.log; \
	  status=$$(cat $(READ_RETURN_DIR)/good/status); \
	  if [ "$$status" = 0 ] && grep -qx 'read_return_tb: PASS' $(READ_RETURN_DIR)/good/sim.log \
	    && ! grep -q '^read_return_tb: FAIL' $(READ_RETURN_DIR)/good/sim.log; then \
	    echo "read-return: pass"; \
	  else \
	    tail -5 $(READ_RETURN_DIR)/good/sim.log; echo "read-return: FAIL (exit $$status)"; exit 1; \
	  fi

# Mutant copies: the failed bits shared by all tags, and the bit of tag 16 alone set and cleared
# by every tag. The test must stop on each with its own FAIL line; a copy that the sed left
# unchanged, a build error or a time-out fails the target.
READ_RETURN_BAD_CASES = read_return_shared_tag read_return_tag16_shared
READ_RETURN_BAD_TARGETS = $(addprefix read-return-bad-,$(READ_RETURN_BAD_CASES))

.PHONY: $(READ_RETURN_BAD_TARGETS)

read-return-test-bad: $(READ_RETURN_BAD_TARGETS)

$(READ_RETURN_BAD_TARGETS): read-return-bad-%:
	rm -rf $(READ_RETURN_DIR)/bad/$*
	mkdir -p $(READ_RETURN_DIR)/bad/$*
	sed -f tests/cases/$*.sed rtl/read_return.sv > $(READ_RETURN_DIR)/bad/$*/read_return.sv
	@if cmp -s rtl/read_return.sv $(READ_RETURN_DIR)/bad/$*/read_return.sv; then \
	  echo "read-return-bad: $*.sed did not make the mutant"; exit 1; \
	fi
	$(call read_return_run,$(READ_RETURN_DIR)/bad/$*/read_return.sv,$(READ_RETURN_DIR)/bad/$*)
	@grep '^read_return_tb: ' $(READ_RETURN_DIR)/bad/$*/sim.log | tail -n 2; \
	  status=$$(cat $(READ_RETURN_DIR)/bad/$*/status); \
	  if [ "$$status" != 0 ] && [ "$$status" != 124 ] && grep -q '^read_return_tb: FAIL' $(READ_RETURN_DIR)/bad/$*/sim.log \
	    && ! grep -q '^read_return_tb: FAIL, no end' $(READ_RETURN_DIR)/bad/$*/sim.log; then \
	    echo "read-return-bad: pass, the test fails on $*"; \
	  else \
	    echo "read-return-bad: FAIL, the test did not catch $* (exit $$status)"; exit 1; \
	  fi
