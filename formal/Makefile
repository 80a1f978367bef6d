# ============================================================================
# Makefile : protocol model runs
# ============================================================================

RUMUR   ?= rumur
CC      ?= cc
BUILD   ?= ../build/formal
THREADS ?= 2
LIMIT_S ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --colour off
CFLAGS      = -std=c11 -O2 -mcx16
LDLIBS      = -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# session_wide is session.m with three slots and three contexts.
PASSING = session session_wide nonce_filter

# Each superseded rule must fail with the message given.
FAILING = \
  session.ZERO_REJECT_AT_SECRET \
  session.ZERO_REJECT_AFTER_HELLO \
  session.HKDF_ON_ZERO \
  session.SECRET_IN_CONTEXT \
  session.HASH_AFTER_READOUT \
  nonce_filter.WRITE_ON_REPLAY \
  nonce_filter.NO_ENTRY_COUNT

expect.session.ZERO_REJECT_AT_SECRET   = zero-secret Reject before the ServerHello
expect.session.ZERO_REJECT_AFTER_HELLO = invariant "hash job owned" failed
expect.session.HKDF_ON_ZERO            = install record without a non-zero S
expect.session.SECRET_IN_CONTEXT       = liveness property "every slot can be released" violated
expect.session.HASH_AFTER_READOUT      = install record before the ServerHello
expect.nonce_filter.WRITE_ON_REPLAY    = invariant "ring holds the last accepted fingerprints" failed
expect.nonce_filter.NO_ENTRY_COUNT     = replay decision differs

# The deadlock search is turned off here, so that the liveness property fails.
flags.session.SECRET_IN_CONTEXT.fault = --deadlock-detection off

all: passing failing

passing: $(PASSING:%=$(BUILD)/%.pass)

failing: $(FAILING:%=$(BUILD)/%.fail)

.PHONY: all passing failing clean
.SECONDARY:

# ----------------------------------------------------------------------------
# Model sources
# ----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/session.m: session.m | $(BUILD)
	cp $< $@

$(BUILD)/nonce_filter.m: nonce_filter.m | $(BUILD)
	cp $< $@

$(BUILD)/session_wide.m: session.m | $(BUILD)
	sed -e 's/^  SLOTS    : 2;/  SLOTS    : 3;/' -e 's/^  CONTEXTS : 2;/  CONTEXTS : 3;/' $< > $@
	grep -q '^  SLOTS    : 3;' $@
	grep -q '^  CONTEXTS : 3;' $@

# model.SWITCH: the model with that one switch set true
.SECONDEXPANSION:
$(BUILD)/%.fault.m: $$(firstword $$(subst ., ,$$*)).m | $(BUILD)
	sed -e 's/^\(  $(lastword $(subst ., ,$*)) *: \)false;/\1true;/' $< > $@
	grep -q '^  $(lastword $(subst ., ,$*)) *: true;' $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) $(flags.$*) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# A time-out, a crash or a missing summary line fails the run.
$(BUILD)/%.pass: $(BUILD)/%.run
	timeout $(LIMIT_S) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | tee $@

$(BUILD)/%.fail: $(BUILD)/%.fault.run
	! timeout $(LIMIT_S) $< > $(BUILD)/$*.fault.log 2>&1
	grep -qF '$(expect.$*)' $(BUILD)/$*.fault.log
	echo '$*: $(expect.$*)' | tee $@

clean:
	rm -rf $(BUILD)
