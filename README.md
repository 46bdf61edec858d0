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

The picture is the placed database of run closing-d: the north band
(fetcher and loader), the north bank row, the centre band (crossbar), the
south bank row and the south band (interpolators, line buffers and AXI4
write), with the pass-through strips along the west and east edges.

## Status

The design is **not signed off**. Run closing-d took the three-lane design
from a clean clone to GDS and through the whole sign-off (`make signoff`,
both modes, every check) and ended in SIGNOFF FAIL with 25 checks passed.
Setup and hold are met in both modes at every corner (+7.3 ps at SS, +0.4
ps at FF); `slack` failed in that run only because its pending row still
stood, and the row is removed. `clocks` and `ir` pass. One check stays
open in `signoff/pending`: `electrical`, 344 pins over the 320 ps slew
limit at SS, all on nets of the fanout buffers that the global-route
repair inserted. The stage has since been given a second repair_design
pass (commit c65c70d): run closing-e then had no slew miss but missed
setup by 11.3 ps and hold by 3.0 ps after its ECO, because legalizing the
repair's 2,200 new cells moved timing. With repair rounds after
legalization (commit d6b1b5d), run closing-f left global route at +12.4 ps
of setup, +5.0 ps of hold and no slew miss, and is being routed. The
project's own scripts passed on closing-d's final database.

The figures below come from run closing-d (`runs/closing_runs_cd.rst`):
RTL, constraints and the flow up to the tree of commit d30c0e8, the tree,
routes and ECO of commit 50474cd. The RTL freeze is commit d30c0e8, after
two changes to the three-lane RTL of ee7aa81 that closing timing asked for
(the L0 clock gate's enable, c18f723, and the schedule address by 4 KB
page, d30c0e8), each with the bench at both lane counts. Runs are listed
in `runs/runs.csv`, with records in `runs/*.rst`. The outline is frozen
with the RTL: die 150.012 x 179.28 um (26,894 um2), core 145.692 x 174.96
um.

| target | value | measured | run |
|---|---|---|---|
| throughput per lane (`pixels_per_kcycle / lanes`) | at least 970 | 985.3 (2,956 at three lanes) | closing-d sign-off bench |
| bench runs | all pass | 12 of 12 (also 12 of 12 at four lanes, by hand at d30c0e8) | closing-d sign-off |
| coverage, lines / branches | 90% / 90% | 99.75% / 98.56% | closing-d sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | closing-d sign-off |
| read latency L0 to C | 5 cycles | 5 (RTL assertion in every bench run, and the sign-off's rtl proof) | closing-d |
| lane count | 4 planned, 3 after trial synthesis | 3: 53,510 cells flat against 55,613 at four lanes | synth-l3, synth-l4 |
| utilization at the start | 48% | 48.1% | closing-d, `scripts/check_floorplan.py` |
| height over width | 1.0 to 1.3 | 1.195 (die 150.012 x 179.28 um) | closing-d |
| die area | at most 27,542 um2 | 26,894 um2 | closing-d sign-off (goals) |
| SLVT share of cells | at most 32% | 5.5% of 61,823 cells | closing-d, `scripts/check_targets.py` |
| pass-through stages | exactly 2 on each bit | 384 of 384 in the final database | closing-d, `scripts/check_targets.py` |
| pin edges, pt bit heights, channels, layers | as planned | all met | closing-d, `scripts/check_floorplan.py` |
| cells | about 49,000 | 53,850 synthesized, 61,823 in the final database | closing-d |
| setup, extracted, 5% OCV, both modes | no negative slack | +7.3 ps at SS in func; shift +2.48 ns | closing-d sign-off |
| hold, extracted, 5% OCV, both modes | no negative slack | +0.4 ps at FF, +7.9 ps at TT, +13.8 ps at SS | closing-d sign-off |
| port registers' clock | within 44.45 ps of the mean arrival | 33.9 ps | closing-d sign-off |
| clock pin slew at TT | at most 60 ps | 56.7 ps | closing-d sign-off |
| clock insertion and skew | figures | mean register arrival 297 ps at SS, 226 at TT, 190 at FF; skew 103 ps | closing-d sign-off |
| slew | Liberty's and the SDC's | 344 pins over 320 ps at SS (worst 406 ps), 18 at TT, none at FF | closing-d sign-off |
| static IR drop | 3% per rail | VDD 1.99% (13.9 mV), VSS 2.04% (14.3 mV) | closing-d sign-off |
| routing, DRC, LVS | clean | 0 router violations (593,670 um, 743,713 vias); `drc` and `lvs` pass (the deck on the sampled windows; the SRAMs are black boxes) | closing-d sign-off |
| power on the workload | figure | 192.2 mW, 165.4 mW of it in the SRAMs' Liberty views (estimate) | closing-d sign-off |
| control outputs after reset | never unknown | none unknown in 64 cycles | `make xcheck` in closing-d |
| scan shift through every chain | 16 chains shift | 16 chains of up to 661 flops shift 725 bits each, inversion as recorded | `make scan-shift` on closing-d's final netlist |

### Release

Release 1.0 is tagged `v1.0` in this repository. Its RTL, constraints and
flow scripts are those of commit c3438a8, on which the last `make signoff`
call of closing-b ran. `signoff run --release` on closing-b's final
database gave SIGNOFF FAIL with 26 checks passed and `slack` and
`electrical` failed, so release 1.0 is not signed off, and its hand-off
views carry those two items, as `doc/integration.rst` lists. The RTL has
changed since (see above), so release 1.0's views do not match the
current design.

### Closed

- Three lanes: RTL, reference model, map compiler, cases and bench take
  both lane counts, and the review of the change (R3-1 to R3-8 in
  `doc/design_review.rst`) is answered with tests.
- Setup and hold at every corner in both modes (closing-c and closing-d):
  the L0 clock gate opens on the issue rule without the slot table's
  lookup, the schedule address steps within its 4 KB page from registered
  increments (an assertion checks the registers at every placed burst),
  and global route repairs with 30% of slew and 25 ps of setup margin.
- Clock tree: clock gates split by location, strip trees for the
  pass-through registers, subtree and branch matching, register clusters
  of at most 35 um, and an ECO step that takes a clock gate or clock
  buffer to a faster Vt where its clock pins pass 58 ps at TT
  (`doc/plan.rst`, Clock tree). `clocks` passes.
- Power grid: 10.8 um M8 and M9 mesh and generated supply points; `ir`
  passes at 2.04%.
- Routing, DRC, LVS, equivalence, the RTL proof, gate-level simulation,
  power and every other check but `electrical`.

### Open

- `electrical`: 344 pins over the slew limit at SS in closing-d. The fanout
  limit of 40 that the global-route stage set for the wide scan_en nets
  (one net of 101 loads broke the limit in closing-c) made the repair
  insert BUFx2 fanout buffers whose nets it did not revisit. A second
  repair pass (commit c65c70d) took the count on closing-d's global-route
  database from 8,667 to 0 (trial grt-pass2); closing-e and closing-f (in
  `runs/closing_runs_cd.rst`) follow it.
- The routed ECO changes Vt flavours only. Buffers added after detailed
  route made the router crash or strip wires (runs eco-e and closing-b's
  first sign-off), so buffer insertion stays with global route.
- The surviving mutant `u_slot_table.accept_due` changes no port in any
  legal AXI4 sequence (`doc/testbench.rst`).
- The SRAM views are typical only and the SRAMs have no layout, so every
  figure through them is an estimate, and DRC and LVS take them as their
  LEF pins. The DRC deck runs on the windows that the sign-off samples.
- The style suggestions for `rtl/`, `flow/` and `constraints/` from an
  earlier reading were not kept and were not applied; a new reading is
  open.
- The hand-off views have not been built from closing-d's database, and
  `doc/integration.rst` still carries closing-b's figures.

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
