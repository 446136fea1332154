MODEL_DIR := build/model
MODEL_NAMES := credit_messages pick_pipeline

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: cc not found"; exit 1; }
	mkdir -p $(MODEL_DIR)
	set -e; for name in $(MODEL_NAMES); do \
	  rumur --threads 4 --deadlock-detection off --output $(MODEL_DIR)/$$name.c formal/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  if ! $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then tail -n 60 $(MODEL_DIR)/$$name.log; exit 1; fi; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log; \
	  echo "$$name: $$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done
