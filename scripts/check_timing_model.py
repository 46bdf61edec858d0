#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

INPUTS = ["map_valid", "map_data[64]", "m_axi_rdata[5]", "m_axi_rvalid", "m_axi_bvalid", "pt_in[7]", "pt_in[383]",
          "rst_n"]
OUTPUTS = ["map_ready", "map_done", "m_axi_arvalid", "m_axi_wdata[3]", "m_axi_awaddr[20]", "pt_out[7]", "pt_out[383]"]


def fail(message):
    print(f"MODEL CHECK FAIL: {message}")
    sys.exit(1)


# LIBERTY MODEL
def read_model(path):
    with open(path) as file:
        text = file.read()
    if not re.search(r'cell\s*\(\s*"?pampero_ldc"?\s*\)', text):
        fail(f"{path} has no cell pampero_ldc")
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        body = block_at(text, match.end() - 1)
        arcs = {}
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = block_at(body, timing.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if kind is None:
                fail(f"{path}: a timing group of {match[1]} has no timing_type")
            for table in re.finditer(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{", group):
                arcs[(kind[1], table[1])] = first_value(block_at(group, table.end() - 1), path, match[1])
        pins[match[1]] = arcs
    return pins


def block_at(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    fail("unbalanced braces in the model")


def first_value(table, path, pin):
    values = re.search(r'values\("([^"]+)"', table)
    if values is None:
        fail(f"{path}: a table of {pin} has no values")
    return float(values[1].split(",")[0])


def first_load(path):
    with open(path) as file:
        match = re.search(r"variable_1\s*:\s*total_output_net_capacitance;\s*index_1\(\"([^\",]+)", file.read())
    if match is None:
        fail(f"{path}: no output load template")
    return float(match[1])


# BLOCK TIMING
# The block is timed with the model SDC, zero port delays and the first load index of the model,
# so each figure reads straight off the first entry of a table.
SESSION = """
set corner {corner}
read_db {flow_out}/6_final.odb
source flow/handoff/libraries.tcl
sta::network_changed
read_spef {spef}
read_sdc {sdc}
set inputs [get_ports {{{inputs}}}]
set outputs [get_ports {{{outputs}}}]
set_input_delay 0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk $outputs
set_load {load} $outputs

proc figure {{port kind field args}} {{
  sta::redirect_string_begin
  report_checks {{*}}$args -format json
  set text [sta::redirect_string_end]
  if {{[regexp [format {{"%s": ([-+0-9.eE]+)}} $field] $text -> value]}} {{
    puts "FIGURE $port $kind [expr {{$value * 1e12}}]"
  }}
}}
foreach port $inputs {{
  set name [get_full_name $port]
  foreach edge {{rise fall}} {{
    figure $name setup_$edge slack -${{edge}}_from $port -path_delay max
    figure $name hold_$edge slack -${{edge}}_from $port -path_delay min
  }}
}}
foreach port $outputs {{
  set name [get_full_name $port]
  foreach edge {{rise fall}} {{
    figure $name max_$edge data_arrival_time -${{edge}}_to $port -path_delay max
    figure $name min_$edge data_arrival_time -${{edge}}_to $port -path_delay min
  }}
}}
puts "SESSION DONE"
"""


def block_figures(arguments, load):
    script = SESSION.format(corner=arguments.corner, flow_out=arguments.flow_out, spef=arguments.spef,
                            sdc=arguments.sdc, inputs=" ".join(INPUTS), outputs=" ".join(OUTPUTS), load=load)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", file.name],
                                capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(file.name)
    if result.returncode != 0 or "SESSION DONE" not in result.stdout:
        print(result.stdout[-3000:], result.stderr[-3000:])
        fail("the block's timing session did not finish")
    figures = {}
    for line in result.stdout.splitlines():
        if line.startswith("FIGURE "):
            _, port, kind, value = line.split()
            try:
                figures[(port, kind)] = float(value)
            except ValueError:
                fail(f"unread figure: {line}")
    return figures


parser = argparse.ArgumentParser(description="compares a Liberty timing model with the routed block's timing")
parser.add_argument("--flow-out", required=True)
parser.add_argument("--corner", required=True, choices=("slow", "typical", "fast"))
parser.add_argument("--model", required=True, help="late model")
parser.add_argument("--early-model", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
arguments = parser.parse_args()

# LIBERTY READ
# Both models must load in OpenSTA without an error or a warning, since the top reads them there.
with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
    file.write(f"read_liberty {arguments.model}\nread_liberty {arguments.early_model}\nputs \"MODELS READ\"\n")
try:
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", file.name],
                            capture_output=True, text=True, timeout=600)
finally:
    os.unlink(file.name)
if result.returncode != 0 or "MODELS READ" not in result.stdout or re.search(r"\b(Error|WARNING|STA-\d+)", result.stdout):
    print(result.stdout[-3000:], result.stderr[-3000:])
    fail("OpenSTA does not read the models cleanly")

models = {"late": read_model(arguments.model), "early": read_model(arguments.early_model)}
load = first_load(arguments.model)
if first_load(arguments.early_model) != load:
    fail("the late and the early model have different load tables")
block = block_figures(arguments, load)

# COMPARISON
# Setup is read from the late model and hold from the early one, as the top reads them. Both carry the
# block's derates but not its uncertainty. Output arcs are underated, and compared after the top's
# derates.
with open(arguments.sdc) as file:
    sdc = file.read()


def sdc_number(pattern, what):
    match = re.search(pattern, sdc, re.M)
    if match is None:
        fail(f"no {what} in {arguments.sdc}")
    return float(match[1])


period = sdc_number(r"^create_clock .*-period\s+(\S+)", "clock period")
uncertainty = {"setup": sdc_number(r"^set_clock_uncertainty\s+-setup\s+(\S+)", "setup uncertainty"),
               "hold": sdc_number(r"^set_clock_uncertainty\s+-hold\s+(\S+)", "hold uncertainty")}
derate = {}
for side in ("early", "late"):
    cell = sdc_number(rf"^set_timing_derate\s+-{side}\s+(\S+)\s+-cell_delay\s*$", f"{side} cell derate")
    net = sdc_number(rf"^set_timing_derate\s+-{side}\s+(\S+)\s+-net_delay\s*$", f"{side} net derate")
    if cell != net:
        fail(f"{side} cell and net derates differ, so an output arc cannot be derated as a whole")
    derate[side] = cell


def block_value(port, kind):
    value = block.get((port, kind))
    if value is None:
        return None
    check = kind.split("_")[0]
    if check == "setup":
        return period - value - uncertainty["setup"]
    if check == "hold":
        return -value - uncertainty["hold"]
    return value


def model_value(port, kind, edge):
    side = "late" if kind in ("setup", "max") else "early"
    arcs = models[side].get(port, {})
    if kind in ("setup", "hold"):
        return arcs.get((f"{kind}_rising", f"{edge}_constraint"))
    value = arcs.get(("rising_edge", f"cell_{edge}"))
    return None if value is None else value * derate[side]


rows = []
for port in INPUTS:
    for check in ("setup", "hold"):
        for edge in ("rise", "fall"):
            rows.append((port, f"{check} {edge}", model_value(port, check, edge), block_value(port, f"{check}_{edge}")))
for port in OUTPUTS:
    for side in ("max", "min"):
        for edge in ("rise", "fall"):
            rows.append((port, f"clock to out {side} {edge}", model_value(port, side, edge),
                         block_value(port, f"{side}_{edge}")))

misses = 0
print(f"{'port':18} {'figure':22} {'model':>9} {'block':>9} {'diff':>7}   ({arguments.corner} corner, ps)")
for port, figure, modelled, timed in rows:
    if modelled is None or timed is None:
        print(f"{port:18} {figure:22} {'missing' if modelled is None else modelled:>9} "
              f"{'missing' if timed is None else timed:>9}")
        misses += 1
        continue
    difference = modelled - timed
    mark = "" if abs(difference) <= arguments.tolerance else "  over tolerance"
    misses += bool(mark)
    print(f"{port:18} {figure:22} {modelled:9.1f} {timed:9.1f} {difference:7.1f}{mark}")
if misses:
    fail(f"{misses} of {len(rows)} figures missing or off by more than {arguments.tolerance} ps")
print(f"MODEL CHECK PASS: {len(rows)} figures within {arguments.tolerance} ps ({arguments.model}, "
      f"{arguments.early_model}, {arguments.corner} corner)")
