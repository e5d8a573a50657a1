SHELL := /bin/bash
export PATH := $(PATH)
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/wue.toml

.PHONY: all ci bench mutants model-check cases-check model clean

# the test command: every step runs, and the summary line counts them
CI_STEPS := bench mutants model-check cases-check ci-flow

all: signoff

# function checks that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage --out build/signoff/mutants

model-check:
	$(PYTHON) model/test_model.py

cases-check:
	$(PYTHON) tests/cases/generate.py --check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

-include model/accumulate.mk
-include model/mode.mk
-include flow.mk
-include scripts/checks.mk
-include scripts/survey.mk

clean:
	rm -rf build/*
