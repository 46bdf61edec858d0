# PROJECT CHECKS
XCHECK_OUT := build/xcheck
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck

# Icarus cannot read the RTL as written, so Yosys elaborates it to plain Verilog first. The
# registers keep their X start, which the check needs.
xcheck:
	mkdir -p $(XCHECK_OUT)
	yosys -q -l $(XCHECK_OUT)/elaborate.log -p "read_liberty -lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	  read_liberty -lib $(LIB_DIR)/fakeregfile_128x64.lib; read_liberty -lib $(LIB_DIR)/fakeregfile_64x64.lib; \
	  read_slang --ignore-assertions $(RTL_FILES); hierarchy -top pampero_ldc; proc; flatten; bwmuxmap; opt_clean; \
	  write_verilog -noattr $(XCHECK_OUT)/pampero_ldc_flat.v"
	iverilog -g2012 -o $(XCHECK_OUT)/sim -s ldc_startup_x_tb tb/ldc_startup_x_tb.v $(XCHECK_OUT)/pampero_ldc_flat.v \
	  rtl/models/*.sv $(CELL_MODEL) 2> $(XCHECK_OUT)/compile.log || { cat $(XCHECK_OUT)/compile.log; exit 1; }
	vvp -n $(XCHECK_OUT)/sim | tee $(XCHECK_OUT)/sim.log
	grep -q "^X CHECK PASS" $(XCHECK_OUT)/sim.log

# Scan shift on the final netlist
.PHONY: scan-shift
scan-shift: $(FLOW_OUT)/6_final.odb
	$(PYTHON) scripts/scan_shift.py $(FLOW_OUT)/6_final.v $(FLOW_OUT)/scan_chains.json

# The main testbench at four lanes, which the sign-off's bench check does not run (it takes the
# design at three lanes), and the four-lane faults that it must catch.
.PHONY: bench-lanes4
bench-lanes4:
	$(PYTHON) scripts/bench_lanes4.py --out build/bench_lanes4 --faults tests/bench/lanes4_faults.toml \
	  --threads $(NUM_THREADS)
