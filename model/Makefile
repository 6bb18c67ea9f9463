# Murphi models of the harvest and fill protocol, checked with Rumur

SHELL := bash
.DELETE_ON_ERROR:

BUILD ?= ../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16 -pthread

MODELS := iotlb_messages iotlb_pipeline

# The message model has no clock, so a state with no rule enabled is its
# deadlock. The pipeline model's clock rule is always enabled, so there a
# state whose every rule leads back to itself is one.
iotlb_messages_DEADLOCK := stuck
iotlb_pipeline_DEADLOCK := stuttering

.PHONY: all clean $(MODELS)
all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A time-out, a crash or any error fails, and the log keeps the trace.
$(MODELS): %: $(BUILD)/%
	@status=0; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -v 'states explored' $(BUILD)/$@.log | sed -n '/^Status/,$$p' | grep -v '^\s*$$' | sed 's/^/$@: /'; \
	if [ $$status -eq 124 ]; then echo "$@: FAIL, time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
		echo "$@: FAIL, see $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "$@: pass"

clean:
	rm -rf $(BUILD)
