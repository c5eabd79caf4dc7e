# Protocol models

MODEL_DIR := model/protocol
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_RULE ?= 0
MODEL_DRAIN ?= false
MODEL_TIMEOUT ?= 300
MODEL_NAMES := carveout pipeline register_bridge

.PHONY: model model-bridge

# Check the settled rules, or one rule as first specified with MODEL_RULE=n
model:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  if [ "$(MODEL_RULE)" != 0 ] && ! grep -q "PLAN_RULE = $(MODEL_RULE)\b\|PLAN_RULE != $(MODEL_RULE)\b" $(MODEL_DIR)/$$name.m; then \
	    echo "model: $$name has no rule $(MODEL_RULE), skipped"; continue; \
	  fi; \
	  echo "model: generating $$name (rule $(MODEL_RULE))"; \
	  sed -e 's/^  PLAN_RULE : 0;/  PLAN_RULE : $(MODEL_RULE);/' \
	      -e 's/^  CHECK_DRAIN : false;/  CHECK_DRAIN : $(MODEL_DRAIN);/' \
	      $(MODEL_DIR)/$$name.m > $(MODEL_BUILD)/$$name.m || exit 1; \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	  echo "model: compiling $$name"; \
	  cc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  echo "model: checking $$name, log in $(MODEL_BUILD)/$$name.log"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "error\(s\) found|No error found|states, .* rules fired|failed|deadlock" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ]; then echo "model: $$name FAILED (exit $$status)"; exit 1; fi; \
	  echo "model: $$name passed"; \
	done

# Check the register bridge model alone
model-bridge:
	@$(MAKE) --no-print-directory model MODEL_NAMES=register_bridge
