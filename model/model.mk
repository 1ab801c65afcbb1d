# ---------------------------------------------------------------------------
# model.mk    Model checks of the per-QP ordering protocol
# ---------------------------------------------------------------------------

MODEL_BUILD   := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off
MODEL_CC      := gcc -O2 -mcx16 -std=c11

MODEL_PASS    := ordering_messages release_pipeline
MODEL_FAIL    := ordering_messages_late_ack release_pipeline_no_mask

.PHONY: model $(MODEL_PASS:%=model-%) $(MODEL_FAIL:%=model-%)

model: $(MODEL_PASS:%=model-%) $(MODEL_FAIL:%=model-%)

$(MODEL_BUILD):
	mkdir -p $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin $(MODEL_BUILD)/%.m

# ---------------------------------------------------------------------------
# Verifier build
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Faulty variants, each of which must give a counterexample
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/ordering_messages_late_ack.m: model/ordering_messages.m | $(MODEL_BUILD)
	sed 's/^\( *LATE_STALE_ACK *: *\)false;/\1true;/' $< > $@
	grep -q '^ *LATE_STALE_ACK *: *true;' $@

$(MODEL_BUILD)/release_pipeline_no_mask.m: model/release_pipeline.m | $(MODEL_BUILD)
	sed 's/^\( *GRANT_MASK *: *\)true;/\1false;/' $< > $@
	grep -q '^ *GRANT_MASK *: *false;' $@

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes only when the verifier exits cleanly within the time limit
# and reports no error.
$(MODEL_PASS:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A2 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1

model-ordering_messages_late_ack: $(MODEL_BUILD)/ordering_messages_late_ack.bin
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/ordering_messages_late_ack.log 2>&1
	grep 'ack for another operation marks a tag done' \
	  $(MODEL_BUILD)/ordering_messages_late_ack.log

model-release_pipeline_no_mask: $(MODEL_BUILD)/release_pipeline_no_mask.bin
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/release_pipeline_no_mask.log 2>&1
	grep -E 'grant of a QP with nothing to release|fence released before' \
	  $(MODEL_BUILD)/release_pipeline_no_mask.log
