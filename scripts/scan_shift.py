#!/usr/bin/env python3
import glob
import json
import os
import random
import re
import subprocess
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/pampero_ldc/3_scan.v"
chains_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(netlist), "scan_chains.json")
out = "build/scan_shift"
cell_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
extra_bits = 64


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


for path in (netlist, chains_path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
os.makedirs(out, exist_ok=True)
with open(chains_path) as file:
    chains = json.load(file)["chains"]
if len(chains) != 16:
    fail(f"{len(chains)} chains, 16 expected")

# CELL MODELS
# The PDK models only its RVT cells. The LVT and SLVT cells share their function, so renamed copies
# stand in for them at run time.
models = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
if not models:
    fail(f"no cell models in {cell_dir}")
cell_files = list(models)
for flavour in ("L", "SL"):
    path = os.path.join(out, f"cells_{flavour}.v")
    with open(path, "w") as copy:
        for model in models:
            with open(model) as source:
                copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read()))
    cell_files.append(path)

# TESTBENCH
# Bit j enters before edge j+1 and leaves scan_out after edge j+length, inverted once per stage, as
# the bit xor the chain parity.
random.seed(1)
length = max(chain["length"] for chain in chains)
cycles = length + extra_bits
patterns = [[random.randint(0, 1) for _ in range(cycles)] for _ in chains]
lines = ["`timescale 1ns/1ps", "module ldc_scan_shift_tb;", "  reg clk = 1'b0;", "  reg [15:0] scan_in = 16'd0;",
         "  wire [15:0] scan_out;", "  integer errors = 0;", "  integer cycle;"]
for index, chain in enumerate(chains):
    bits = "".join(str(bit) for bit in reversed(patterns[index]))
    lines.append(f"  reg [{cycles - 1}:0] pattern_{index} = {cycles}'b{bits};")
lines += [
    "  pampero_ldc dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),",
    "    .map_data(128'd0), .map_valid(1'b0), .m_axi_arready(1'b0), .m_axi_rdata(128'd0), .m_axi_rresp(2'd0),",
    "    .m_axi_rlast(1'b0), .m_axi_rvalid(1'b0), .m_axi_awready(1'b0), .m_axi_wready(1'b0), .m_axi_bresp(2'd0),",
    "    .m_axi_bvalid(1'b0), .pt_in(384'd0));",
    "  always #2.5 clk = ~clk;",
    "  initial begin",
    f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
]
for index in range(len(chains)):
    lines.append(f"      scan_in[{index}] = pattern_{index}[cycle];")
lines.append("      @(posedge clk);")
lines.append("      #1;")
for index, chain in enumerate(chains):
    lag = chain["length"]
    parity = chain["inversion_parity"]
    lines.append(f"      if (cycle >= {lag - 1} && scan_out[{index}] !== (pattern_{index}[cycle - {lag - 1}] ^ 1'b{parity})) begin")
    lines.append("        errors = errors + 1;")
    lines.append(f"        if (errors < 10) $display(\"chain {index} cycle %0d: scan_out %b\", cycle, scan_out[{index}]);")
    lines.append("      end")
lines += [
    "    end",
    "    if (errors == 0) $display(\"SCAN SHIFT PASS\");",
    "    else $display(\"SCAN SHIFT FAIL: %0d mismatches\", errors);",
    "    $finish;",
    "  end",
    "endmodule",
]
bench = os.path.join(out, "ldc_scan_shift_tb.v")
with open(bench, "w") as file:
    file.write("\n".join(lines) + "\n")

# RUN
simulation = os.path.join(out, "sim")
compile_command = ["iverilog", "-g2012", "-o", simulation, "-s", "ldc_scan_shift_tb", bench, netlist,
                   *sorted(glob.glob("rtl/models/*.sv")), *cell_files]
result = subprocess.run(compile_command, capture_output=True, text=True)
errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
if result.returncode != 0 or errors:
    print(result.stderr[-3000:])
    fail("the netlist did not compile")
result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True, timeout=1800)
print(result.stdout[-2000:])
if "SCAN SHIFT PASS" not in result.stdout:
    fail("a chain did not shift its pattern")
print(f"{len(chains)} chains of up to {length} flops shift {cycles} bits each")
