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

The picture is the placed database of run closing-d, which closing-f,
closing-h and closing-i to closing-l share (closing-g's differs in one
cell's orientation): the north band
(fetcher and loader), the north bank row, the centre band (crossbar), the
south bank row and the south band (interpolators, line buffers and AXI4
write), with the pass-through strips along the west and east edges.

## Status

Release 1.2 is **signed off**: run closing-h, one `make signoff` from an
empty build folder at commit 8c44bd6, ended in `SIGNOFF PASS pampero_ldc: 27
passed`, with setup met by 1.4 ps at SS, hold by 1.1 ps at FF and a routed
global skew of 115 ps. It stays the signed-off hand-off.

Release 1.3 rebuilds the clock tree so that it routes as it is estimated,
with no change of function: the RTL (freeze d30c0e8), outline, pins, macro
placement and power grid are those of release 1.2. Its last run,
closing-l, is one `make signoff NUM_THREADS=8 BACKEND_THREADS=8
ROUTE_THREADS=12 SIGNOFF_ARGS=--record` from an empty build folder at
commit 6d33084 (1 h 37 min to the end of the sign-off). It ended in
`SIGNOFF FAIL pampero_ldc (not signed off): 26 passed; failed: goals`. The
one failing item is the release's own goal of 5 ps of hold at every corner
(0.09 ps at FF), which three runs have missed and which stands in
`signoff/pending` with its cause, so release 1.3 is **not signed off**.
Every limit of the specification is met in closing-l, and the project's
scripts pass on its final database. Against release 1.2, setup margin rose
from 1.4 to 21.4 ps, global skew fell from 115.3 to 48.3 ps, hold buffers
from 5,513 to 2,429, cells from 62,747 to 59,894 and cell area from 9,250.7
to 9,108.8 um2, while hold margin at FF fell from 1.1 to 0.09 ps. The
record "Release 1.3: a clock tree that routes as estimated" holds the
diagnosis, the trials and runs closing-i to closing-l.

Release 1.4 adds a routed ECO stage that adds cells (delay cells for hold,
and a change list of add, swap and remove for later changes), with no
change of function, outline, pins, macros, grid or tree. Its run,
closing-m, is one `make signoff NUM_THREADS=8 BACKEND_THREADS=8
ROUTE_THREADS=12 SIGNOFF_ARGS=--record` from an empty build folder at
commit c8f3250 (2 h 46 min to the end of the project's checks, of which
the stage's three routed rounds took 91 min). It ended in `SIGNOFF FAIL pampero_ldc
(not signed off): 26 passed; failed: goals`: hold met its 5 ps goal at
every corner (8.6 ps at FF, against 0.09 ps in closing-l), and setup
missed its 20 ps goal by 0.9 ps (19.1 ps at SS). Every limit of the
specification is met and the project's checks pass on its final database.
The setup goal stands in `signoff/pending` with its cause: the stage reads
the SDC before its extraction, so its port budgets refer to another
register than the sign-off's, and it read 23.4 ps. Release 1.4 is **not
signed off**; release 1.2 stays the hand-off. The record "Release 1.4: a
routed ECO stage that adds cells" holds the diagnosis of cells added after
routing, the stage's checks, closing-m and a picture of the added cells.

The RTL freeze is commit d30c0e8, after two changes to the three-lane RTL
of ee7aa81 that closing timing asked for (the L0 clock gate's enable,
c18f723, and the schedule address by 4 KB page, d30c0e8), each with the
bench at both lane counts. Runs are listed in `runs/runs.csv`, with
records in `runs/*.rst`. The outline is frozen with the RTL: die 150.012 x
179.28 um (26,894 um2), core 145.692 x 174.96 um. The figures below are
closing-m's (release 1.4, commit c8f3250) unless another run is named.

| target | value | measured | run |
|---|---|---|---|
| throughput per lane (`pixels_per_kcycle / lanes`) | at least 970 | 985.3 (2,956 at three lanes) | closing-m sign-off bench |
| bench runs | all pass | 12 of 12 (also 12 of 12 at four lanes, by hand at d30c0e8) | closing-m sign-off |
| coverage, lines / branches | 90% / 90% | 99.75% / 98.56% | closing-m sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | closing-m sign-off |
| read latency L0 to C | 5 cycles | 5 (RTL assertion in every bench run, and the sign-off's rtl proof) | closing-m |
| lane count | 4 planned, 3 after trial synthesis | 3: 53,510 cells flat against 55,613 at four lanes | synth-l3, synth-l4 |
| utilization at the start | 48% | 48.1% | closing-m, `scripts/check_floorplan.py` |
| height over width | 1.0 to 1.3 | 1.195 (die 150.012 x 179.28 um) | closing-m |
| die area | at most 26,895 um2 | 26,894 um2 | closing-m sign-off (goals) |
| SLVT share of cells | at most 32% | 7.1% of 60,012 cells | closing-m, `scripts/check_targets.py` |
| pass-through stages | exactly 2 on each bit | 384 of 384 in the final database | closing-m, `scripts/check_targets.py` |
| pin edges, pt bit heights, channels, layers | as planned | all met | closing-m, `scripts/check_floorplan.py` |
| cells | about 49,000 | 53,850 synthesized, 60,012 in the final database | closing-m |
| setup, extracted, 5% OCV, both modes | no negative slack; release goal 20 ps | +19.1 ps at SS in func (goal missed by 0.9 ps, pending; +21.4 ps in closing-l); shift +2.49 ns | closing-m sign-off |
| hold, extracted, 5% OCV, both modes | no negative slack; release goal 5 ps | +8.6 ps at FF, +14.1 ps at TT, +19.4 ps at SS (+0.09 ps at FF in closing-l) | closing-m sign-off |
| port registers' clock | within 44.45 ps of the mean arrival; release aim 30 ps | 15.5 ps | closing-m sign-off |
| clock pin slew at TT | at most 60 ps; release aim 55 ps | 54.0 ps (48.3 ps in closing-l, before the stage routed the clock nets again) | closing-m sign-off |
| global skew | release aim 60 ps at SS | 48.0 ps (115.3 ps in release 1.2) | closing-m sign-off |
| clock insertion | figures | mean register arrival 289.6 ps at SS, 213.9 at TT, 173.4 at FF | closing-m sign-off |
| hold buffers | counted; bounded by the area and power goals | 1,273 at the tree, 2,429 after global route, 2,547 final (118 by the routed ECO) | closing-m, `scripts/count_hold_buffers.py` |
| cell area and power | release goal no more than release 1.2 (9,250.7 um2, 192.2 mW) | 9,120.9 um2, 191.94 mW (165.4 mW of it in the SRAMs' Liberty views, estimate) | closing-m sign-off |
| slew | Liberty's and the SDC's | no pin over the limit | closing-m sign-off |
| static IR drop | 3% per rail | 1.85% (12.9 mV) on the worse rail | closing-m sign-off |
| routing, DRC, LVS | clean | 0 router violations (587,661 um, 734,302 vias); `drc` and `lvs` pass (the deck on the sampled windows; the SRAMs are black boxes) | closing-m sign-off |
| control outputs after reset | never unknown | none unknown in 64 cycles | `make xcheck` in closing-m |
| hand-off views | built and checked | LEF check pass; models within 2 ps at every corner (largest 0.0 ps); `make handoff-sdc-check` **fails**: at SS in func the stand-alone SDC is 1.08 to 1.11 ps from the project SDC on every port (its mean arrival against the register that the project SDC picks), every other mode and corner within 0.61 ps (0.96 ps in closing-l) | `make -j2 handoff` and `make handoff-sdc-check` on closing-m, `runs/handoff_summary_closing-m.txt`, `runs/handoff_sdc_compare_closing-m.txt` |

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

Release 1.3 is tagged `v1.3`, on the commit that carries this text. Its
RTL, constraints and flow scripts are those of commit 6d33084, on which
run closing-l ran, and the later commits change the pending list,
documents and run records only. It is **not signed off**: `make signoff`
gave SIGNOFF FAIL on the hold goal alone, and with that goal on the
pending list `signoff run` on closing-l's final database gives
`SIGNOFF OPEN pampero_ldc (not signed off): 28 passed; open: goals` (`lock` and `record` pass), while `signoff run --release`, whose bars allow nothing open,
gives `SIGNOFF FAIL pampero_ldc (not signed off): 28 passed; failed: goals`. Its hand-off views are those of `make -j2 handoff` on
closing-l's database (`runs/handoff_summary_closing-l.txt`). Release 1.2
stays the signed-off hand-off, and `v1.2` builds from its tag.

Release 1.4 is tagged `v1.4`. Its RTL, constraints and flow scripts are
those of commit c8f3250, on which run closing-m ran (the later commits
change documents, records, the pending list and the picture script, and
one commit, 03cd7c7, changed the ECO stages and was taken back in
9a48f35). It is **not signed off**: the setup goal of 20 ps is missed by
0.9 ps and stands in `signoff/pending`.

A fresh clone carries no tags, so each release is named by its commit.
Each builds with `git checkout COMMIT` in a clone and `make signoff
NUM_THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=12` from an empty build
folder:

| release | commit of the run | run | verdict |
|---|---|---|---|
| 1.0 | c3438a8 | closing-b | not signed off |
| 1.1 | 673b129 | closing-f | SIGNOFF PASS |
| 1.2 | 8c44bd6 | closing-h | SIGNOFF PASS (the hand-off) |
| 1.3 | 6d33084 | closing-l | not signed off (hold goal) |
| 1.4 | c8f3250 | closing-m | not signed off (setup goal, 0.9 ps) |

### Closed

- Hold with margin: the routed ECO stage adds delay cells on the routed
  database and routes the block again (three rounds, 118 cells, 0 router
  violations in closing-m); hold met the 5 ps goal at every corner, 8.6 ps
  at FF, and the hold row left `signoff/pending`. A change list of add,
  swap and remove is checked before any change, and a bad list (a pin
  that does not exist, a cell on a macro) stops the stage.
- The whole run: one `make signoff` from an empty build folder gives
  SIGNOFF PASS for release 1.2 (runs closing-g and closing-h), and for
  release 1.3 passes every check but the release's hold goal (run
  closing-l), with the project's scripts passing on its final database.
- Three lanes: RTL, reference model, map compiler, cases and bench take
  both lane counts, and the review of the change (R3-1 to R3-8 in
  "Design review") is answered with tests.
- Clock tree routed as estimated ("Pampero-LDC plan", Clock tree): the
  tree's upper nets route on M5 to M7 (M5 49%, M6 35% in closing-l,
  against M2 and M3 68% in closing-h) and are estimated on M5 and M6; a
  leaf matching step takes each clock gate or leaf buffer to the mean
  arrival of its registers by Vt, size and delay buffers of 4 to 12 ps;
  global route times the clock on the placement estimate and splits or
  speeds up gates whose clock pins read over 60 ps at SS on their global
  routes. Global skew 48.3 ps, port registers within 15.3 ps of the mean,
  clock pin slew 48.3 ps at TT.
- Setup at every corner in both modes, with 21.4 ps of margin at SS:
  global route repairs to 35 ps and the ECO swaps Vt up to 22 ps.
- Hold buffers: hold repair uses the kit's delay cells (HB1xp67 to
  HB4xp67), 2,429 in closing-l's final database against 5,513 BUFx2 in
  closing-h's.
- Slew: a fanout limit of 40 at global route with a second repair pass
  for the fanout buffers' nets; no pin over the limit.
- Power grid: 10.8 um M8 and M9 mesh and generated supply points; static
  drop 1.85% on the worse rail.
- Hand-off: views built and checked, and the stand-alone SDCs timed
  against the project SDCs on the same database (`make
  handoff-sdc-check`).
- Routing, DRC, LVS, equivalence, the RTL proof, gate-level simulation and
  power.

### Open

- Setup at SS is met by 19.1 ps in closing-m, against the release goal
  of 20 ps (`signoff/pending`). The routed ECO stage read the SDC before
  its extraction, so its port budgets referred to another register than
  the sign-off's and it read 23.4 ps. Reading the SDC after the extraction
  in the stage crashed OpenROAD (signal 11), and the fix is not in the
  flow. A full detailed route in each round also moves setup by up to 8 ps
  either way, and the clock pin slew rose from 48.3 to 54.0 ps (aim 55).
- The routed ECO's change list was routed once (trial t2 on closing-l's
  databases, 0 violations) on a machine that was replaced before its logs
  were kept; on this machine it was only checked, and the bad lists
  failed as they should. The move of SRAM delay cells to the channel end
  did not act in closing-m.
- `make handoff-sdc-check` fails on closing-m: at SS in func the
  stand-alone SDCs time the ports 1.08 to 1.11 ps from the project SDC,
  over its 1 ps tolerance, since the project SDC's reference register
  arrives 1.08 ps from the mean there.
- `signoff run --release` on closing-m gives `SIGNOFF FAIL pampero_ldc
  (not signed off): 27 passed; failed: goals` (setup goal).
- Release 1.3's hold item, kept for its history: hold at FF was met by 0.09 ps in closing-l, against the release goal of
  5 ps (`signoff/pending`). Closing-i (3.9 ps) and closing-j (0.25 ps)
  missed it with other clock estimates and margins at global route. The
  worst paths lie within 1 ps of zero, the routed clock of single
  registers leaves the placement estimate by up to 20 ps, and the routed
  ECO swaps Vt only. Hold buffers on the routed database, with an
  incremental detailed route, were not tried then; release 1.4's routed
  ECO closes it (8.6 ps at FF in closing-m).
- The tree stage predicts the routed clock per level within 12 ps, but the
  routed global skew (48.3 ps) is about twice its placement figure (28.5
  ps), set by the tails of single leaves.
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
  straps read full. Its figures are a picture of the global route, not a
  check.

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
| `make ci` | the test command (`.ci/run` calls it, 14 min 39 s at commit 6d33084 in a fresh clone with an empty HOME, beside a `make signoff` run): model tests and the case check, the four-state start-up check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, `scripts/check_floorplan.py`, `scripts/check_targets.py` and `signoff run --early` on the placed database |
| `make synth floorplan place` | the flow up to the placed database in `build/pampero_ldc/` |
| `make eco-route`, `make eco-changes-check ECO_CHANGES=FILE`, `make eco-image` | the routed ECO stage that adds cells (rounds of hold repair and a change list, each routed again; about 30 minutes a round), the check of a change list alone, and the picture of the added cells over the routed layout |
| `make scan cts groute route eco finish` | the back end: clock gate split and scan chains, clock tree, global route with repair, detailed route (12 threads, about 27 GB), Vt-swap repair on the routed database, fill and GDS |
| `make signoff` | the whole flow to GDS, the full sign-off run, then the project's checks on the final database: supply points, floorplan, targets, start-up, scan shift and the clock report (from an empty build folder at 8, 8 and 12 threads: 2 h 46 min to the end of the project's checks in closing-m with three routed ECO rounds, 1 h 37 min to the end of the sign-off in closing-l, 1 h 20 min in closing-h; detailed route 34 and 26 minutes, about 25 GB) |
| `make congestion-map` | the global route's usage per gcell, from the guides of `5_1_grt.odb`, drawn into `build/pampero_ldc/reports/congestion.png` |
| `make clock-image` | the routed clock nets of `6_final.odb` over the placed cells, by tree level, into `build/pampero_ldc/reports/clock_tree.png` |
| `make handoff` | the views for the ISP top from the final database into `build/handoff` (LEF, Liberty per corner, SPEF, netlists, SDC, scan table; about 12 minutes at `-j2`) |
| `make handoff-sdc-check` | times the final database with the project SDC and with each stand-alone SDC of the hand-off, one session a mode and corner, and fails on a WNS or port slack more than 1 ps apart |
| `make model` | the Murphi models at three and four lanes (outside CI, about ten minutes) |
| `make cases` | regenerates `tests/cases/` for both lane counts |
| `make xcheck` | the four-state start-up simulation alone |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make clock-report` | register clock arrival by group, SRAM clocks and clock gates on the final database |
| `scripts/clock_levels.tcl`, `scripts/clock_wires.py`, `scripts/count_hold_buffers.py` | clock pin arrival per tree level on any stage's parasitics, routed clock wire per layer from a DEF, and hold buffers per database (run by hand for the records) |
