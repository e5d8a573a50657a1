SHELL := /bin/bash
export PATH := $(PATH)
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/wue.toml

.PHONY: all ci check-lock bench mutants model-check cases-check model signoff views clean

all: signoff

# function checks that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

model-check:
	$(PYTHON) model/test_model.py

cases-check:
	$(PYTHON) tests/cases/generate.py --check

-include model/accumulate.mk
-include model/mode.mk
-include flow.mk

clean:
	rm -rf build/*
