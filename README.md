# Pampero-LDC

Pampero-LDC is the lens-distortion correction engine of a camera ISP. It warps
one 12-bit image plane per pass by backward mapping with bilinear
interpolation, at three output pixels per cycle (``LANES`` = 3) on one
1.125 GHz clock. Source tiles come over an AXI4 read master into a scheduled
pixel cache of 32 tile slots that does not miss, and output lines leave over
an AXI4 write master. A 384-bit pass-through bus crosses the block in two
register stages. The block is flat on ASAP7, with sixteen fakeregfile_128x64
cache banks and two fakeregfile_64x64 line buffers.

<img src="runs/pampero_ldc_floorplan.png" width="360" alt="placed floorplan of run closing-b: two rows of eight cache banks, the two line buffers at the south edge, cells grey">

The picture is the placed database of run closing-b: the north band
(fetcher and loader), the north bank row, the centre band (crossbar), the
south bank row and the south band (interpolators, line buffers and AXI4
write), with the pass-through strips along the west and east edges.

## Status

The design is **not signed off**. The closing run closing-b took the
three-lane design from a clean clone to GDS and through the whole sign-off
(`make signoff`, both modes, every check) and ended in SIGNOFF FAIL with 23
checks passed. Two stay open in `signoff/pending` with their figures and
causes: `slack` (setup -7.7 ps at SS on 2 of 23,621 endpoints) and
`electrical` (54 scan_en pins over the 320 ps slew limit at SS). The checks
`ir` and `clocks` failed in that run only because their pending rows still
stood. Both are met (static drop 1.81%, port registers within 35.9 ps of
the mean, clock pin slew 59.2 ps) and their rows are removed. The project's
own scripts passed on the final database. `signoff run --release` was run on
the same database (see Release).

The figures below come from run closing-b on the commits given in
`runs/closing_run.rst` (routed database from c3438a8; the RTL is that of
commit ee7aa81, the RTL freeze at three lanes) unless the run column says
otherwise. Runs are listed in `runs/runs.csv`, with records in `runs/*.rst`.
The outline is frozen with the RTL: die 150.012 x 179.28 um (26,894 um2),
core 145.692 x 174.96 um.

| target | value | measured | run |
|---|---|---|---|
| throughput per lane (`pixels_per_kcycle / lanes`) | at least 970 | 985.3 (2,956 at three lanes) | closing-b sign-off bench; CI at 1e1ae15 |
| bench runs | all pass | 12 of 12 (also 12 of 12 at four lanes, by hand) | closing-b sign-off |
| coverage, lines / branches | 90% / 90% | 99.75% / 98.56% | closing-b sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | closing-b sign-off |
| read latency L0 to C | 5 cycles | 5 (RTL assertion in every bench run, and the sign-off's rtl proof) | closing-b |
| lane count | 4 planned, 3 after trial synthesis | 3: 53,510 cells flat against 55,613 at four lanes | synth-l3, synth-l4 |
| utilization at the start | 48% | 48.0% | closing-b, `scripts/check_floorplan.py` |
| height over width | 1.0 to 1.3 | 1.195 (die 150.012 x 179.28 um) | closing-b |
| die area | at most 27,542 um2 | 26,894 um2 | closing-b sign-off (goals) |
| SLVT share of cells | at most 32% | 5.1% of 59,523 cells | closing-b, `scripts/check_targets.py` |
| pass-through stages | exactly 2 on each bit | 384 of 384 in the final database | closing-b, `scripts/check_targets.py` |
| pin edges, pt bit heights, channels, layers | as planned | all met | closing-b, `scripts/check_floorplan.py` |
| cells | about 49,000 | 53,695 synthesized, 54,238 placed, 59,523 in the final database | closing-b |
| setup, extracted, 5% OCV, both modes | no negative slack | -7.7 ps at SS in func on 2 endpoints (TNS -12 ps); shift +2.50 ns | closing-b sign-off |
| hold, extracted, 5% OCV, both modes | no negative slack | +0.06 ps at FF, +8.4 ps at TT, +9.5 ps at SS | closing-b sign-off |
| port registers' clock | within 44.45 ps of the mean arrival | 35.9 ps | closing-b sign-off |
| clock pin slew at TT | at most 60 ps | 59.2 ps | closing-b sign-off |
| clock insertion and skew | figures | mean register arrival 297 ps at SS, 222 at TT, 182 at FF; skew 84 ps | closing-b sign-off |
| slew | Liberty's and the SDC's | 54 pins over 320 ps at SS (worst 356 ps), 64 at TT, 87 at FF, all scan_en at clock gate SE pins | closing-b sign-off |
| static IR drop | 3% per rail | VDD 1.81% (12.7 mV), VSS 1.65% (11.6 mV) | closing-b sign-off |
| routing, DRC, LVS | clean | 0 router violations (577,759 um, 720,852 vias); `drc` and `lvs` pass (the deck on the sampled windows; the SRAMs are black boxes) | closing-b sign-off |
| power on the workload | figure | 191.9 mW, 165.4 mW of it in the SRAMs' Liberty views (estimate) | closing-b sign-off |
| control outputs after reset | never unknown | none unknown in 64 cycles | `make xcheck` in closing-b |
| scan shift through every chain | 16 chains shift | 16 chains of up to 659 flops shift 723 bits each, inversion as recorded | `make scan-shift` on closing-b's final netlist |

### Release

Release 1.0 is tagged `v1.0` in this repository. Its RTL, constraints and
flow scripts are those of commit c3438a8, on which the last `make signoff`
call of closing-b ran; the later commits change documents, run records and
the pending list only. `signoff run --release` on closing-b's final database
gave SIGNOFF FAIL with 26 checks passed and `slack` and `electrical` failed (the release bars allow nothing open). The release is therefore not signed off, and the hand-off
views (`make handoff`, 10.5 minutes at `-j2` on that database) carry the two
open items, which `doc/integration.rst` lists.

### Closed

- Three lanes: RTL, reference model, map compiler, cases and bench take
  both lane counts, and the review of the change (R3-1 to R3-8 in
  `doc/design_review.rst`) is answered with tests.
- Clock tree: clock gates split by location, strip trees for the
  pass-through registers, subtree and branch matching (`doc/plan.rst`,
  Clock tree). The sign-off's `clocks` check passes.
- Power grid: 10.8 um M8 and M9 mesh and generated supply points; `ir`
  passes at 1.81%.
- Hold at every corner and mode, routing, DRC, LVS, equivalence, the RTL
  proof, gate-level simulation, power and every other check but the two
  below.

### Open

- Setup misses by 7.7 ps at SS on two endpoints: the bank address
  stage's collision register and the L0 clock gate's enable. Global-route
  repair stopped at -14.9 ps and the routed ECO (Vt swaps only) at -7.7 ps.
  The first path loses 110 ps to skew between a gated launch register and
  an ungated capture register, so the next fix is in the clock tree (or a
  pipeline stage in the RTL, which needs a new freeze).
- 54 scan_en pins over the slew limit at SS (87 at FF). The split clock
  gates added 1,018 SE pins to the scan_en tree, which is buffered on
  global-route parasitics without margin. The fix is slew margin in the
  global-route stage's repair.
- A trial after the release (grt-margin in `runs/closing_run.rst`) repaired
  at global route with 20% slew and 10 ps setup margin and left setup at
  -2.1 ps on one endpoint and 9 pins over the slew limit at FF only. That
  change is committed after release 1.0 and has not had a clean run yet.
- The routed ECO changes Vt flavours only. Buffers added after detailed
  route made the router crash or strip wires (runs eco-e and closing-b's
  first sign-off), so buffer insertion stays with global route.
- The surviving mutant `u_slot_table.accept_due` changes no port in any
  legal AXI4 sequence (`doc/testbench.rst`).
- The SRAM views are typical only and the SRAMs have no layout, so every
  figure through them is an estimate, and DRC and LVS take them as their
  LEF pins. The DRC deck runs on the windows that the sign-off samples.
- The style suggestions for `rtl/`, `flow/` and `constraints/` from the last
  reading were not applied, because a change there would need the closing
  run again.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | plan (floorplan and clocking), interface, integration notes, design review, slot protocol note, testbench note |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | self-checking top-level testbench and the four-state start-up bench |
| `model/` | Python reference model, map compiler, case generator and their tests; Murphi models |
| `tests/cases/` | bench cases written by `model/gen_cases.py` (three lanes in `tests/cases/lanes3`) |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/`, `mk/` | OpenROAD and Yosys stages under make, OpenDB scripts for floorplan, pins, clock gates, scan and the clock tree, and the hand-off views |
| `scripts/` | the project's checks of targets that `signoff` does not measure, the clock report and the supply-point generator |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only its verdict SIGNOFF PASS counts as signed off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, rumur, Python 3 with numpy
and pytest, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `.ci/run` installs the packages that CI uses (pytest, numpy,
make, rsync); `make model` also needs Debian's rumur.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it, 16 minutes at commit f6f316e in a fresh clone): model tests and the case check, the four-state start-up check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, `scripts/check_floorplan.py`, `scripts/check_targets.py` and `signoff run --early` on the placed database |
| `make synth floorplan place` | the flow up to the placed database in `build/pampero_ldc/` |
| `make scan cts groute route eco finish` | the back end: clock gate split and scan chains, clock tree, global route with repair, detailed route (12 threads, about 27 GB), Vt-swap repair on the routed database, fill and GDS |
| `make signoff` | the whole flow to GDS, the full sign-off run, then the project's checks on the final database: supply points, floorplan, targets, start-up, scan shift and the clock report (about 2 hours at 8, 6 and 12 threads for closing-b, detailed route 41 minutes) |
| `make handoff` | the views for the ISP top from the final database into `build/handoff` (LEF, Liberty per corner, SPEF, netlists, SDC, scan table; 13 minutes at `-j2` on backend-3's database) |
| `make model` | the Murphi models at three and four lanes (outside CI, about ten minutes) |
| `make cases` | regenerates `tests/cases/` for both lane counts |
| `make xcheck` | the four-state start-up simulation alone |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make clock-report` | register clock arrival by group, SRAM clocks and clock gates on the final database |
