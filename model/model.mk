# PROTOCOL MODELS
MODEL_BUILD := $(BUILD)/model
RUMUR ?= rumur
MODEL_THREADS ?= 4

.PHONY: model

# Generate, compile and run one verifier. The verifier exits non-zero on the
# first error, and its log then ends with the trace.
define run_model
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(2) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$(1).log; exit 1; }
	@sed -n -e 's/^\t\(No error found\.\)/$(1): \1/p' -e 's/^\t\([0-9]* states.*\)/$(1): \1/p' $(MODEL_BUILD)/$(1).log
endef

# The pipeline model also runs with one pixel a tile and two blocks, the
# smallest size at which two tiles allocate blocks at the same time.
model:
	@mkdir -p $(MODEL_BUILD)
	cp model/messages.m model/pipeline.m $(MODEL_BUILD)/
	sed -e 's/^  QUADS: 2;/  QUADS: 1;/' -e 's/^  BLOCKS: 1;/  BLOCKS: 2;/' \
	  model/pipeline.m > $(MODEL_BUILD)/pipeline_blocks.m
	$(call run_model,messages,stuck)
	$(call run_model,pipeline,stuttering)
	$(call run_model,pipeline_blocks,stuttering)
