# BACK END
# This file is read ahead of flow.mk, so the names that both use get their values here too.
FLOW_OUT ?= build/pampero_ldc
OPENROAD ?= openroad
KLAYOUT ?= klayout
BACKEND_LOGS := build/backend
BACKEND_THREADS := 6
ROUTE_ITERATIONS ?= 64
# Own sign-off scripts, run after the signoff command
SIGNOFF_SCRIPTS ?= scripts/check_floorplan.py scripts/check_targets.py

.PHONY: scan cts route finish gds signoff

scan: $(FLOW_OUT)/3_scan.odb
cts: $(FLOW_OUT)/4_cts.odb
route: $(FLOW_OUT)/5_2_route.odb
finish: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT)/3_scan.odb: flow/scan.py $(FLOW_OUT)/3_place.odb
	mkdir -p $(BACKEND_LOGS)
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(BACKEND_THREADS) $(OPENROAD) -python -exit flow/scan.py > $(BACKEND_LOGS)/3_scan.log 2>&1 \
	  || { rm -f $@; tail -20 $(BACKEND_LOGS)/3_scan.log; exit 1; }
	grep -E "^(swapped|chain)" $(BACKEND_LOGS)/3_scan.log

$(FLOW_OUT)/4_cts.odb: flow/cts.tcl constraints/pampero_ldc.flow.sdc $(FLOW_OUT)/3_scan.odb
	mkdir -p $(BACKEND_LOGS)
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(BACKEND_THREADS) $(OPENROAD) -no_init -exit flow/cts.tcl > $(BACKEND_LOGS)/4_cts.log 2>&1 \
	  || { rm -f $@; tail -20 $(BACKEND_LOGS)/4_cts.log; exit 1; }
	grep -E "^(tree built|setup repaired|hold repaired|placed|cells) " $(BACKEND_LOGS)/4_cts.log

$(FLOW_OUT)/5_2_route.odb: flow/route.tcl constraints/pampero_ldc.flow.sdc $(FLOW_OUT)/4_cts.odb
	mkdir -p $(BACKEND_LOGS)
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(BACKEND_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(OPENROAD) -no_init -exit flow/route.tcl > $(BACKEND_LOGS)/5_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(BACKEND_LOGS)/5_route.log; exit 1; }
	grep -E "^(global route|detailed route)" $(BACKEND_LOGS)/5_route.log

$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds &: flow/finish.tcl $(FLOW_OUT)/5_2_route.odb
	mkdir -p $(BACKEND_LOGS)
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(BACKEND_THREADS) KLAYOUT=$(KLAYOUT) $(OPENROAD) -no_init -exit flow/finish.tcl \
	  > $(BACKEND_LOGS)/6_finish.log 2>&1 \
	  || { rm -f $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds; tail -20 $(BACKEND_LOGS)/6_finish.log; exit 1; }

# SIGN-OFF
# The verdict's exit code is kept while the own scripts still run.
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -D flow_out=$(FLOW_OUT) -j $(BACKEND_THREADS); status=$$?; \
	for script in $(SIGNOFF_SCRIPTS); do $(PYTHON) $$script $(FLOW_OUT)/6_final.odb || status=1; done; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) scan-shift || status=1; \
	exit $$status
