# IMPLEMENTATION FLOW
FLOW_OUT ?= build/pampero_ldc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
NUM_THREADS ?= 8
export NUM_THREADS

.PHONY: synth floorplan place flow-ci

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
place: $(FLOW_OUT)/3_place.odb
flow-ci: place

$(FLOW_OUT)/1_synth.v: $(call content,synth,flow/synth.tcl $(RTL_FILES))
	mkdir -p $(FLOW_OUT)/logs
	FLOW_OUT=$(FLOW_OUT) RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(FLOW_OUT)/logs/1_synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_OUT)/logs/1_synth.log; exit 1; }
	grep -A3 "^cells " $(FLOW_OUT)/logs/1_synth.log

$(FLOW_OUT)/2_floorplan.odb: $(call content,floorplan,flow/floorplan.py flow/pdn.tcl) $(FLOW_OUT)/1_synth.v
	FLOW_OUT=$(FLOW_OUT) $(OPENROAD) -python -exit flow/floorplan.py > $(FLOW_OUT)/logs/2_floorplan.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_OUT)/logs/2_floorplan.log; exit 1; }

$(FLOW_OUT)/3_place.odb: $(call content,place,flow/place.tcl flow/layout_image.py constraints/pampero_ldc.flow.sdc) $(FLOW_OUT)/2_floorplan.odb
	FLOW_OUT=$(FLOW_OUT) $(OPENROAD) -no_init -exit flow/place.tcl > $(FLOW_OUT)/logs/3_place.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_OUT)/logs/3_place.log; exit 1; }
	$(KLAYOUT) -zz -r flow/layout_image.py -rd def_file=$(FLOW_OUT)/3_place.def -rd png_file=$(FLOW_OUT)/reports/3_place.png
	grep -E "^(tns|wns|cells|Design area)" $(FLOW_OUT)/logs/3_place.log
