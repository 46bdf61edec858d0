# BACK END
# Read ahead of flow.mk, so the names that both use are set here.
FLOW_OUT ?= build/pampero_ldc
OPENROAD ?= openroad
KLAYOUT ?= klayout
BACKEND_THREADS ?= 6
# Detailed routing needs about 25 GB and runs alone on most of the machine.
ROUTE_THREADS ?= 12
ROUTE_ITERATIONS ?= 64
GRT_ADJUST ?= 0.20
GRT_ADJUST_M2 ?= 0.30
# Project checks after the signoff command
SIGNOFF_SCRIPTS ?= scripts/check_floorplan.py scripts/check_targets.py

.PHONY: scan cts groute route eco eco-route finish gds signoff clock-report congestion-map clock-image

scan: $(FLOW_OUT)/3_scan.odb
cts: $(FLOW_OUT)/4_cts.odb
groute: $(FLOW_OUT)/5_1_grt.odb
route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/5_3_eco.odb
eco-route: $(FLOW_OUT)/5_4_eco_route.odb
finish: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT)/3_scan.odb: $(call content,scan,flow/scan.py flow/gate_split.tcl) $(FLOW_OUT)/3_place.odb
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(BACKEND_THREADS) $(OPENROAD) -python -exit flow/scan.py > $(FLOW_OUT)/logs/3_scan.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_OUT)/logs/3_scan.log; exit 1; }
	grep -E "^(swapped|chain)" $(FLOW_OUT)/logs/3_scan.log

$(FLOW_OUT)/4_cts.odb: $(call content,cts,flow/cts.tcl constraints/pampero_ldc.flow.sdc) $(FLOW_OUT)/3_scan.odb
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(BACKEND_THREADS) $(OPENROAD) -no_init -exit flow/cts.tcl > $(FLOW_OUT)/logs/4_cts.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_OUT)/logs/4_cts.log; exit 1; }
	grep -E "^(tree built|setup repaired|hold repaired|placed|cells) " $(FLOW_OUT)/logs/4_cts.log

$(FLOW_OUT)/5_1_grt.odb: $(call content,groute,flow/global_route.tcl constraints/pampero_ldc.flow.sdc) $(FLOW_OUT)/4_cts.odb
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(BACKEND_THREADS) GRT_ADJUST=$(GRT_ADJUST) GRT_ADJUST_M2=$(GRT_ADJUST_M2) \
	  $(OPENROAD) -no_init -exit flow/global_route.tcl > $(FLOW_OUT)/logs/5_1_grt.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_OUT)/logs/5_1_grt.log; exit 1; }
	grep -E "^global route" $(FLOW_OUT)/logs/5_1_grt.log

$(FLOW_OUT)/5_2_route.odb: $(call content,droute,flow/detail_route.tcl) $(FLOW_OUT)/5_1_grt.odb
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(ROUTE_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  $(OPENROAD) -no_init -exit flow/detail_route.tcl > $(FLOW_OUT)/logs/5_2_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_OUT)/logs/5_2_route.log; exit 1; }
	grep -E "^detailed route" $(FLOW_OUT)/logs/5_2_route.log

# Vt swaps on routed parasitics, with no change to the wires
ECO_ROUNDS ?= 8
# The ECO stages read the flow SDC with the port reference register that sign-off would pick on
# their input (flow/port_reference.tcl), in a session of its own at SS.
$(FLOW_OUT)/5_3_eco.odb: $(call content,eco,flow/eco.tcl flow/port_reference.tcl constraints/pampero_ldc.flow.sdc) \
    $(FLOW_OUT)/5_2_route.odb
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(ROUTE_THREADS) REFERENCE_INPUT=5_2_route.odb REFERENCE_SDC=$(FLOW_OUT)/5_3_eco.sdc \
	  $(OPENROAD) -no_init -exit flow/port_reference.tcl > $(FLOW_OUT)/logs/5_3_reference.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_OUT)/logs/5_3_reference.log; exit 1; }
	grep -E "^port reference" $(FLOW_OUT)/logs/5_3_reference.log
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(ROUTE_THREADS) ECO_ROUNDS=$(ECO_ROUNDS) GRT_ADJUST=$(GRT_ADJUST) GRT_ADJUST_M2=$(GRT_ADJUST_M2) \
	  ECO_SDC=$(FLOW_OUT)/5_3_eco.sdc $(OPENROAD) -no_init -exit flow/eco.tcl > $(FLOW_OUT)/logs/5_3_eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_OUT)/logs/5_3_eco.log; exit 1; }
	grep -E "^(routed|eco round)" $(FLOW_OUT)/logs/5_3_eco.log

# Cell ECO on the routed database: a change list (ECO_CHANGES, one change a line, read in round 1)
# and hold repair with delay cells, each round routed and extracted in a session of its own. Rounds
# run while a round gains hold and misses its targets, three at most; the last routed round is the
# stage's result. Pampero-LDC plan, Closure, Routed ECO stage.
ECO_CHANGES ?=
ECO_ROUTED_ROUNDS ?= 3
$(FLOW_OUT)/5_4_eco_route.odb: $(call content,eco_route,flow/eco_route.tcl flow/port_reference.tcl constraints/pampero_ldc.flow.sdc $(ECO_CHANGES)) \
    $(FLOW_OUT)/5_3_eco.odb
	rm -f $@ $(FLOW_OUT)/eco_round_*
	for round in $$(seq 1 $(ECO_ROUTED_ROUNDS)); do \
	  input=$$([ $$round = 1 ] && echo 5_3_eco.odb || echo eco_round_$$((round - 1)).odb); \
	  FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(ROUTE_THREADS) REFERENCE_INPUT=$$input REFERENCE_SDC=$(FLOW_OUT)/eco_round_$$round.sdc \
	    $(OPENROAD) -no_init -exit flow/port_reference.tcl > $(FLOW_OUT)/logs/5_4_reference_$$round.log 2>&1 \
	    || { rm -f $@; tail -20 $(FLOW_OUT)/logs/5_4_reference_$$round.log; exit 1; }; \
	  grep -E "^port reference" $(FLOW_OUT)/logs/5_4_reference_$$round.log; \
	  FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(ROUTE_THREADS) ECO_ROUND=$$round ECO_CHANGES=$(ECO_CHANGES) \
	    ECO_SDC=$(FLOW_OUT)/eco_round_$$round.sdc \
	    ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) GRT_ADJUST=$(GRT_ADJUST) GRT_ADJUST_M2=$(GRT_ADJUST_M2) \
	    $(OPENROAD) -no_init -exit flow/eco_route.tcl > $(FLOW_OUT)/logs/5_4_eco_route_$$round.log 2>&1 \
	    || { rm -f $@; tail -20 $(FLOW_OUT)/logs/5_4_eco_route_$$round.log; exit 1; }; \
	  grep -E "^(eco route round|pin hold fix)" $(FLOW_OUT)/logs/5_4_eco_route_$$round.log; \
	  status=$$(cat $(FLOW_OUT)/eco_round_$$round.status); echo "eco route round $$round: $$status"; \
	  [ "$$status" = continue ] || break; \
	done
	test -s $@

# A change list checked against the Vt-swapped routed database, with nothing changed:
# make eco-changes-check ECO_CHANGES=FILE
.PHONY: eco-changes-check
eco-changes-check: $(FLOW_OUT)/5_3_eco.odb
	test -n "$(ECO_CHANGES)" || { echo "ECO_CHANGES names no change list"; exit 1; }
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(BACKEND_THREADS) ECO_ROUND=1 ECO_CHANGES=$(ECO_CHANGES) ECO_CHECK_ONLY=1 \
	  ECO_SDC=$(FLOW_OUT)/5_3_eco.sdc \
	  $(OPENROAD) -no_init -exit flow/eco_route.tcl > $(FLOW_OUT)/logs/eco_changes_check.log 2>&1 \
	  || { grep -E "^Error" $(FLOW_OUT)/logs/eco_changes_check.log; exit 1; }
	grep -E "^eco route" $(FLOW_OUT)/logs/eco_changes_check.log

$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds &: $(call content,finish,flow/finish.tcl) $(FLOW_OUT)/5_4_eco_route.odb
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(BACKEND_THREADS) KLAYOUT=$(KLAYOUT) $(OPENROAD) -no_init -exit flow/finish.tcl \
	  > $(FLOW_OUT)/logs/6_finish.log 2>&1 \
	  || { rm -f $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds; tail -20 $(FLOW_OUT)/logs/6_finish.log; exit 1; }

# SIGN-OFF
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_ARGS ?=
# Keep the signoff exit code while the project checks run.
signoff: gds
	SUPPLY_DB=$(FLOW_OUT)/6_final.odb SUPPLY_CHECK=1 $(OPENROAD) -python -exit scripts/supply_points.py
	signoff run $(SIGNOFF_CONFIG) -D flow_out=$(FLOW_OUT) -j $(BACKEND_THREADS) $(SIGNOFF_ARGS); status=$$?; \
	for script in $(SIGNOFF_SCRIPTS); do $(PYTHON) $$script $(FLOW_OUT)/6_final.odb || status=1; done; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) mode-clocks || status=1; \
	$(MAKE) clock-report || status=1; \
	exit $$status

# Every flop clocked in every mode, one session a mode; MODE_DB=3_place.odb serves before the tree.
# tests/mode_clocks/shift_scan_en_held.sdc must fail it.
MODE_DB ?= 6_final.odb
MODE_SDCS ?= constraints/pampero_ldc.func.sdc constraints/pampero_ldc.shift.sdc
.PHONY: mode-clocks mode-clocks-bad
mode-clocks:
	status=0; for sdc in $(MODE_SDCS); do \
	  FLOW_OUT=$(FLOW_OUT) MODE_DB=$(MODE_DB) MODE_SDC=$$sdc $(OPENROAD) -no_init -exit scripts/mode_clocks.tcl \
	    > $(FLOW_OUT)/logs/mode_clocks_$$(basename $$sdc .sdc).log 2>&1 || status=1; \
	  grep -E "^(mode clocks|unclocked|Error)" $(FLOW_OUT)/logs/mode_clocks_$$(basename $$sdc .sdc).log || status=1; \
	done; exit $$status
mode-clocks-bad:
	! $(MAKE) --no-print-directory mode-clocks MODE_SDCS=tests/mode_clocks/shift_scan_en_held.sdc

# Clock arrival by register group
clock-report: $(FLOW_OUT)/6_final.odb
	FLOW_OUT=$(FLOW_OUT) NUM_THREADS=$(BACKEND_THREADS) CLOCK_DB=6_final.odb CLOCK_PARASITICS=extract \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(FLOW_OUT)/logs/clock_report.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/clock_report.log; exit 1; }
	grep -E "^(clock|  )" $(FLOW_OUT)/logs/clock_report.log

# Congestion map of the global route
congestion-map: $(FLOW_OUT)/5_1_grt.odb
	FLOW_OUT=$(FLOW_OUT) CONGESTION_OUT=$(FLOW_OUT)/reports/congestion NUM_THREADS=$(BACKEND_THREADS) \
	  GRT_ADJUST=$(GRT_ADJUST) GRT_ADJUST_M2=$(GRT_ADJUST_M2) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit scripts/congestion_map.tcl > $(FLOW_OUT)/logs/congestion_map.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/congestion_map.log; exit 1; }
	$(PYTHON) scripts/congestion_image.py $(FLOW_OUT)/reports/congestion $(FLOW_OUT)/reports/congestion.png

# Routed clock nets over the placement
clock-image: $(FLOW_OUT)/6_final.odb
	FLOW_OUT=$(FLOW_OUT) CLOCK_IMAGE=$(FLOW_OUT)/reports/clock_tree.png \
	  $(OPENROAD) -python -exit scripts/clock_image.py > $(FLOW_OUT)/logs/clock_image.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/clock_image.log; exit 1; }
	grep -E "^(clock nets|  |picture)" $(FLOW_OUT)/logs/clock_image.log

# Cells that the routed ECO stage added, over its routed layout
.PHONY: eco-image
eco-image: $(FLOW_OUT)/5_4_eco_route.odb
	FLOW_OUT=$(FLOW_OUT) ECO_IMAGE=$(FLOW_OUT)/reports/eco_cells.png \
	  $(OPENROAD) -python -exit scripts/eco_cells_image.py > $(FLOW_OUT)/logs/eco_image.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/eco_image.log; exit 1; }
	grep -E "^(added|masters|nets|picture)" $(FLOW_OUT)/logs/eco_image.log
