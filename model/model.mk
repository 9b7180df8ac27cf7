# Model checks of the scheduling rules

MODEL_DIR   := model
MODEL_BUILD := build/model
MODEL_CC    := cc -O2 -mcx16 -pthread
MODEL_LIMIT := 300
RUMUR       ?= rumur

# runs: model file and the constants each sets to true
MODEL_RUNS := messages messages_live messages_ring pipeline pipeline_live pipeline_rate

define model_run
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$(2) | $(MODEL_BUILD)/.dir
	sed -e '' $(foreach c,$(3),-e 's/^  $(c): false;/  $(c): true;/') $$< > $$@
endef

$(eval $(call model_run,messages,messages.m,))
$(eval $(call model_run,messages_live,messages.m,LIVE))
$(eval $(call model_run,messages_ring,messages.m,RING))
$(eval $(call model_run,pipeline,pipeline.m,))
$(eval $(call model_run,pipeline_live,pipeline.m,LIVE))
$(eval $(call model_run,pipeline_rate,pipeline.m,RATE))

.PHONY: model model-tools
.PRECIOUS: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }

$(MODEL_BUILD)/.dir:
	mkdir -p $(MODEL_BUILD)
	touch $@

# the verifier runs on 4 threads; the state set grows as needed
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --threads 4 --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

# a time-out, an error or a missing verdict fails the run
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@echo "model: $*"
	@timeout $(MODEL_LIMIT) $< > $@.part 2>&1; status=$$?; \
	  grep -v 'states explored\|liveness constraints proved' $@.part | tail -n 25; \
	  if [ $$status -eq 124 ]; then echo "model: $* timed out after $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	    grep -m 1 'Assertion failed\|invariant .* failed\|liveness property' $@.part; \
	    echo "model: $* failed, trace in $@.part"; exit 1; fi
	@mv $@.part $@
