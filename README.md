# Pampero-LDC

Pampero-LDC is the lens-distortion correction engine of a camera ISP. It warps
one 12-bit image plane per pass by backward mapping with bilinear
interpolation, at four output pixels per cycle on one 1.125 GHz clock. Source
tiles come over an AXI4 read master into a scheduled pixel cache of 32 tile
slots that never misses, and output lines leave over an AXI4 write master. A
384-bit pass-through bus crosses the block in two register stages. The block
is flat on ASAP7, with sixteen fakeregfile_128x64 cache banks and two
fakeregfile_64x64 line buffers.

![placed layout](runs/pampero_ldc_placed.png)

## Status

The design is **not signed off**: no complete `signoff run` has passed yet. The
table gives each target against the latest measured figure and the run that
made it. Runs are recorded in `runs/` (`runs/runs.csv` and one record per
run); bench figures come from `signoff run --only lock,design,bench,coverage,mutants`.

| target | specification | measured | run |
|---|---|---|---|
| throughput per lane (`pixels_per_kcycle / lanes`) | at least 970 | 990 (3,961 at 4 lanes) | bench workload, commit 9f9a3be |
| bench runs | all pass | 12 of 12 | commit 9f9a3be |
| coverage, lines / branches | 90% / 90% | 99.7% / 98.3% | commit 9f9a3be |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | commit 9f9a3be |
| read latency L0 to C | 5 cycles | 5 (RTL assertion, every bench run) | commit 9f9a3be |
| setup at SS, after placement | within 5% of 889 ps | +18.1 ps | place-d, commit 9f9a3be |
| utilization at the start | 48% | 48.0% | place-d |
| height over width | 1.0 to 1.3 | 1.195 (151.85 x 181.44 um) | place-d |
| SLVT share of cells | at most 32% | 5.3% of 56,192 | place-d |
| pass-through stages | exactly 2 on every bit | 384 of 384 | place-d, `scripts/check_targets.py` |
| pin edges, pt bit heights, layers | as planned | all met | place-d, `scripts/check_floorplan.py` |
| placed cells | about 49,000 | 56,192 (15% over) | place-d |
| control outputs after reset | never unknown | none unknown in 64 cycles | `make xcheck`, commit 9f9a3be |
| scan shift through every chain | 16 chains shift | 16 chains of 668 shift 732 random bits, inversion as recorded | `make scan-shift` on backend-2's netlist (RTL of 5d1d492) |
| setup and hold after the clock tree | no negative slack in either mode | setup -31.3 ps (slow), hold -5.1 ps (fast), flow SDC only | backend-2, RTL of 5d1d492 |
| clock skew | within 30 ps of the mean at port registers | 231 ps setup skew over all registers | backend-2 |
| routing, DRC, LVS | clean | global route without overflow; detailed route not finished; DRC and LVS not run | backend-1 |
| static IR drop | 3% per rail | not measured yet | none |

### Open

- No routed database, GDS or sign-off run exists yet. The back end's passes (`runs/backend_first_pass.rst`) reach the
  clock tree at -31 ps of setup with 2,362 hold buffers, but the tree's skew (231 ps) is far over 30 ps and the first
  detailed route, on an earlier placement, left 43,826 violations after its first pass.
- The RTL accepts `LANES` = 4 only. A three-lane build, nearer the 49,000-cell estimate, has not been written, so the
  three-lane deadlock case of the design review rests on the Murphi model alone.
- The scan shift simulation (`make scan-shift`) has run on the back end's scan netlists, not yet on a final one. Skew at the port registers and insertion delay are judged by the sign-off command's `clocks` check, so the project
  keeps no script of its own for them.
- Two surviving mutants (listed in `doc/testbench.rst`) have no port-level test.
- The RTL is not frozen.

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
| `make model` | the Murphi models (outside CI, about six minutes) |
| `make cases` | regenerates `tests/cases/` |
| `make signoff` | the whole flow to GDS, the full sign-off run, then the project's own checks on the final database |
| `make xcheck` | the four-state start-up simulation alone |
