# PROTOCOL MODELS
MODEL_BUILD := $(BUILD)/model
RUMUR ?= rumur
MODEL_THREADS ?= 4

.PHONY: model model-flush-order-bad

# Generate and compile one verifier.
define build_model
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(2) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
endef

# The verifier exits non-zero on the first error, and its log then ends with
# the trace.
define run_model
	$(call build_model,$(1),$(2))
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

# BAD CASE
# Without the marker order rule the messages model must fail at the AXI
# request check. A second copy also drops that check, so that the check at
# the marker's offer must fail on its own. Each sed must change its copy.
FLUSH_ORDER_BAD := tests/cases/flush_order_bad

model-flush-order-bad:
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  MARKER_ORDER: true;/  MARKER_ORDER: false;/' model/messages.m \
	  > $(MODEL_BUILD)/messages_unordered.m
	! cmp -s model/messages.m $(MODEL_BUILD)/messages_unordered.m
	sed -e '/^invariant "no AXI request passes a flush marker"/,/^$$/d' \
	  $(MODEL_BUILD)/messages_unordered.m > $(MODEL_BUILD)/messages_overtaken.m
	! cmp -s $(MODEL_BUILD)/messages_unordered.m $(MODEL_BUILD)/messages_overtaken.m
	$(call build_model,messages_unordered,stuck)
	$(call build_model,messages_overtaken,stuck)
	$(call expect_misses,messages_unordered,$(MODEL_BUILD)/messages_unordered, \
	  $(MODEL_BUILD)/messages_unordered.log,$(FLUSH_ORDER_BAD)/unordered.txt)
	@sed -n -e 's/^\t\(.* failed\)$$/messages_unordered: \1/p' \
	  -e 's/^\t\([0-9]* states.*\)/messages_unordered: \1/p' $(MODEL_BUILD)/messages_unordered.log
	$(call expect_misses,messages_overtaken,$(MODEL_BUILD)/messages_overtaken, \
	  $(MODEL_BUILD)/messages_overtaken.log,$(FLUSH_ORDER_BAD)/overtaken.txt)
	@sed -n -e 's/^\t\(.* failed\)$$/messages_overtaken: \1/p' \
	  -e 's/^\t\([0-9]* states.*\)/messages_overtaken: \1/p' $(MODEL_BUILD)/messages_overtaken.log
