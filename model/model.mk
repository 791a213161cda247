# ==========================================================================
# model.mk  Murphi protocol models: build and check
# ==========================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 6
MODEL_CFLAGS  ?= -O2 -mcx16
MODEL_LIMIT   ?= 300
MODEL_FLAGS   ?= --pack-state off --set-capacity 1073741824

MODELS        := pipe link

# Each variant flips one constant and must fail
FAULTS        := pipe-no-write-forward pipe-aged-when-eligible \
                 link-lane0-barrier link-one-credit-pulse link-marker-ignores-sweep

fault_pipe-no-write-forward     := pipe FORWARD_WRITE_REGISTER
fault_pipe-aged-when-eligible   := pipe HOLD_AGED_BANK
fault_link-lane0-barrier        := link BARRIER_ALL_HEADS
fault_link-one-credit-pulse     := link CREDIT_QUEUE
fault_link-marker-ignores-sweep := link MARKER_WAITS

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.fault.m

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

model-faults: $(addprefix $(MODEL_BUILD)/,$(addsuffix .fault.log,$(FAULTS)))

$(MODEL_BUILD):
	mkdir -p $@

# --------------------------------------------------------------------------
# Models as written
# --------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/pmap_%.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $< -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	mv $@.part $@
	grep -E 'states,|error' $@

# --------------------------------------------------------------------------
# Deliberate faults
# --------------------------------------------------------------------------

.SECONDEXPANSION:
$(MODEL_BUILD)/%.fault.m: $$(MODEL_DIR)/pmap_$$(word 1,$$(fault_$$*)).m | $(MODEL_BUILD)
	sed 's/^\( *$(word 2,$(fault_$*)) *:\) *true;/\1 false;/' $< > $@
	grep -q '$(word 2,$(fault_$*)) *: false;' $@

$(MODEL_BUILD)/%.fault.log: $(MODEL_BUILD)/%.fault.m
	$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_FLAGS) --output $(MODEL_BUILD)/$*.fault.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$*.fault $(MODEL_BUILD)/$*.fault.c -lpthread
	if timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$*.fault > $@.part 2>&1; then \
	  echo "$*: no error found"; exit 1; fi
	grep -q 'error(s) found' $@.part || { echo "$*: no counterexample"; exit 1; }
	mv $@.part $@
	grep -A2 'error trace for' $@ | tail -1
