FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/wue/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/wue/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# add DFFHQx4, the one flop with no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)'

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

# hand-off views
# Each corner's Liberty and SPEF are written in a session of their own,
# because a session with both corners gives the fast model slow delays.
VIEWS = $(CURDIR)/build/views
VIEWS_ENV = WUE_RESULTS=$(FLOW_RESULTS) WUE_VIEWS=$(VIEWS) WUE_SDC=$(CURDIR)/constraints/wue.sdc \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_OPENROAD = openroad -threads 8 -no_init -no_splash -exit $(CURDIR)/flow/views.tcl

views:
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/wue.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/wue.v
	$(VIEWS_ENV) $(VIEWS_OPENROAD) > $(VIEWS)/views.log 2>&1
	for corner in slow fast; do \
		WUE_CORNER=$$corner $(VIEWS_ENV) $(VIEWS_OPENROAD) > $(VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done
	ls -l $(VIEWS)

# sign-off
# Rebuilds the block from its sources, then runs the sign-off command and
# the project's own checks, and fails if either fails.
signoff:
	rm -rf $(FLOW_WORK) $(VIEWS)
	$(ORFS) finish
	$(MAKE) --no-print-directory views
	status=0; \
	signoff run signoff/wue.toml || status=1; \
	if $(MAKE) --no-print-directory -n own-checks > /dev/null 2>&1; then \
		$(MAKE) --no-print-directory own-checks || status=1; \
	fi; \
	exit $$status

# CI stops after global placement, which is enough to hold the constraints,
# the floorplan and the scan chains.
FLOW_PLACED ?= $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan:
	openroad -no_init -exit -no_splash -python scripts/check_floorplan.py \
		--results $(FLOW_RESULTS) --placed $(FLOW_PLACED)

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
