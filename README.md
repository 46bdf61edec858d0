# Pampero-LDC

Pampero-LDC is the lens-distortion correction engine of a camera ISP. It warps
one 12-bit image plane per pass by backward mapping with bilinear
interpolation, at three output pixels per cycle (``LANES`` = 3) on one
1.125 GHz clock. Source tiles come over an AXI4 read master into a scheduled
pixel cache of 32 tile slots that does not miss, and output lines leave over
an AXI4 write master. A 384-bit pass-through bus crosses the block in two
register stages. The block is flat on ASAP7, with sixteen fakeregfile_128x64
cache banks and two fakeregfile_64x64 line buffers.

<img src="runs/pampero_ldc_floorplan.png" width="360" alt="placed floorplan of run closing-d: two rows of eight cache banks, the two line buffers at the south edge, cells grey">

The picture is the placed database of run closing-d, which closing-f and
closing-h share (closing-g's differs in one cell's orientation): the north band
(fetcher and loader), the north bank row, the centre band (crossbar), the
south bank row and the south band (interpolators, line buffers and AXI4
write), with the pass-through strips along the west and east edges.

## Status

The design is **signed off**. Run closing-h, one `make signoff` from an
empty build folder at commit 8c44bd6 (`make signoff NUM_THREADS=8
BACKEND_THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record`, 1 h 20 min),
rebuilt every stage to GDS and ended in `SIGNOFF PASS pampero_ldc: 27
passed` (both modes, every check; `lock`, `frozen`, `antenna`, `rebuilt`,
`levels`, `faults` and `record` are not applicable), with
`signoff/pending` empty. The project's own scripts passed on its final
database (floorplan, targets, start-up, scan shift, clock report). Setup
is met by 1.4 ps at SS and hold by 1.1 ps at FF.

Commit 8c44bd6 differs from 15c7957, on which run closing-g did the same
(1 h 54 min), in comments only. Both runs end in a final DEF byte for byte
equal to that of run closing-f (commit 673b129), which reached the same
verdict through make calls that rebuilt the changed stages only, and on
which release 1.1 was built. The figures below come from closing-g and
closing-h, whose sign-off reports are equal except for a simulation time
(record "Closing runs closing-g and closing-h"). Later commits change
documents and records only.

The RTL freeze is commit d30c0e8, after two changes to the three-lane RTL
of ee7aa81 that closing timing asked for (the L0 clock gate's enable,
c18f723, and the schedule address by 4 KB page, d30c0e8), each with the
bench at both lane counts. Runs are listed in `runs/runs.csv`, with
records in `runs/*.rst`. The outline is frozen with the RTL: die 150.012 x
179.28 um (26,894 um2), core 145.692 x 174.96 um.

| target | value | measured | run |
|---|---|---|---|
| throughput per lane (`pixels_per_kcycle / lanes`) | at least 970 | 985.3 (2,956 at three lanes) | closing-h sign-off bench |
| bench runs | all pass | 12 of 12 (also 12 of 12 at four lanes, by hand at d30c0e8) | closing-h sign-off |
| coverage, lines / branches | 90% / 90% | 99.75% / 98.56% | closing-h sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | closing-h sign-off |
| read latency L0 to C | 5 cycles | 5 (RTL assertion in every bench run, and the sign-off's rtl proof) | closing-h |
| lane count | 4 planned, 3 after trial synthesis | 3: 53,510 cells flat against 55,613 at four lanes | synth-l3, synth-l4 |
| utilization at the start | 48% | 48.1% | closing-h, `scripts/check_floorplan.py` |
| height over width | 1.0 to 1.3 | 1.195 (die 150.012 x 179.28 um) | closing-h |
| die area | at most 27,542 um2 | 26,894 um2 | closing-h sign-off (goals) |
| SLVT share of cells | at most 32% | 5.4% of 62,747 cells | closing-h, `scripts/check_targets.py` |
| pass-through stages | exactly 2 on each bit | 384 of 384 in the final database | closing-h, `scripts/check_targets.py` |
| pin edges, pt bit heights, channels, layers | as planned | all met | closing-h, `scripts/check_floorplan.py` |
| cells | about 49,000 | 53,850 synthesized, 62,747 in the final database | closing-h |
| setup, extracted, 5% OCV, both modes | no negative slack | +1.4 ps at SS in func; shift +2.48 ns | closing-h sign-off |
| hold, extracted, 5% OCV, both modes | no negative slack | +1.1 ps at FF, +9.1 ps at TT, +14.3 ps at SS | closing-h sign-off |
| port registers' clock | within 44.45 ps of the mean arrival | 36.3 ps | closing-h sign-off |
| clock pin slew at TT | at most 60 ps | 57.6 ps | closing-h sign-off |
| clock insertion and skew | figures | mean register arrival 309 ps at SS, 232 at TT, 192 at FF; skew 115 ps | closing-h sign-off |
| slew | Liberty's and the SDC's | no pin over the limit | closing-h sign-off |
| static IR drop | 3% per rail | VDD 1.96% (13.7 mV), VSS 2.01% (14.1 mV) | closing-h sign-off |
| routing, DRC, LVS | clean | 0 router violations (594,465 um, 748,944 vias); `drc` and `lvs` pass (the deck on the sampled windows; the SRAMs are black boxes) | closing-h sign-off |
| power on the workload | figure | 192.2 mW, 165.4 mW of it in the SRAMs' Liberty views (estimate) | closing-h sign-off |
| control outputs after reset | never unknown | none unknown in 64 cycles | `make xcheck` in closing-h |
| hand-off views | built and checked | LEF check pass; models within 2 ps at every corner (largest 0.0 ps) | `make -j2 handoff` on closing-h (release 1.2) and closing-g, `runs/handoff_summary_closing-h.txt` |

### Release

Release 1.0 is tagged `v1.0` in this repository. Its RTL, constraints and
flow scripts are those of commit c3438a8, on which the last `make signoff`
call of closing-b ran. `signoff run --release` on closing-b's final
database gave SIGNOFF FAIL (`slack` and `electrical`), so release 1.0 is
not signed off. The RTL has changed since, so release 1.0's views do not
match the current design.

Release 1.1 is tagged `v1.1`. Its RTL, constraints and flow scripts are
those of commit 673b129, on which closing-f's last `make signoff` call
ran. The commits between 673b129 and the tag change documents and run
records only.
`signoff run --release` (`-j 10`, 16 minutes) on closing-f's final
database gave `SIGNOFF PASS pampero_ldc: 28 passed` (`record` passes
there; `lock`, `frozen`, `antenna`, `rebuilt`, `levels` and `faults` are
not applicable). Its hand-off views are those of `make handoff` on the
same database (`runs/handoff_summary_closing-f.txt`). Runs closing-g and
closing-h rebuilt this design from empty build folders and ended in the
same final DEF, and `make handoff` on closing-g's database gave views that
differ from release 1.1's only in the run name and the dates in their
headers (`runs/handoff_summary_closing-g.txt`).

Release 1.2 is tagged `v1.2`, on the commit that carries this text. Its
RTL, constraints and flow scripts are those of commit 8c44bd6, on which
run closing-h ran, and the later commits change documents and run
records only. `signoff run --release` (`-j 12`, 10 minutes) on
closing-h's final database gave `SIGNOFF PASS pampero_ldc: 28 passed`
(`record` passes; `lock`, `frozen`, `antenna`, `rebuilt`, `levels` and
`faults` are not applicable). Its hand-off views are those of `make
handoff` on the same database (`runs/handoff_summary_closing-h.txt`).
Release 1.2 has the same layout as release 1.1, with comments brought to
the team's style.

### Closed

- The whole run: one `make signoff` from an empty build folder (runs
  closing-g and closing-h) gives SIGNOFF PASS, and the project's scripts
  pass on its final database. The time per stage, worst paths, drop per
  rail, clock figures and congestion map are in the record "Closing runs
  closing-g and closing-h".
- Three lanes: RTL, reference model, map compiler, cases and bench take
  both lane counts, and the review of the change (R3-1 to R3-8 in
  "Design review") is answered with tests.
- Setup and hold at every corner in both modes: the L0 clock gate opens on
  the issue rule without the slot table's lookup, the schedule address
  steps within its 4 KB page from registered increments (an assertion
  checks the registers at every placed burst), global route repairs with
  30% of slew and 25 ps of setup margin and repairs again after
  legalization, and the ECO swaps Vt along failing paths.
- Slew: a fanout limit of 40 at global route with a second repair pass
  for the fanout buffers' nets; no pin over the limit.
- Clock tree: clock gates split by location, strip trees for the
  pass-through registers, subtree and branch matching, register clusters
  of at most 35 um, and an ECO step that takes a clock gate or clock
  buffer to a faster Vt where its clock pins pass 58 ps at TT
  ("Pampero-LDC plan", Clock tree).
- Power grid: 10.8 um M8 and M9 mesh and generated supply points; static
  drop 2.01% on the worse rail.
- Routing, DRC, LVS, equivalence, the RTL proof, gate-level simulation and
  power.

### Open

- Setup (+1.4 ps) and hold (+1.1 ps) are met with little margin, and the
  global skew is 115 ps at SS on the routed database, against 55 ps on
  placement parasitics after the tree of run closing-b ("Pampero-LDC
  plan", Clock tree). Paths from gated launch registers into registers on
  other subtrees lose up to 89 ps to skew (closing-d), and the worst setup
  path of closing-g loses 64.5 ps (launch behind the schedule buffer's
  head gate at 338.8 ps, capture on the ungated register tree at 274.3
  ps). The tree's balancing does not address it. Its matching step moves
  a branch by one BUFx4f at the branch head, which shifted the ungated
  registers' branch from -15.4 to +47.0 ps of the mean at the tree stage
  of closing-h, so the step was taken back and the branch stays 10 ps
  early there (14 ps once routed). A finer delay step is open.
- The routed ECO changes Vt flavours only. Buffers added after detailed
  route made the router crash or strip wires (runs eco-e and closing-b's
  first sign-off), so buffer insertion stays with global route.
- The surviving mutant `u_slot_table.accept_due` changes no port in any
  legal AXI4 sequence ("Pampero-LDC testbench", Surviving mutants).
- The SRAM views are typical only and the SRAMs have no layout, so every
  figure through them is an estimate, and DRC and LVS take them as their
  LEF pins. The DRC deck runs on the windows that the sign-off samples.
- The comments of `rtl/`, `flow/`, `constraints/`, `scripts/` and `mk/`
  were brought to the team's style in commit 8c44bd6. Changes of code
  that the same reading suggested were left out, because they change the
  netlist or the flow: four groups of abbreviated or unevenly spelled
  signal names (`addr`, `ptr`, `mult`, `level1a` against `level_1a`),
  five procedures that are called once, and the order of one SDC section.
- The congestion map's figures per layer count the capacity that the
  global router leaves beside the supply straps, so the M7 gcells at the
  straps read full while M7 carries 3% of its resource. Its figures are a
  picture of the global route, not a check.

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
| `make ci` | the test command (`.ci/run` calls it, 10 minutes at commit 361266a in a fresh clone with an empty HOME, beside a global route): model tests and the case check, the four-state start-up check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, `scripts/check_floorplan.py`, `scripts/check_targets.py` and `signoff run --early` on the placed database |
| `make synth floorplan place` | the flow up to the placed database in `build/pampero_ldc/` |
| `make scan cts groute route eco finish` | the back end: clock gate split and scan chains, clock tree, global route with repair, detailed route (12 threads, about 27 GB), Vt-swap repair on the routed database, fill and GDS |
| `make signoff` | the whole flow to GDS, the full sign-off run, then the project's checks on the final database: supply points, floorplan, targets, start-up, scan shift and the clock report (from an empty build folder at 8, 8 and 12 threads: 1 h 20 min in closing-h, 1 h 54 min in closing-g; detailed route 26 and 38 minutes, about 25 GB) |
| `make congestion-map` | the global route's usage per gcell, from the guides of `5_1_grt.odb`, drawn into `build/pampero_ldc/reports/congestion.png` (`runs/pampero_ldc_congestion.png` is closing-g's) |
| `make handoff` | the views for the ISP top from the final database into `build/handoff` (LEF, Liberty per corner, SPEF, netlists, SDC, scan table; about 12 minutes at `-j2` on closing-f's database) |
| `make model` | the Murphi models at three and four lanes (outside CI, about ten minutes) |
| `make cases` | regenerates `tests/cases/` for both lane counts |
| `make xcheck` | the four-state start-up simulation alone |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make clock-report` | register clock arrival by group, SRAM clocks and clock gates on the final database |
