# Murphi models, checked with rumur

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := hpr_pipeline hpr_messages
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

.PHONY: model

# The models run one after the other so that no more than MODEL_THREADS
# threads are busy, even under make -j.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: time-out after $(MODEL_TIME_LIMIT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    tail -n 60 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name: failed (exit code $$code)"; status=1; \
	  else \
	    grep -A 2 "State Space Explored" $(MODEL_BUILD)/$$name.log | tail -n 1; \
	  fi; \
	done; \
	exit $$status

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --set-capacity 268435456 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
