FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/wue/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/wue/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# add DFFHQx4, the one flop with no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_ANY = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS = $(ORFS_ANY) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan place cts route final views signoff ci-flow check-floorplan flow-checks

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) final

# ECO and leakage recovery
# Each is a stage of its own flow variant on the routed database of the one
# before: the ECO repairs what the base run left, and recovery moves cells
# to RVT by slack. The final report and the GDS are made again for each.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/wue/eco
RECOVERED_RESULTS = $(FLOW_WORK)/results/asap7/wue/recovered

.PHONY: eco recover

# The ECO's swaps after a new route need that route's parasitics, which the
# final report extracts; its own extraction would drop the router's patches.
# The run fails if any signal net off the changed cells has wires other than
# the base route's.
ECO_CORES ?= 8
ECO_ORFS = $(ORFS_ANY) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES)

eco:
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		WUE_START=$(FLOW_WORK)/results/asap7/wue/base
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_0_eco_clean \
		WUE_START=$(ECO_RESULTS)
	$(ECO_ORFS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap \
		WUE_START=$(ECO_RESULTS)
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory eco-wires

.PHONY: eco-wires

eco-wires:
	openroad -no_init -no_splash -exit -python scripts/compare_wires.py \
		$(FLOW_WORK)/results/asap7/wue/base/6_final.odb $(ECO_RESULTS)/6_final.odb

recover:
	$(ORFS_ANY) FLOW_VARIANT=recovered run RUN_SCRIPT=$(CURDIR)/flow/recover.tcl RUN_LOG_NAME_STEM=6_0_recover \
		WUE_START=$(ECO_RESULTS)
	$(ORFS_ANY) FLOW_VARIANT=recovered do-6_report do-gds
	cp $(RECOVERED_RESULTS)/6_1_fill.sdc $(RECOVERED_RESULTS)/6_final.sdc

# metal-only trial on the recovered block, judged by
# signoff/wue_spare_trial.toml and not released
SPARE_TRIAL_RESULTS = $(FLOW_WORK)/results/asap7/wue/spare_trial
SPARE_TRIAL_LAYERS = M2-M4

.PHONY: spare-trial

spare-trial:
	$(ORFS_ANY) FLOW_VARIANT=spare_trial run RUN_SCRIPT=$(CURDIR)/flow/spare_trial.tcl RUN_LOG_NAME_STEM=6_0_spare_trial \
		WUE_START=$(RECOVERED_RESULTS) WUE_ROUTE_LAYERS=$(SPARE_TRIAL_LAYERS)
	$(ORFS_ANY) FLOW_VARIANT=spare_trial run RUN_SCRIPT=$(CURDIR)/flow/eco_clean.tcl RUN_LOG_NAME_STEM=6_0_spare_trial_clean \
		WUE_START=$(SPARE_TRIAL_RESULTS) WUE_ROUTE_LAYERS=$(SPARE_TRIAL_LAYERS)
	$(ORFS_ANY) FLOW_VARIANT=spare_trial do-6_report do-gds
	cp $(SPARE_TRIAL_RESULTS)/6_1_fill.sdc $(SPARE_TRIAL_RESULTS)/6_final.sdc
	openroad -no_init -no_splash -exit -python scripts/compare_wires.py \
		$(RECOVERED_RESULTS)/6_final.odb $(SPARE_TRIAL_RESULTS)/6_final.odb --list

# hand-off views
# Each corner's Liberty and SPEF, and each mode's constraints, are written
# in a session of their own, because a session with both corners gives the
# fast model slow delays.
# They are written from the recovered block, which is the one handed off.
VIEWS ?= $(CURDIR)/build/views
VIEWS_RESULTS ?= $(RECOVERED_RESULTS)
VIEWS_ENV = WUE_RESULTS=$(VIEWS_RESULTS) WUE_VIEWS=$(VIEWS) WUE_SDC=$(CURDIR)/constraints/wue.sdc \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_OPENROAD = openroad -threads 8 -no_init -no_splash -exit $(CURDIR)/flow/views.tcl

views:
	mkdir -p $(VIEWS)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/wue.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS)/wue.v
	$(VIEWS_ENV) $(VIEWS_OPENROAD) > $(VIEWS)/views.log 2>&1
	for mode in func shift; do \
		WUE_SDC_MODE=$$mode $(VIEWS_ENV) $(VIEWS_OPENROAD) > $(VIEWS)/views_$$mode.log 2>&1 || exit 1; \
		test -s $(VIEWS)/wue_$$mode.sdc || exit 1; \
	done
	for corner in slow fast; do \
		WUE_CORNER=$$corner $(VIEWS_ENV) $(VIEWS_OPENROAD) > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	openroad -no_init -no_splash -exit -python scripts/vt_mix.py $(ECO_RESULTS)/6_final.odb > $(VIEWS)/vt_cells_closed.txt
	openroad -no_init -no_splash -exit -python scripts/vt_mix.py $(VIEWS_RESULTS)/6_final.odb > $(VIEWS)/vt_cells_recovered.txt
	openroad -no_init -no_splash -exit -python scripts/check_spares.py $(VIEWS_RESULTS)/6_final.odb \
		--list $(VIEWS)/wue_spares.csv > $(VIEWS)/spares.txt
	ls -l $(VIEWS)

# sign-off
# Rebuilds the block from its sources through the ECO and leakage recovery,
# writes the hand-off views, then runs the sign-off command with the release
# bars on the closed and the recovered block side by side, and the project's
# own checks, and fails if any fails. The release bars compare the figures
# with runs/signoff.csv, which a run with --record writes.
signoff:
	rm -rf $(FLOW_WORK) $(VIEWS)
	$(ORFS) finish
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory recover
	$(MAKE) --no-print-directory views
	status=0; \
	signoff run signoff/wue.toml --release -D flow=$(FLOW_WORK) > $(FLOW_WORK)/signoff_wue.log 2>&1 & closed=$$!; \
	signoff run signoff/wue_recovered.toml --release -D flow=$(FLOW_WORK) > $(FLOW_WORK)/signoff_wue_recovered.log 2>&1 & recovered=$$!; \
	$(MAKE) --no-print-directory own-checks CHECKS_ODB=$(RECOVERED_RESULTS)/6_final.odb \
		CHECKS_VT_BEFORE=$(ECO_RESULTS)/6_final.odb || status=1; \
	wait $$closed || status=1; \
	wait $$recovered || status=1; \
	cat $(FLOW_WORK)/signoff_wue.log $(FLOW_WORK)/signoff_wue_recovered.log; \
	exit $$status

# CI stops after global placement, which is enough to hold the constraints,
# the floorplan and the scan chains.
FLOW_PLACED ?= $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan:
	openroad -no_init -exit -no_splash -python scripts/check_floorplan.py \
		--results $(FLOW_RESULTS) --placed $(FLOW_PLACED)
	openroad -no_init -exit -no_splash -python scripts/check_spares.py $(FLOW_PLACED)

flow-checks:
	for mode in flow func shift; do \
		WUE_MODE=$$mode WUE_SDC=$(CURDIR)/constraints/wue.sdc FLOW_PLACED=$(FLOW_PLACED) \
			openroad -no_init -exit -no_splash flow/checks.tcl > $(FLOW_LOGS)/checks_$$mode.log 2>&1 \
			|| { grep -e FAIL -e failed $(FLOW_LOGS)/checks_$$mode.log; exit 1; }; \
		echo "flow checks passed in mode $$mode"; \
	done

ci-flow:
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory flow-checks check-floorplan
	signoff run signoff/wue.toml --early $(FLOW_PLACED)
