ifndef PNR_RUN
$(error include tools/tools.mk ahead of flow/views.mk)
endif

# HAND-OFF VIEWS
# VIEWS_FROM holds a revision's final database and GDS, and VIEWS_DIR gets its views. The
# database and GDS are copied into VIEWS_WORK first and the views are written from the copies,
# since a flow run may rewrite its final folder meanwhile.
VIEWS_FROM ?= $(FINAL_DIR)
VIEWS_DIR ?= build/views/base
VIEWS_WORK ?= $(VIEWS_DIR).work
VIEWS_STEPS = layout SS TT FF sdc-func sdc-shift \
  readback-func-SS readback-func-TT readback-func-FF readback-shift-SS readback-shift-TT readback-shift-FF
# With VIEWS_PINS_LIKE set to another grade's LEF, the check also wants its size and pins alike,
# and with VIEWS_PINS_ORDER_LIKE its pins on the same edges and layers in the same order.
VIEWS_PINS_LIKE ?=
VIEWS_PINS_ORDER_LIKE ?=
VIEWS_CONFIG = --config flow/config.tcl $(if $(GRADE_SETTINGS),--config $(GRADE_SETTINGS))
VIEWS_CHECK = python3 scripts/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) $(VIEWS_CONFIG) \
  $(if $(VIEWS_PINS_LIKE),--pins-like $(VIEWS_PINS_LIKE)) $(if $(VIEWS_PINS_ORDER_LIKE),--pins-order-like $(VIEWS_PINS_ORDER_LIKE))

.PHONY: views views-check views-pins-bad views-pins-order-bad

views: $(VIEWS_FROM)/pembroke_sgl.gds
	@case "$(VIEWS_DIR) $(VIEWS_WORK)" in build/*" "build/*) ;; *) echo "views: VIEWS_DIR and VIEWS_WORK must lie under build/"; exit 1 ;; esac
	@test -s $(VIEWS_FROM)/pembroke_sgl.odb || { echo "views: no database in $(VIEWS_FROM)"; exit 1; }
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/in
	cp $(VIEWS_FROM)/pembroke_sgl.odb $(VIEWS_FROM)/pembroke_sgl.gds $(VIEWS_WORK)/in/
	sha256sum $(VIEWS_WORK)/in/* > $(VIEWS_WORK)/inputs.sha256
	cp $(VIEWS_WORK)/in/pembroke_sgl.gds $(VIEWS_DIR)/
	sed '/^[[:space:]]*set_driving_cell/d' constraints/pembroke_sgl_func.sdc > $(VIEWS_WORK)/func_no_driver.sdc
	@! grep -n set_driving_cell $(VIEWS_WORK)/func_no_driver.sdc
	@for step in $(VIEWS_STEPS); do \
	  echo "views: $$step"; \
	  THREADS=$(THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_STEP=$$step \
	    $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK)/$$step.log 2>&1 || { tail -20 $(VIEWS_WORK)/$$step.log; exit 1; }; \
	done
	$(VIEWS_CHECK)

views-check:
	$(VIEWS_CHECK)

# The pin comparison must fail on a LEF with one pin moved.
views-pins-bad:
	@mkdir -p $(VIEWS_WORK)/bad
	sed -f tests/cases/views_pins_moved.sed $(VIEWS_DIR)/pembroke_sgl.lef > $(VIEWS_WORK)/bad/pembroke_sgl.lef
	! cmp -s $(VIEWS_DIR)/pembroke_sgl.lef $(VIEWS_WORK)/bad/pembroke_sgl.lef
	python3 scripts/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) $(VIEWS_CONFIG) \
	  --pins-like $(VIEWS_WORK)/bad/pembroke_sgl.lef | grep '^FAIL LEF: .* pins as in'

# The order comparison must fail on a LEF with two pins of one edge swapped.
views-pins-order-bad:
	@mkdir -p $(VIEWS_WORK)/bad
	sed -f tests/cases/views_pins_order_swapped.sed $(VIEWS_DIR)/pembroke_sgl.lef > $(VIEWS_WORK)/bad/order.lef
	! cmp -s $(VIEWS_DIR)/pembroke_sgl.lef $(VIEWS_WORK)/bad/order.lef
	python3 scripts/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) $(VIEWS_CONFIG) \
	  --pins-order-like $(VIEWS_WORK)/bad/order.lef | grep '^FAIL LEF: .* in the order of'
