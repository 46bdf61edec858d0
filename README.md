# Pampero-LDC

Pampero-LDC is the lens-distortion correction engine of a camera ISP. It warps
one 12-bit image plane per pass by backward mapping with bilinear
interpolation, at four output pixels per cycle on one 1.125 GHz clock. Source
tiles come over an AXI4 read master into a scheduled pixel cache of 32 tile
slots that never misses, and output lines leave over an AXI4 write master. A
384-bit pass-through bus crosses the block in two register stages. The block
is flat on ASAP7, with sixteen fakeregfile_128x64 cache banks and two
fakeregfile_64x64 line buffers.

![routed layout](runs/pampero_ldc_routed.png)

## Status

The design is **not signed off**. Its first complete sign-off run (backend-3,
`signoff run signoff/pampero_ldc.toml`, both modes, every check) ended in
SIGNOFF FAIL, with 24 checks passed and four failed: `slack`, `clocks`,
`electrical` and `ir`. All four are listed in `signoff/pending` with their
figures. The figures below come from
run backend-3 (RTL of commit 0651914, flow scripts of commit eb1bc93, sign-off
configuration of commit 6e46e1d) and its sign-off run, unless the run column
says otherwise. Runs are listed in
`runs/runs.csv`, with records in `runs/*.rst`. The RTL is frozen at commit
0651914, and the outline with it: die 151.794 x 181.44 um, core 147.474 x
177.12 um.

| target | specification | measured | run |
|---|---|---|---|
| throughput per lane (`pixels_per_kcycle / lanes`) | at least 970 | 990 (3,961 at 4 lanes) | bench workload, CI at e9211aa |
| bench runs | all pass | 12 of 12 | CI at e9211aa |
| coverage, lines / branches | 90% / 90% | 99.7% / 98.3% | CI at e9211aa |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | CI at e9211aa |
| read latency L0 to C | 5 cycles | 5 (RTL assertion, every bench run) | CI at e9211aa |
| utilization at the start | 48% | 48.0% | backend-3 |
| height over width | 1.0 to 1.3 | 1.195 (151.794 x 181.44 um) | backend-3 |
| SLVT share of cells | at most 32% | 5.0% of 66,403 cells in the final database | backend-3, `scripts/check_targets.py` |
| pass-through stages | exactly 2 on every bit | 384 of 384 in the final database | backend-3, `scripts/check_targets.py` |
| pin edges, pt bit heights, channels, layers | as planned | all met | backend-3, `scripts/check_floorplan.py` |
| cells | about 49,000 | 55,476 synthesized, 56,474 placed (15% over), 66,403 in the final database with 3,582 hold buffers and the clock tree | backend-3 |
| setup at SS, placed, ideal clocks | within 5% of 889 ps | no failing path | backend-3 |
| setup, extracted, 5% OCV, both modes | no negative slack | -35.5 ps at SS on 51 of 23,010 endpoints (TNS -512 ps) | backend-3 sign-off |
| hold, extracted, 5% OCV, both modes | no negative slack | -12.4 ps at FF on 9 endpoints, -1.2 ps at TT on 1 | backend-3 sign-off |
| port registers' clock | within 5% of the period (44.45 ps) of the mean arrival | up to 96.5 ps at SS, 498 of 1,448 port registers over (pass-through registers late) | backend-3 sign-off |
| clock pin slew at TT | at most 60 ps | 94.3 ps, 98 of 10,685 pins over | backend-3 sign-off |
| clock insertion and skew | figures | mean register arrival 339 ps at SS, 211 ps at FF; skew 171 ps | backend-3 sign-off |
| slew | Liberty's and the SDC's | 27 pins over 320 ps at SS (worst 376 ps) | backend-3 sign-off |
| control outputs after reset | never unknown | none unknown in 64 cycles | `make xcheck`, CI at e9211aa |
| scan shift through every chain | 16 chains shift | 16 chains of up to 668 shift 732 random bits, inversion as recorded | `scripts/scan_shift.py` on backend-3's final netlist |
| routing, DRC, LVS | clean | 0 router violations (671,287 um, 809,444 vias); `drc` and `lvs` pass (the deck on 61 of 304 windows; the SRAMs are black boxes) | backend-3 sign-off |
| static IR drop | 3% per rail | VDD 3.94% (27.6 mV), VSS 3.30% (23.1 mV), both at an SRAM clock buffer in a south-row channel (VDD from `signoff run --only ir` after the supply points were corrected) | backend-3 sign-off |
| power on the workload | figure | 195.2 mW, 165.4 mW of it in the SRAMs' Liberty views (estimate) | backend-3 sign-off |

### Open

- Timing after detailed route: setup -35.5 ps and hold -12.4 ps, and 27 pins over the slew limit. No repair runs
  after detailed route yet. The next step is a scripted ECO stage on the routed database.
- The pass-through registers in the west and east strips are clocked 40 to 97 ps after the mean, so the port skew
  check fails. Moving their leaf buffers up the tree made them later (trial cts-f in
  `runs/backend_second_pass.rst`). Clock pin slew reaches 94 ps on 98 pins.
- The clock gates are clocked about 180 ps ahead of their registers, so the fetcher's and the slot table's gate
  enables are the tightest paths.
- Static IR drop is 3.94% on VDD and 3.30% on VSS against 3%, with the block fed only at the crossings of its M8 and
  M9 straps. The worst point is an SRAM clock buffer in a pin channel.
- 56,474 placed cells against the 49,000 estimate (slot table and schedule buffer). `LANES` = 3 was not built.
- Two surviving mutants without a port-level test (`doc/testbench.rst`).
- The SRAM views are typical only and the SRAMs have no layout, so every figure through them is an estimate, and
  DRC and LVS take them as their LEF pins.
- The DRC deck ran on 61 of the die's 304 windows, as the sign-off command samples them.
- Backend-3 ran the committed stage scripts one at a time in its own folder, with the thread counts that make uses.
  One `make signoff` from a clean checkout has not yet been run end to end.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | plan (specification with floorplan and clocking), interface specification, integration notes, design review, slot protocol note, testbench note |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | self-checking top-level testbench and the four-state start-up bench |
| `model/` | Python reference model, map compiler, case generator and their tests; Murphi models |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own SDC |
| `flow/`, `mk/` | OpenROAD and Yosys stages under make, OpenDB scripts for floorplan, pins and scan |
| `scripts/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only its verdict SIGNOFF PASS counts as signed off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, rumur, Python 3 with numpy
and pytest, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `.ci/run` installs the packages that CI uses (pytest, numpy,
make); `make model` also needs Debian's rumur.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it, about 23 minutes): model tests and the case check, the four-state start-up check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, `scripts/check_floorplan.py`, `scripts/check_targets.py` and `signoff run --early` on the placed database |
| `make synth floorplan place` | the flow up to the placed database in `build/pampero_ldc/` |
| `make scan cts groute route finish` | the back end: scan chains, clock tree, global route with repair, detailed route (12 threads, about 25 GB), fill and GDS |
| `make model` | the Murphi models (outside CI, about six minutes) |
| `make cases` | regenerates `tests/cases/` |
| `make signoff` | the whole flow to GDS, the full sign-off run, then the project's own checks on the final database (several hours; backend-3 used `NUM_THREADS=6`) |
| `make xcheck` | the four-state start-up simulation alone |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist (about 3 minutes) |
