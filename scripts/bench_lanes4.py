#!/usr/bin/env python3
"""Run the main testbench at four lanes, and check that it catches the listed four-lane faults.

The sign-off's bench check runs the design as design.json gives it, at three lanes, and a bench
may not override the design's parameters. The RTL keeps a four-lane form (LANES = 4), whose issue
groups come from another branch of ldc_map_fetcher. This check copies the RTL into the build folder,
sets the default of LANES in pampero_ldc to 4, builds the testbench of design.json with Verilator at
-GLANES=4 (it then reads its cases from tests/cases) and runs every run that design.json lists.

With --faults FILE it also builds one copy for each fault of FILE, with that one line changed, and
requires that at least one run fails and that every run named in its caught_by fails. Builds run
side by side. The check fails on anything it cannot do: a missing tool or file, a line of the RTL
or of a fault that is not found exactly once, a failed build, a run that does not end, or a run
whose output it cannot read.

A run passes when it exits with 0, prints BENCH PASS as its last line before Verilator's closing
report (lines that start with '- '), and prints no BENCH FAIL, %Error or failed assertion.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANES_LINE = "  parameter int LANES = 3"
LANES_FOUR = "  parameter int LANES = 4"
RUN_SECONDS = 120


class CheckError(Exception):
    pass


def replace_once(path, old, new):
    lines = path.read_text().split("\n")
    hits = [i for i, line in enumerate(lines) if line == old]
    if len(hits) != 1:
        raise CheckError(f"{path}: line {old!r} found {len(hits)} times, expected once")
    if new == "":
        del lines[hits[0]]
    else:
        lines[hits[0]] = new
    path.write_text("\n".join(lines))
    return hits[0] + 1


def prepare(design, out, fault):
    """Copy the design's RTL into OUT/rtl, at four lanes, with FAULT applied if given."""
    if out.exists():
        shutil.rmtree(out)
    rtl = out / "rtl"
    rtl.mkdir(parents=True)
    copies = []
    for name in design["files"]:
        src = ROOT / name
        if not src.is_file():
            raise CheckError(f"design file {name} is missing")
        dst = rtl / src.name
        if dst.exists():
            raise CheckError(f"two design files are named {src.name}")
        shutil.copyfile(src, dst)
        copies.append(dst)
    top = rtl / f"{design['top']}.sv"
    if top not in copies:
        raise CheckError(f"no file {top.name} among the design files")
    replace_once(top, LANES_LINE, LANES_FOUR)
    note = "unchanged"
    if fault is not None:
        target = rtl / Path(fault["file"]).name
        if target not in copies:
            raise CheckError(f"fault {fault['name']}: {fault['file']} is not a design file")
        line = replace_once(target, fault["old"], fault["new"])
        note = f"{fault['file']} line {line}: {fault['old'].strip()!r} -> {fault['new'].strip() or '(removed)'!r}"
    return copies, note


def build(design, out, copies, threads):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set; the kit's flop and clock gate models are needed")
    cells = Path(flow_home) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not cells.is_file():
        raise CheckError(f"{cells} is missing")
    bench = design["bench"]
    models = sorted((ROOT / "rtl/models").glob("*.sv"))
    if not models:
        raise CheckError("no SRAM models in rtl/models")
    cmd = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads),
           "--top-module", bench["top"], "-GLANES=4", "-Mdir", str(out / "obj"), "-o", "sim"]
    if bench.get("timescale"):
        cmd += ["--timescale", bench["timescale"]]
    cmd += [str(ROOT / f) for f in bench["files"]] + [str(c) for c in copies]
    cmd += [str(m) for m in models] + [str(cells)]
    log = out / "build.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(cmd, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    except FileNotFoundError:
        raise CheckError("verilator is not on PATH")
    if result.returncode != 0 or not (out / "obj/sim").is_file():
        raise CheckError(f"the build failed (exit {result.returncode}); see {log}")


def judge(text, code):
    """Return (passed, reason) for one run's output."""
    lines = [line for line in text.splitlines() if line.strip()]
    body = [line for line in lines if not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in lines):
        first = next(line for line in lines if "BENCH FAIL" in line)
        return False, first.strip()
    for mark in ("%Error", "Assertion failed", "%Fatal"):
        if any(mark in line for line in lines):
            return False, next(line for line in lines if mark in line).strip()
    if code != 0:
        return False, f"exit {code}"
    if not body or body[-1].strip() != "BENCH PASS":
        return False, "the last line is not BENCH PASS"
    return True, "BENCH PASS"


def run_all(design, period_ns, out):
    results = {}
    for plusargs in design["bench"]["plusargs"]:
        args = plusargs.split()
        name = ",".join(a.lstrip("+") for a in args)
        short = name.split("=", 1)[1] if name.startswith("test=") and "," not in name else name
        log = out / f"{short}.log"
        try:
            done = subprocess.run([str(out / "obj/sim"), *args, f"+period_ns={period_ns}"], cwd=ROOT,
                                  capture_output=True, text=True, timeout=RUN_SECONDS)
            text, code = done.stdout + done.stderr, done.returncode
            passed, reason = judge(text, code)
        except subprocess.TimeoutExpired as err:
            text = (err.stdout or b"").decode(errors="replace") if isinstance(err.stdout, bytes) else (err.stdout or "")
            passed, reason = False, f"no end within {RUN_SECONDS} s"
        log.write_text(text)
        results[short] = (passed, reason)
    return results


def check_one(design, period_ns, out, fault, threads):
    copies, note = prepare(design, out, fault)
    build(design, out, copies, threads)
    return note, run_all(design, period_ns, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/bench_lanes4")
    parser.add_argument("--faults", help="TOML list of faults that the four-lane runs must catch")
    parser.add_argument("--threads", type=int, default=8, help="threads in all, shared by the builds")
    opts = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    if not design.get("bench") or not design["bench"].get("plusargs"):
        print("BENCH LANES4 FAIL: design.json lists no bench runs")
        return 1
    period_ns = design["clocks"][0]["period_ns"]
    faults = []
    if opts.faults:
        faults = tomllib.loads((ROOT / opts.faults).read_text()).get("fault", [])
        if not faults:
            print(f"BENCH LANES4 FAIL: {opts.faults} lists no fault")
            return 1
    out = ROOT / opts.out
    out.mkdir(parents=True, exist_ok=True)
    jobs = [("unchanged", None)] + [(f["name"], f) for f in faults]
    threads = max(1, opts.threads // len(jobs))

    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        futures = {name: pool.submit(check_one, design, period_ns, out / name, fault, threads)
                   for name, fault in jobs}
    errors = 0
    for name, fault in jobs:
        try:
            note, results = futures[name].result()
        except CheckError as err:
            print(f"{name}: cannot run: {err}")
            errors += 1
            continue
        print(f"{name} ({note})")
        for run, (passed, reason) in results.items():
            print(f"  {run:14s} {'pass' if passed else 'FAIL'}  {reason}")
        failed = [run for run, (passed, _) in results.items() if not passed]
        if fault is None:
            if failed:
                print(f"  -> {len(failed)} of {len(results)} runs fail at four lanes")
                errors += 1
            else:
                print(f"  -> {len(results)} of {len(results)} runs pass at four lanes")
        else:
            wanted = fault.get("caught_by", [])
            unknown = [run for run in wanted if run not in results]
            missed = [run for run in wanted if run in results and run not in failed]
            if unknown:
                print(f"  -> caught_by names runs that design.json does not list: {', '.join(unknown)}")
                errors += 1
            elif not failed or missed:
                print(f"  -> NOT CAUGHT: {', '.join(missed) if missed else 'every run'} passed")
                errors += 1
            else:
                print(f"  -> caught by {len(failed)} of {len(results)} runs ({', '.join(failed)})")
    verdict = "PASS" if errors == 0 else "FAIL"
    print(f"BENCH LANES4 {verdict}: {len(jobs) - 1} faults listed, {errors} problems")
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
