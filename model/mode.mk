MODE_MODEL := build/model/mode_protocol
RUMUR_THREADS ?= 2

.PHONY: mode-model mode-model-short-reset

model: mode-model

mode-model: $(MODE_MODEL)
	set -o pipefail; $(MODE_MODEL) | tee $(MODE_MODEL).log

$(MODE_MODEL).c: model/mode_protocol.m
	mkdir -p $(dir $@)
	rumur --threads $(RUMUR_THREADS) --deadlock-detection off --pack-state off --output $@ $<

$(MODE_MODEL): $(MODE_MODEL).c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A reset held over only two clk_cfg edges lets a status word be captured while
# it changes, so this target passes only when that assertion fires.
mode-model-short-reset: model/mode_protocol.m
	mkdir -p build/model
	sed -e 's/MIN_RESET_EDGES: 3;/MIN_RESET_EDGES: 2;/' $< > build/model/mode_short_reset.m
	rumur --threads $(RUMUR_THREADS) --deadlock-detection off --pack-state off --output build/model/mode_short_reset.c build/model/mode_short_reset.m
	cc -O2 -mcx16 -o build/model/mode_short_reset build/model/mode_short_reset.c -lpthread
	! build/model/mode_short_reset > build/model/mode_short_reset.log 2>&1
	grep -q "status word changed in the capture cycle" build/model/mode_short_reset.log
