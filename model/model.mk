MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_NAMES := messages pipeline

.PHONY: model

# each verifier exits non-zero on an error, on a cover never hit, or when
# the time limit stops it
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired|cover .* hit' $(MODEL_BUILD)/$$name.log; \
	  echo "  $$(( $$(date +%s) - start )) s, exit status $$status"; \
	  if [ $$status -eq 124 ]; then \
	    echo "  stopped at the time limit of $(MODEL_TIME_LIMIT) s"; \
	  fi; \
	  if [ $$status -ne 0 ]; then \
	    grep -A2 'trace for the error' $(MODEL_BUILD)/$$name.log | tail -n 1; \
	    grep 'not hit' $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name failed, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
