BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc

# link_protocol.m is checked in two cuts, each under five minutes: two streams
# with no reset, and one stream with four resets of either end, each a link
# soft reset or a chip reset, and a time-out that may fire at any time.
STEADY := -e 's/^  STREAMS: .*;/  STREAMS: 2;/' -e 's/^  RESETS: .*;/  RESETS: 0;/'
START := -e 's/^  STREAMS: .*;/  STREAMS: 1;/' -e 's/^  RESETS: .*;/  RESETS: 4;/' -e 's/^  EAGER_TIMEOUT: .*;/  EAGER_TIMEOUT: 1;/'

CHECKS := link_steady link_start window window_after_release
FAILS := link_credit_as_ahead link_behind_only link_ack_from_queue link_start_as_planned link_start_flag_only link_start_count link_start_no_wait window_e_registered

.PHONY: all model counterexamples test clean

all model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(CHECKS)))

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .fail,$(FAILS)))

test:
	python3 test_shebelle_model.py

# MODEL VARIANTS

$(BUILD)/link_steady.m: link_protocol.m | $(BUILD)
	sed $(STEADY) $< > $@

$(BUILD)/link_start.m: link_protocol.m | $(BUILD)
	sed $(START) $< > $@

$(BUILD)/window.m: window_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/window_after_release.m: window_pipeline.m | $(BUILD)
	sed -e 's/^  CHECK_AFTER_RELEASE: 0;/  CHECK_AFTER_RELEASE: 1;/' $< > $@

$(BUILD)/link_credit_as_ahead.m: link_protocol.m | $(BUILD)
	sed $(START) -e 's/^  CREDIT_AS_AHEAD: 0;/  CREDIT_AS_AHEAD: 1;/' $< > $@

$(BUILD)/link_behind_only.m: link_protocol.m | $(BUILD)
	sed $(START) -e 's/^  BEHIND_ONLY: 0;/  BEHIND_ONLY: 1;/' $< > $@

$(BUILD)/link_ack_from_queue.m: link_protocol.m | $(BUILD)
	sed $(START) -e 's/^  ACK_FROM_QUEUE: 0;/  ACK_FROM_QUEUE: 1;/' $< > $@

$(BUILD)/link_start_as_planned.m: link_protocol.m | $(BUILD)
	sed $(START) -e 's/^  START_AS_PLANNED: 0;/  START_AS_PLANNED: 1;/' $< > $@

$(BUILD)/link_start_flag_only.m: link_protocol.m | $(BUILD)
	sed $(START) -e 's/^  START_FLAG_ONLY: 0;/  START_FLAG_ONLY: 1;/' $< > $@

$(BUILD)/link_start_count.m: link_protocol.m | $(BUILD)
	sed $(START) -e 's/^  START_COUNT: 0;/  START_COUNT: 1;/' $< > $@

$(BUILD)/link_start_no_wait.m: link_protocol.m | $(BUILD)
	sed $(START) -e 's/^  START_NO_WAIT: 0;/  START_NO_WAIT: 1;/' $< > $@

$(BUILD)/window_e_registered.m: window_pipeline.m | $(BUILD)
	sed -e 's/^  E_REGISTERED: 0;/  E_REGISTERED: 1;/' $< > $@

# VERIFIERS

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A check passes only on the verifier's own "No error found".
$(BUILD)/%.pass: $(BUILD)/%.exe
	timeout 300 $< > $(BUILD)/$*.log 2>&1 || true
	grep -q "No error found" $(BUILD)/$*.log
	grep "states, .* rules fired" $(BUILD)/$*.log > $@
	cat $@

# A rule variant must still give its counterexample.
$(BUILD)/%.fail: $(BUILD)/%.exe
	timeout 300 $< > $(BUILD)/$*.log 2>&1 || true
	grep -E "Assertion failed|nvariant .* failed|eadlock" $(BUILD)/$*.log > $@
	cat $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
