# ----------------------------------------------------------------------
# model.mk
# Murphi model checks of the request protocol
# ----------------------------------------------------------------------

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC      ?= cc -O2 -mcx16 -pthread

# The message model ends its runs in idle states, so only a state with no
# successor at all is a deadlock. The pipeline model clocks every cycle,
# so a state whose every successor is itself is one.
MODEL_DEADLOCK_dcs_messages := stuck
MODEL_DEADLOCK_dcs_pipeline := stuttering

MODEL_NAMES := dcs_messages dcs_pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur not found, install it with: apt-get install -y rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --colour off --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "checking $*, at most $(MODEL_TIMEOUT) s"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "$*: FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep -A 3 "^Status" $(MODEL_BUILD)/$*.log | grep -v "^Status" | grep .
	@grep -A 2 "^State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1
	@touch $@
