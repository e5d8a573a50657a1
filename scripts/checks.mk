CHECKS_WORK ?= build/checks
CHECKS_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/asap7/wue/base)
CHECKS_SYNTH ?= $(CHECKS_RESULTS)/1_2_yosys.v

# the latest layout stage stands in until the final database exists
CHECKS_ODB ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

# leakage recovery writes its own database, which is given here once it exists
CHECKS_VT_ODB ?= $(CHECKS_ODB)

OWN_CHECKS := scan-flush reset-x reset-x-synth reset-x-layout vt-mix spares

.PHONY: own-checks $(OWN_CHECKS) checks-database

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

checks-database:
	@test -n "$(CHECKS_ODB)" || { echo "FAIL no placed database in $(CHECKS_RESULTS)"; exit 1; }

scan-flush: checks-database
	python3 scripts/scan_flush.py --results $(CHECKS_RESULTS) --odb $(CHECKS_ODB) --work $(CHECKS_WORK)/scan

reset-x:
	python3 scripts/reset_x.py --work $(CHECKS_WORK)/reset_rtl

reset-x-synth:
	python3 scripts/reset_x.py --netlist $(CHECKS_SYNTH) --work $(CHECKS_WORK)/reset_synth

reset-x-layout: checks-database
	python3 scripts/reset_x.py --netlist $(CHECKS_ODB) --work $(CHECKS_WORK)/reset_layout

# the mix before recovery is printed, and the one after it is held to the
# product mix
CHECKS_VT_BEFORE ?=

vt-mix: checks-database
	$(if $(CHECKS_VT_BEFORE),openroad -no_init -no_splash -exit -python scripts/vt_mix.py $(CHECKS_VT_BEFORE))
	openroad -no_init -no_splash -exit -python scripts/vt_mix.py $(CHECKS_VT_ODB) --require

spares: checks-database
	openroad -no_init -no_splash -exit -python scripts/check_spares.py $(CHECKS_ODB)
