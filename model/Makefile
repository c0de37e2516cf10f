RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= $(abspath ../build/model)

MODELS := messages pipeline shader_read
MESSAGE_VARIANTS := 1 2 3 4 5
PIPELINE_VARIANTS := 1 2 3 4 5 6 7
SHADER_READ_VARIANTS := 1 2

# the rejected alternatives must each fail
VARIANTS := $(foreach v,$(MESSAGE_VARIANTS),messages-v$(v)) \
            $(foreach v,$(PIPELINE_VARIANTS),pipeline-v$(v)) \
            $(foreach v,$(SHADER_READ_VARIANTS),shader_read-v$(v))

.PHONY: all variants clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.pass)

variants: $(VARIANTS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/messages-v%.m: messages.m | $(BUILD)
	sed 's/^  VARIANT : 0;/  VARIANT : $*;/' $< > $@
	grep -q '^  VARIANT : $*;' $@

$(BUILD)/pipeline-v%.m: pipeline.m | $(BUILD)
	sed 's/^  VARIANT : 0;/  VARIANT : $*;/' $< > $@
	grep -q '^  VARIANT : $*;' $@

$(BUILD)/shader_read-v%.m: shader_read.m | $(BUILD)
	sed 's/^  VARIANT : 0;/  VARIANT : $*;/' $< > $@
	grep -q '^  VARIANT : $*;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "model $*"
	@if $< > $(BUILD)/$*.log 2>&1 && grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -n 1; \
	  touch $@; \
	else \
	  tail -n 60 $(BUILD)/$*.log; \
	  echo "model $* FAILED, log in $(BUILD)/$*.log"; \
	  exit 1; \
	fi

$(BUILD)/%.fail: $(BUILD)/%.verifier
	@if $< > $(BUILD)/$*.log 2>&1; then \
	  echo "variant $* passed but must fail"; \
	  exit 1; \
	fi
	@printf 'variant %s fails as expected: ' $*
	@awk '/error trace for the error/ { found = 1; next } found && NF { print; exit }' $(BUILD)/$*.log \
	  | sed 's/^[[:space:]]*//'
	@touch $@

clean:
	rm -rf $(BUILD)
