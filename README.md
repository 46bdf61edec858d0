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

Release 1.5 mends two faults of the RTL and the shift-mode constraints,
and lays the block out again. It is **not signed off**: every limit of the
specification is met, but two of the release goals are not.

- AXI4 write order. `m_axi_wvalid` waited for `m_axi_awready`, so a write
  slave that raises `awready` only with write data, as AXI4 allows, hung
  the block. The first beat of a burst now waits only for its address to
  be presented.
- Error response on a schedule beat. The entries ahead of the faulty beat
  that still waited in the schedule buffer were dropped. They are now
  loaded as usual, and the faulty beat fails at its first entry, as a
  failed check.
- Shift mode. Its SDC held `scan_en` at 1, which also held every clock
  gate's test enable, and the timer carries no clock through such a gate,
  so only the 1,233 ungated flops were timed in shift and `scan_en` was
  timed in no mode. The shift SDC now leaves `scan_en` free with its 2 ns
  budget, so every flop is clocked in both modes (`make mode-clocks`).

The RTL freeze is commit dd3be7a, and the outline, pins, macro placement,
grid and tree settings are those of release 1.4. Every run of the bench
passes at both lane counts. The layout is run closing-p: closing-o's
`make signoff` from an empty build folder at commit 5877b9d, whose stages
up to detailed route stand, with the Vt swaps, one routed ECO round, fill
and sign-off run again at commit 936a4c6 (`make signoff NUM_THREADS=8
BACKEND_THREADS=8 ROUTE_THREADS=14 ECO_ROUTED_ROUNDS=1
SIGNOFF_ARGS=--record`). It ended in `SIGNOFF FAIL pampero_ldc (not signed
off): 26 passed; failed: goals`: setup +14.6 ps at SS against the goal of
20 ps, and power 192.37 mW against 192.2 mW, both in `signoff/pending`
with their causes. Hold met its goal (+7.4 ps at FF), and setup and hold
pass at every corner in both modes. `signoff run --release` on its
database gives `SIGNOFF FAIL pampero_ldc (not signed off): 28 passed;
failed: goals` (`lock` and `record` pass), and `make handoff` and `make
handoff-sdc-check` pass on it. Closing-o, the same run before 936a4c6,
failed on slack because its ECO stages timed ideal clocks. The
record "Release 1.5: write order, schedule errors and the shift mode"
gives both runs.

Release 1.2 (run closing-h, commit 8c44bd6) is the last signed-off
layout (`SIGNOFF PASS pampero_ldc: 27 passed`). It and releases 1.3 and
1.4 carry both RTL faults above, and their shift figures cover the ungated
flops only, so a top that takes their views must use a write slave that
raises `awready` without waiting for `wvalid`. Releases 1.3 and 1.4
rebuilt the clock tree and added the routed ECO stage with no change of
function; neither is signed off (the table under Release gives why).

The outline is frozen with the RTL: die 150.012 x 179.28 um (26,894 um2),
core 145.692 x 174.96 um. The figures below are closing-p's (commit
936a4c6 on closing-o's routed database) unless another run is named.

| target | value | measured | run |
|---|---|---|---|
| throughput per lane (`pixels_per_kcycle / lanes`) | at least 970 | 985.3 (2,956 at three lanes) | closing-p sign-off bench |
| bench runs | all pass | 12 of 12 at three lanes; 12 of 12 at four lanes, where the two listed four-lane faults are caught (11 runs and 1) | closing-p sign-off; `make bench-lanes4` at c08b498 (`runs/bench_lanes4.txt`) |
| coverage, lines / branches | 90% / 90% | 99.75% / 98.56% | closing-p sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 by the main testbench (survivors `accept_due` and `read_first`); 29 of 30 with the second bench `ldc_write_hold_tb`, which catches `read_first` | closing-p sign-off; `signoff run --only bench,mutants` at 1adb273 |
| read latency L0 to C | 5 cycles | 5 (RTL assertion in every bench run, and the sign-off's rtl proof) | closing-p |
| lane count | 4 planned, 3 after trial synthesis | 3: 53,510 cells flat against 55,613 at four lanes | synth-l3, synth-l4 |
| utilization at the start | 48% | 48.2% | closing-p, `scripts/check_floorplan.py` |
| height over width | 1.0 to 1.3 | 1.195 (die 150.012 x 179.28 um) | closing-p |
| die area | at most 26,895 um2 | 26,894 um2 | closing-p sign-off |
| SLVT share of cells | at most 32% | 7.6% of 60,133 cells | closing-p, `scripts/check_targets.py` |
| pass-through stages | exactly 2 on each bit | 384 of 384 in the final database | closing-p, `scripts/check_targets.py` |
| pin edges, pt bit heights, channels, layers | as planned | all met | closing-p, `scripts/check_floorplan.py` |
| cells | about 49,000 | 53,906 synthesized, 60,133 in the final database | closing-p |
| setup, extracted, 5% OCV, both modes | no negative slack; release goal 20 ps | +14.6 ps at SS in func (goal missed, pending; the ECO stage read the same); shift +220 ps at SS, on `scan_en` | closing-p sign-off |
| hold, extracted, 5% OCV, both modes | no negative slack; release goal 5 ps | +7.4 ps at FF, +16.1 ps at TT, +23.3 ps at SS, equal in both modes | closing-p sign-off |
| flops clocked in each mode | every flop | 10,567 of 10,567 in func and in shift (1,233 with `scan_en` held at 1) | `make mode-clocks` in closing-p |
| port registers' clock | within 44.45 ps of the mean arrival; release aim 30 ps | 33.0 ps (aim missed) | closing-p sign-off |
| clock pin slew at TT | at most 60 ps; release aim 55 ps | 51.2 ps | closing-p sign-off |
| global skew | release aim 60 ps at SS | 57.2 ps | closing-p sign-off |
| clock insertion | figures | mean register arrival 294.3 ps at SS, 216.6 at TT, 174.0 at FF | closing-p sign-off |
| hold buffers | counted; bounded by the area and power goals | 1,238 at the tree, 2,430 after global route, 2,565 final (135 by the routed ECO) | closing-p, `scripts/count_hold_buffers.py` |
| cell area and power | release goal no more than release 1.2 (9,250.7 um2, 192.2 mW) | 9,141.8 um2, 192.37 mW (goal missed by 0.17 mW, pending; 165.4 mW of it in the SRAMs' Liberty views, estimate) | closing-p sign-off |
| slew | Liberty's and the SDC's | no pin over the limit | closing-p sign-off |
| static IR drop | 3% per rail | 1.86% (13.0 mV) on the worse rail | closing-p sign-off |
| routing, DRC, LVS | clean | 0 router violations (586,134 um, 736,414 vias); `drc` and `lvs` pass (the deck on the sampled windows; the SRAMs are black boxes) | closing-p sign-off |
| control outputs after reset | never unknown | none unknown in 64 cycles | `make xcheck` in closing-p |
| hand-off views | built and checked | LEF check pass; models within 2 ps at every corner (largest 0.0 ps); `make handoff-sdc-check` passes: 36 WNS figures and 15,462 port slacks within 1 ps, largest 0.996 ps (shift, SS, `m_axi_araddr[11]`) | `make -j2 handoff` and `make handoff-sdc-check` on closing-p, `runs/handoff_summary_closing-p.txt`, `runs/handoff_sdc_compare_closing-p.txt` |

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

Release 1.5 is tagged `v1.5`. Its RTL (freeze dd3be7a), constraints and
flow scripts are those of commit 936a4c6, on which run closing-p ran from
closing-o's routed database. The later commits add the second bench
`ldc_write_hold_tb` to the sign-off configuration (1adb273), change one
label of the hand-off summary (8542fce), and change the pending list,
documents and records. It is **not signed off**: the setup and power goals
stand in `signoff/pending`.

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
| 1.5 (first run) | 5877b9d, resumed at 8648fcf (RTL freeze dd3be7a) | closing-o | not signed off (slack: the ECO stages timed ideal clocks) |
| 1.5 | 936a4c6 from closing-o's routed database, `ECO_ROUTED_ROUNDS=1`, `ROUTE_THREADS=14` | closing-p | not signed off (setup goal 14.6 ps, power goal 192.37 mW) |

### Closed

- AXI4 write order and the error response on a schedule beat: mended in
  the RTL (dd3be7a); runs `backpressure` and `bad_schedule` pass at three
  and four lanes with the other ten, and the sign-off's bench, gatesim and
  mutants pass on closing-p.
- Four-lane bench in CI: `make bench-lanes4` makes the main testbench's
  12 runs at four lanes, which the sign-off does not, and fails unless
  they catch both faults of `tests/bench/lanes4_faults.toml`
  (`group_present` tied low and `group_ahead` removed in the fetcher's
  four-lane branch).
- Shift mode: every flop is clocked in both modes (`make mode-clocks`, which
  fails on the shift SDC of release 1.4 and runs in CI), and `scan_en` is
  timed as an input in shift (+220 ps at SS in closing-p).
- The ECO stages' port budgets refer to the register that sign-off picks
  on the extracted clock (`flow/port_reference.tcl`): the routed ECO
  round read +14.6 ps of setup at SS, and sign-off read +14.6 ps, where
  closing-m's stage read 4.3 ps more than its sign-off.
- Timing limits of the release 1.5 layout: setup and hold pass at every
  corner in both modes (closing-p), and hold meets its 5 ps goal (+7.4 ps
  at FF).
- Hold with margin on the routed database: the routed ECO stage adds
  delay cells and routes the block again (release 1.4, closing-m: 8.6 ps
  at FF). A change list of add, swap and remove is checked before any
  change, and a bad list stops the stage.
- Clock tree routed as estimated (release 1.3): upper nets on M5 to M7,
  leaf matching, global skew 48 to 58 ps against 115 ps in release 1.2.
- Hold buffers from the kit's delay cells, the slew repair at global route,
  the power grid (static drop 1.86%), routing, DRC, LVS, equivalence, the
  RTL proof, gate-level simulation and power.
- The hand-off flow: views built and checked, and the stand-alone SDCs
  timed against the project SDCs (`make handoff-sdc-check`).

### Open

- The setup goal of 20 ps: +14.6 ps at SS in closing-p, on a path inside
  the block (`u_tile_loader.queue_read_q[2]_reg` to
  `u_tile_loader.m_axi_araddr[26]_reg`). The Vt swaps left +22.4 ps, and
  the routed ECO round's full detailed route took it to +14.6 ps; the
  stage now reads setup as sign-off does, but no setup repair follows the
  last routed round. Vt swaps on the routed database after the last round
  need no new route and are the next step.
- The power goal: 192.37 mW in closing-p against 192.2 mW (release 1.2),
  with 313 hold swaps to a slower Vt and 135 delay cells.
- The port registers' clock is 33.0 ps from the mean arrival, within the
  limit of 44.45 ps but over the release aim of 30 ps (15.5 ps in
  closing-m, with the RTL of release 1.4).
- The routed ECO ran one round in closing-p (64 minutes here); hold met
  the goal after it (+7.4 ps at FF).
- `scan_en` reaches the flops through a chain of about 40 buffers (2.4 ns
  at SS). The flow cuts setup from `scan_en`, since it times the
  functional period, so no stage repairs that net for setup; the shift
  mode meets it with 220 ps.
- The surviving mutant `u_slot_table.accept_due` stuck at 0 changes no
  port in any legal AXI4 sequence ("Pampero-LDC testbench", Surviving
  mutants). The main testbench also misses `u_output_buffer.read_first`
  inverted, new with the write-order mend; the second bench
  `ldc_write_hold_tb` catches it, but a second bench does not count at a
  release, where mutants read 28 of 30 (above the bar of 26).
- The sign-off's coverage and mutant draws read the design at three
  lanes, so the branches that only four lanes build are neither counted
  nor drawn from. The four-lane runs check only the two faults listed in
  `tests/bench/lanes4_faults.toml`.
- The routed ECO's change list was routed once (trial t2 on closing-l) on
  a machine that was replaced before its logs were kept; here it was only
  checked. The SRAM channel-end move did not act in closing-m, closing-o or closing-p.
- `make handoff-sdc-check` passes on closing-p, but its largest
  difference (0.996 ps, shift at SS) lies 4 fs under the 1 ps tolerance:
  the project SDC's reference register and the stand-alone mean arrival
  can differ by about a picosecond, as on closing-m, where it failed by
  0.11 ps.
- The SRAM views are typical only and the SRAMs have no layout, so every
  figure through them is an estimate, and DRC and LVS take them as their
  LEF pins. The DRC deck runs on the windows that the sign-off samples.
- The congestion map's figures per layer count the capacity that the
  global router leaves beside the supply straps, so the M7 gcells at the
  straps read full. Its figures are a picture of the global route, not a
  check.
- Names that the team's style would change were left, because they change
  the netlist or the flow: four groups of abbreviated or unevenly spelled
  signal names (`addr`, `ptr`, `mult`, `level1a` against `level_1a`), five
  procedures that are called once, and the order of one SDC section.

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
| `make ci` | the test command (`.ci/run` calls it; exit 0 in 16 min at commit 29f93a1 in a fresh clone with an empty HOME, on a machine with nothing else running): model tests and the case check, the four-state start-up check, the bench at four lanes with its listed faults (`make bench-lanes4`), `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks, `scripts/check_floorplan.py`, `scripts/check_targets.py`, `make mode-clocks` on the placed database and its failure on a bad shift SDC, and `signoff run --early` on the placed database |
| `make synth floorplan place` | the flow up to the placed database in `build/pampero_ldc/` |
| `make eco-route`, `make eco-changes-check ECO_CHANGES=FILE`, `make eco-image` | the routed ECO stage that adds cells (rounds of hold repair and a change list, each routed again; about 30 minutes a round), the check of a change list alone, and the picture of the added cells over the routed layout |
| `make scan cts groute route eco finish` | the back end: clock gate split and scan chains, clock tree, global route with repair, detailed route (12 threads, about 27 GB), Vt-swap repair on the routed database, fill and GDS |
| `make signoff` | the whole flow to GDS, the full sign-off run, then the project's checks on the final database: supply points, floorplan, targets, start-up, scan shift, clocks in each mode and the clock report (from an empty build folder at 8, 8 and 12 threads: 2 h 46 min to the end of the project's checks in closing-m; in closing-o detailed route took 50 min and the routed ECO round 81 min, on a slower machine; about 28 GB) |
| `make congestion-map` | the global route's usage per gcell, from the guides of `5_1_grt.odb`, drawn into `build/pampero_ldc/reports/congestion.png` |
| `make clock-image` | the routed clock nets of `6_final.odb` over the placed cells, by tree level, into `build/pampero_ldc/reports/clock_tree.png` |
| `make handoff` | the views for the ISP top from the final database into `build/handoff` (LEF, Liberty per corner, SPEF, netlists, SDC, scan table; about 12 minutes at `-j2`) |
| `make handoff-sdc-check` | times the final database with the project SDC and with each stand-alone SDC of the hand-off, one session a mode and corner, and fails on a WNS or port slack more than 1 ps apart |
| `make bench-lanes4` | the main testbench's 12 runs at four lanes (the sign-off runs three), and a copy for each fault of `tests/bench/lanes4_faults.toml`, each of which some run must fail (about 1.5 minutes at 6 threads) |
| `make model` | the Murphi models at three and four lanes (outside CI, about ten minutes) |
| `make cases` | regenerates `tests/cases/` for both lane counts |
| `make xcheck` | the four-state start-up simulation alone |
| `make scan-shift` | the scan shift simulation through every chain of the final netlist |
| `make mode-clocks` | counts the flops with a clock arrival in each mode SDC, one session a mode, and fails on any flop left unclocked (`MODE_DB=3_place.odb` before the tree); `make mode-clocks-bad` expects it to fail on `tests/mode_clocks/shift_scan_en_held.sdc` |
| `make clock-report` | register clock arrival by group, SRAM clocks and clock gates on the final database |
| `scripts/clock_levels.tcl`, `scripts/clock_wires.py`, `scripts/count_hold_buffers.py` | clock pin arrival per tree level on any stage's parasitics, routed clock wire per layer from a DEF, and hold buffers per database (run by hand for the records) |
