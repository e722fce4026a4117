# MODEL CHECKING
MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := record_ring reseq_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300
# constants to override, e.g. ROUND_META_TAIL=false
MODEL_SET ?=
RUMUR_FLAGS := --value-type int32_t --threads $(MODEL_THREADS) --pack-state off \
               --deadlock-detection stuttering
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model

model:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for setting in $(MODEL_SET); do \
	  name=$${setting%%=*}; \
	  grep -q "^  $$name : " $(wildcard $(MODEL_DIR)/*.m) \
	    || { echo "model: no constant $$name"; exit 1; }; \
	done
	@failed=""; \
	for model in $(MODEL_NAMES); do \
	  cp $(MODEL_DIR)/$$model.m $(MODEL_BUILD)/$$model.m; \
	  for setting in $(MODEL_SET); do \
	    sed -i -E "s/^(  $${setting%%=*} : )[a-z0-9]+;/\1$${setting#*=};/" $(MODEL_BUILD)/$$model.m; \
	  done; \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$model.c $(MODEL_BUILD)/$$model.m \
	    && $(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$model $(MODEL_BUILD)/$$model.c -lpthread \
	    || { failed="$$failed $$model"; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$model > $(MODEL_BUILD)/$$model.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$model.log; then \
	    echo "model: $$model passed in $$seconds s, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$$model.log | tail -1)"; \
	  else \
	    [ $$status -eq 124 ] && echo "model: $$model timed out after $(MODEL_SECONDS) s"; \
	    grep -A2 "error trace for" $(MODEL_BUILD)/$$model.log | tail -1; \
	    echo "model: $$model FAILED after $$seconds s, log in $(MODEL_BUILD)/$$model.log"; \
	    failed="$$failed $$model"; \
	  fi; \
	done; \
	[ -z "$$failed" ]
