ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)
ECO_DIR ?= build/eco
ECO_PATCH ?= eco/rtl.patch

.PHONY: eco-rtl

# RESPIN RTL
# The base RTL stays as it is, and the respin's RTL is a copy with the patch applied. A hunk placed
# at an offset or with fuzz means that the patch no longer matches the frozen RTL, so it fails too.
eco-rtl:
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	cd $(ECO_DIR) && patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $(abspath $(ECO_PATCH)) > patch.log 2>&1; \
	  status=$$?; cat patch.log; \
	  test $$status -eq 0 || { echo "eco-rtl: $(ECO_PATCH) does not apply"; exit 1; }; \
	  ! grep -Eq '\(offset -?[0-9]+ lines?\)|with fuzz' patch.log || { echo "eco-rtl: $(ECO_PATCH) does not apply cleanly"; exit 1; }

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
