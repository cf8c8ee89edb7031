MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16

MODEL_NAMES := bank_messages lane_pipeline
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

# the checker comes from the Debian package rumur
$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	command -v $(RUMUR) > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error or on a cover that is never reached.
# A run past the time limit fails too, because the model must then be cut down.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.partial || { status=$$?; \
	  grep -E -A2 'error trace for the error' $@.partial; \
	  grep -E 'not hit|error\(s\) found|states, .* rules fired' $@.partial; \
	  if [ $$status -eq 124 ]; then echo "$< ran past $(MODEL_TIMEOUT) s"; fi; \
	  echo "full output in $@.partial"; exit 1; }
	grep -q 'No error found' $@.partial
	mv $@.partial $@
	grep -E 'states, .* rules fired' $@
