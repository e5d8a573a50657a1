SURVEY_FLOW ?= $(CURDIR)/build/flow
SURVEY_WORK ?= $(CURDIR)/build/survey
SURVEY_BASE = $(SURVEY_FLOW)/results/asap7/wue/base
SURVEY_LOGS = $(SURVEY_FLOW)/logs/asap7/wue/base
SURVEY_OPENROAD = openroad -threads 4 -no_init -no_splash -exit

.PHONY: hold-survey worst-paths

# hold endpoints and buffers by class, after the tree and on the routed base
hold-survey:
	mkdir -p $(SURVEY_WORK)/hold
	for stage in tree routed; do \
		SURVEY_RESULTS=$(SURVEY_BASE) SURVEY_STAGE=$$stage SURVEY_OUTPUT=$(SURVEY_WORK)/hold/$$stage.tsv \
			$(SURVEY_OPENROAD) scripts/hold_survey.tcl > $(SURVEY_WORK)/hold/$$stage.log 2>&1 \
			|| { grep -e Error -e FAIL $(SURVEY_WORK)/hold/$$stage.log; exit 1; }; \
	done
	python3 scripts/hold_survey.py --tree $(SURVEY_WORK)/hold/tree.tsv --routed $(SURVEY_WORK)/hold/routed.tsv \
		--logs $(SURVEY_LOGS) > $(SURVEY_WORK)/hold/tables.tmp
	mv $(SURVEY_WORK)/hold/tables.tmp $(SURVEY_WORK)/hold/hold_survey.rst
	@echo "hold survey tables in $(SURVEY_WORK)/hold/hold_survey.rst"

# five worst setup paths at the slow corner and hold paths at the fast
# corner, in each mode, on the closed and the recovered block
WORST_BLOCKS ?= $(SURVEY_FLOW)/results/asap7/wue/eco $(SURVEY_FLOW)/results/asap7/wue/recovered

worst-paths:
	mkdir -p $(SURVEY_WORK)/worst
	rm -f $(SURVEY_WORK)/worst/worst_paths.txt
	for results in $(WORST_BLOCKS); do \
		block=$$(basename $$results); \
		for mode in func shift; do \
			for corner in slow fast; do \
				name=$(SURVEY_WORK)/worst/$${block}_$${mode}_$$corner; \
				rm -f $$name.txt; \
				WORST_RESULTS=$$results WORST_CORNER=$$corner WUE_MODE=$$mode WUE_SDC=$(CURDIR)/constraints/wue.sdc \
					WORST_OUTPUT=$$name.txt $(SURVEY_OPENROAD) scripts/worst_paths.tcl > $$name.log 2>&1 \
					|| { grep -e Error -e FAIL $$name.log; exit 1; }; \
				cat $$name.txt >> $(SURVEY_WORK)/worst/worst_paths.txt; \
			done; \
		done; \
	done
	cat $(SURVEY_WORK)/worst/worst_paths.txt
