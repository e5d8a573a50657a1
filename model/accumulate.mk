ACCUMULATE_MODEL := build/model/accumulate_pipeline
RUMUR_THREADS ?= 2

.PHONY: accumulate-model accumulate-model-two-cycle-slot

model: accumulate-model

accumulate-model: $(ACCUMULATE_MODEL)
	set -o pipefail; $(ACCUMULATE_MODEL) | tee $(ACCUMULATE_MODEL).log

$(ACCUMULATE_MODEL).c: model/accumulate_pipeline.m
	mkdir -p $(dir $@)
	rumur --threads $(RUMUR_THREADS) --output $@ $<

$(ACCUMULATE_MODEL): $(ACCUMULATE_MODEL).c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The two-cycle row slot must break the 8-cycle bound even with one partial in
# the pipeline at a time, so this target passes only when that assertion fires.
accumulate-model-two-cycle-slot: model/accumulate_pipeline.m
	mkdir -p build/model
	sed -e 's/SLOT_CYCLES: 1;/SLOT_CYCLES: 2;/' -e 's/READY_RULE: 1;/READY_RULE: 2;/' \
	    -e 's/RUN_NEEDED: 3;/RUN_NEEDED: 4;/' -e 's/MAX_STALL: 3;/MAX_STALL: 9;/' \
	    $< > build/model/accumulate_two_cycle_slot.m
	rumur --threads $(RUMUR_THREADS) --output build/model/accumulate_two_cycle_slot.c build/model/accumulate_two_cycle_slot.m
	cc -O2 -mcx16 -o build/model/accumulate_two_cycle_slot build/model/accumulate_two_cycle_slot.c -lpthread
	! build/model/accumulate_two_cycle_slot > build/model/accumulate_two_cycle_slot.log 2>&1
	grep -q "not written within 8 cycles" build/model/accumulate_two_cycle_slot.log
