Closing runs closing-c and closing-d
====================================

Both runs start from a clean clone with an empty build folder, under
``/var/cache``, with ``make route NUM_THREADS=8 BACKEND_THREADS=8
ROUTE_THREADS=12`` and then ``make signoff ... SIGNOFF_ARGS=--record``.
Each make call rebuilds only the stages whose inputs changed.

Run closing-c
-------------

Commit 82222e5: the L0 gate on ``l0_load`` (RTL c18f723) and the
global-route repair with 30% of slew margin and 25 ps of setup margin.
``make route`` at 8/8/12 threads, then ``make signoff NUM_THREADS=6
BACKEND_THREADS=6 ROUTE_THREADS=6 SIGNOFF_ARGS=--record`` (ECO at 6
threads, sign-off at ``-j 6``, beside the next run's early stages).

Stage times (from the databases' dates): synthesis 1 min, floorplan 1,
placement 8, scan 1, clock tree 8, global route 21, detailed route 50
(46 min 28 s in the router's own count, 0 violations, 584,827 um,
729,216 vias), ECO 4, fill and GDS 1, sign-off 27 min at ``-j 6``.

Timing through the stages at SS, worst setup slack::

   tree built slow: setup WNS -109.8 TNS -7919.7, hold WNS -48.5 TNS -18536.9 ps
   placed slow: setup WNS 0.8 TNS 0.0, hold WNS 8.6 TNS 0.0 ps
   global route slow: setup WNS -72.8 TNS -5310.0, hold WNS 1.5 TNS 0.0 ps
   global route repaired slow: setup WNS -6.2 TNS -6.2, hold WNS 14.5 TNS 0.0 ps
   global route repaired fast: setup WNS 217.9 TNS 0.0, hold WNS 5.8 TNS 0.0 ps
   routed slow: setup WNS -10.5 TNS -10.5, hold WNS 12.1 TNS 0.0 ps
   routed fast: setup WNS 198.5 TNS 0.0, hold WNS -2.3 TNS -2.3 ps
   eco round 1 slow: setup WNS 0.7 TNS 0.0, hold WNS 12.1 TNS 0.0 ps
   eco round 1 fast: setup WNS 198.5 TNS 0.0, hold WNS 1.8 TNS 0.0 ps
   eco: 3 cells swapped on the routed copy, routed nets 62160 before and 62160 after

The worst endpoint at global route was the loader's schedule address
(``sched_addr_q[35]``, -6.2 ps): a 36-bit adder whose upper 31 bits ABC had
mapped as a ripple chain of OR gates, launched 52 ps late against its
capture register. The setup margin took the L0 gate's enable and the
collision register out of the list; the next endpoints were at +6.9 ps and
more.

Sign-off::

   SIGNOFF FAIL pampero_ldc (not signed off): 24 passed; failed: slack, clocks; open: electrical

- ``slack`` failed only because its pending row still stood: setup
  +5.9 ps at SS and hold +1.8 ps at FF, both modes.
- ``clocks`` failed on the clock pin slew at TT: 63.0 ps (limit 60) at 4
  flops of the schedule buffer behind one ICGx5 whose 15 flops spread over
  24 x 16 um. Port registers were within 28.3 ps of the mean.
- ``electrical``: 35 pins over the 320 ps slew limit at SS, 37 at TT, 50
  at FF (worst 383 ps), all on one scan_en net of 101 loads in a 9 x 12 um
  patch of the schedule buffer, and the buffer that it feeds.

Worst paths, slack in ns, from the sign-off's timing reports::

   func  SS setup   0.0059 m_axi_bvalid -> u_map_fetcher.map_error_reg
   func  SS hold    0.0121 u_tile_loader.g_queue[13].entry_q[13]_reg -> u_tile_loader.g_queue[9].entry_q[16]_reg
   func  TT setup   0.1452 m_axi_bvalid -> u_map_fetcher.map_error_reg
   func  TT hold    0.0076 u_read_path.u_pixel_select.corner[89]_reg -> u_read_path.x_valid_reg
   func  FF setup   0.2054 rst_n -> u_output_buffer.m_axi_awvalid_reg
   func  FF hold    0.0018 u_read_path.u_pixel_select.corner[89]_reg -> u_read_path.x_valid_reg
   shift SS setup   2.4729 m_axi_bvalid -> u_map_fetcher.map_error_reg
   shift SS hold    0.0121 u_tile_loader.g_queue[13].entry_q[13]_reg -> u_tile_loader.g_queue[9].entry_q[16]_reg
   shift TT setup   2.6122 m_axi_bvalid -> u_map_fetcher.map_error_reg
   shift TT hold    0.0076 u_read_path.u_pixel_select.corner[89]_reg -> u_read_path.x_valid_reg
   shift FF setup   2.6873 m_axi_bvalid -> u_map_fetcher.map_error_reg
   shift FF hold    0.0018 u_read_path.u_pixel_select.corner[89]_reg -> u_read_path.x_valid_reg

Other figures: static IR drop VDD 1.81% (12.7 mV), VSS 1.66% (11.6 mV);
power 192.1 mW on the workload (165.4 mW in the SRAM views); 60,594 cells,
utilization 55.2%; global-route usage 28.66% with no overflow (M2 to M7
as in closing-b); mean register arrival 281.6 ps at SS, 211.9 at TT, 175.2
at FF, global skew 67.8 ps at SS; SLVT share 6.0%; flops behind clock
gates 88.6%; 16 scan chains shift; no control output unknown after reset.

Why the scan_en net broke the limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed database, with the ECO's extraction, the net's driver
(BUFx24) switches in 87 ps, and its far pins see 386 ps. On the
global-route parasitics of the same net the far pins saw 150 ps, well
inside the 224 ps that the repair's 30% margin aims at. The detailed
router's tree over 101 pins in dense flops carries far more resistance
than the estimate, so margin does not cover it. Only the scan_en tree has
data nets of more than 48 loads. The fix for the next run is a fanout limit
of 40 in the global-route stage (commit c972126).

Trial eco-clk
-------------

The ECO stage with the clock pin slew step (commit 50474cd) on closing-c's
routed database, in a folder of its own, 6 threads::

   clock slew: u_tile_loader.u_schedule_buffer.g_row\[3\].u_high_gate.u_icg_part1 ICGx5_ASAP7_75t_R to ICGx5_ASAP7_75t_L (6 pins over 58.0 ps at TT)
   clock slew: u_tile_loader.u_schedule_buffer.g_row\[3\].u_high_gate.u_icg_part1 ICGx5_ASAP7_75t_L to ICGx5_ASAP7_75t_SL (2 pins over 58.0 ps at TT)
   eco round 3 slow: setup WNS 0.7 TNS 0.0, hold WNS 12.1 TNS 0.0 ps
   eco round 3 fast: setup WNS 198.5 TNS 0.0, hold WNS 1.8 TNS 0.0 ps
   eco: 0 clock pins over 58.0 ps at TT, behind 0 drivers

The sign-off was not run on that database.

Run closing-d
-------------

Commit d30c0e8 (RTL freeze: the schedule address steps within its 4 KB
page) with the global-route fanout limit of c972126. ``make route`` at
8/8/12 threads from a clean clone.

The first tree (the builder's own 50 um register clusters) left hold at
-42.8 ps at FF on ``rst_n`` into ``u_tile_loader.m_axi_rready_reg``, which
the repair could not mend. That port register came 58 ps after the mean at
FF behind a leaf whose wire took 137 ps at FF and 148 ps at SS. The run
was stopped in global route, the clusters were limited to 35 um (trial
cts35, commit 50474cd, with the ECO's clock pin slew step), and the clone
was brought to 50474cd. ``make route`` then rebuilt the tree, global route
and detailed route: tree 8 min, global route 29 min, detailed route 41 min
(38 min 27 s in the router's count, 0 violations, 593,670 um, 743,713
vias).

::

   placed slow: setup WNS 0.1 TNS 0.0, hold WNS 12.6 TNS 0.0 ps
   placed fast: setup WNS 150.8 TNS 0.0, hold WNS 5.0 TNS 0.0 ps
   global route slow: setup WNS -95.3 TNS -5932.1, hold WNS -17.6 TNS -97.4 ps
   global route repaired slow: setup WNS -0.9 TNS -0.9, hold WNS 17.3 TNS 0.0 ps
   global route repaired fast: setup WNS 194.3 TNS 0.0, hold WNS 2.1 TNS 0.0 ps
   routed slow: setup WNS -12.6 TNS -32.3, hold WNS 13.8 TNS 0.0 ps
   routed fast: setup WNS 158.1 TNS 0.0, hold WNS -0.4 TNS -0.4 ps
   eco round 3 slow: setup WNS 4.2 TNS 0.0, hold WNS 13.8 TNS 0.0 ps
   eco round 3 fast: setup WNS 167.8 TNS 0.0, hold WNS 0.4 TNS 0.0 ps
   eco: 0 clock pins over 58.0 ps at TT, behind 0 drivers
   eco: 115 cells swapped on the routed copy, routed nets 63389 before and 63389 after

The ECO took four clock gates to a faster Vt for clock pin slew. The worst
setup endpoints at global route were the loader's read address register
(``m_axi_araddr``) from the tile queue's read index, whose launch register
is clocked 89 ps after the capture register.

The fanout limit went wrong: the repair split the wide nets with BUFx2
fanout buffers (40 loads over 30 x 22 um) and did not return to them.
Global route ended with 8,667 pins over the slew limit (counted afterwards
on its database), detailed route with 3,440 (worst 449 ps), and the ECO's
faster Vt took them to 344 (worst 405 ps, scan_en loads in the read
crossbar). One more ``repair_design`` pass on the global-route database
(trial grt-pass2, 3 threads) took the count from 8,667 to 0, and still 0
after the incremental route. That pass is in the stage since commit
c65c70d, and run closing-e starts from closing-d's tree with it.

closing-d's database went on through fill and GDS and the whole sign-off
as it was (``make signoff NUM_THREADS=6 BACKEND_THREADS=6 ROUTE_THREADS=6
SIGNOFF_ARGS=--record``, 25 min at ``-j 6``, beside run closing-e)::

   SIGNOFF FAIL pampero_ldc (not signed off): 25 passed; failed: slack; open: electrical

- ``slack`` failed only because its pending row still stood: setup
  +7.3 ps at SS, hold +0.4 ps at FF, both modes.
- ``clocks`` passed: clock pin slew 56.7 ps at TT, port registers within
  33.9 ps of the mean; mean arrival 297.2 ps at SS, 226.0 at TT, 189.6 at
  FF; global skew 102.6 ps.
- ``electrical``: 344 pins over the slew limit at SS and 18 at TT (worst
  406 ps), the fanout buffers' nets above.

Worst paths, slack in ns::

   func  SS setup   0.0073 u_tile_loader.queue_read_q[2]_reg -> u_tile_loader.m_axi_araddr[14]_reg
   func  SS hold    0.0138 u_tile_loader.g_queue[3].entry_q[1]_reg -> u_tile_loader.g_queue[6].entry_q[1]_reg
   func  TT setup   0.1254 rst_n -> u_output_buffer.m_axi_awvalid_reg
   func  TT hold    0.0079 u_tile_loader.u_slot_table.lower[4]_reg -> u_tile_loader.u_slot_table.blocked_lower[0]_reg
   func  FF setup   0.1775 rst_n -> u_output_buffer.m_axi_awvalid_reg
   func  FF hold    0.0004 u_tile_loader.u_slot_table.lower_right[48]_reg -> u_tile_loader.u_slot_table.blocked_lower_right[9]_reg
   shift SS setup   2.4825 m_axi_arready -> u_tile_loader.u_slot_table.g_slot[0].u_start_gate.u_icg_part3
   shift SS hold    0.0138 u_tile_loader.g_queue[3].entry_q[1]_reg -> u_tile_loader.g_queue[6].entry_q[1]_reg
   shift TT setup   2.6285 m_axi_awready -> u_output_buffer.u_even_ram.u_macro
   shift TT hold    0.0079 u_tile_loader.u_slot_table.lower[4]_reg -> u_tile_loader.u_slot_table.blocked_lower[0]_reg
   shift FF setup   2.6952 m_axi_awready -> u_output_buffer.u_even_ram.u_macro
   shift FF hold    0.0004 u_tile_loader.u_slot_table.lower_right[48]_reg -> u_tile_loader.u_slot_table.blocked_lower_right[9]_reg

Other figures: static IR drop VDD 1.99% (13.9 mV), VSS 2.04% (14.3 mV);
power 192.2 mW on the workload (165.4 mW in the SRAM views); 53,850 cells
synthesized, 61,823 in the final database, utilization 55.5%; SLVT share
5.5%; flops behind clock gates 88.3%; 16 scan chains of up to 661 flops
shift; no control output unknown after reset; coverage 99.75% of lines and
98.56% of branches; mutants 96.7% (the survivor ``accept_due``), control
mutants 100%; workload 2,956 pixels per kcycle (985.3 per lane).

Run closing-e
-------------

A clean clone at commit c65c70d whose build folder took closing-d's
databases up to the tree (content equal, so make rebuilt only global and
detailed route), ``make route`` at 8/8/12 threads. The second repair pass
left no pin over the slew limit, but the repairs then moved timing::

   global route slow: setup WNS -95.3 TNS -5932.1, hold WNS -17.6 TNS -97.4 ps
   repair_design, second pass: 287 resized, 711 buffers (+1.5% area)
   repair_timing -setup: WNS +19.3 ps (margin 25 ps)
   repair_timing -hold: 1,483 hold buffers, WNS +10.0 ps at FF (margin 10 ps)
   global route repaired slow: setup WNS -10.9 TNS -58.5, hold WNS 1.6 TNS 0.0 ps
   global route repaired fast: setup WNS 188.8 TNS 0.0, hold WNS -16.3 TNS -418.1 ps
   global route repaired: 0 pins over the slew limit

In closing-d the hold repair had stopped after 31 buffers, because setup
stood at -1.7 ps; here setup had room, and legalizing 2,200 new cells and
routing them again cost 30 ps of setup and 26 ps of hold. The stage now
repairs again, up to two more rounds with smaller margins, on the
parasitics after legalization and the incremental route (commit d6b1b5d,
run closing-f). Closing-e's detailed route went on beside it.

Closing-e's detailed route (32 min 15 s in the router's count, 0
violations, 594,277 um, 748,215 vias) and ECO, at 12 threads::

   routed slow: setup WNS -18.7 TNS -116.6, hold WNS 2.6 TNS 0.0 ps
   routed fast: setup WNS 177.3 TNS 0.0, hold WNS -11.9 TNS -181.5 ps
   eco round 1: 16 setup swaps to a faster Vt (4 resizes taken back), 5 slew swaps (data and clock) to a faster Vt, 31 hold swaps to a slower Vt
   eco round 3 slow: setup WNS -11.3 TNS -26.6, hold WNS 13.3 TNS 0.0 ps
   eco round 3 fast: setup WNS 177.3 TNS 0.0, hold WNS -3.0 TNS -3.9 ps
   eco: 2 clock pins over 58.0 ps at TT, behind 1 drivers

Its sign-off was not run: the ECO's own timing already missed.

Run closing-f
-------------

A clean clone at commit d6b1b5d with closing-d's databases up to the tree,
as for closing-e. Global route at 3 threads (beside closing-e's detailed
route), detailed route at 12::

   global route repaired slow: setup WNS -10.9 TNS -58.5, hold WNS 1.6 TNS 0.0 ps
   global route repaired fast: setup WNS 188.8 TNS 0.0, hold WNS -16.3 TNS -418.1 ps
   global route repair round 2 slow: setup WNS 12.4 TNS 0.0, hold WNS 12.9 TNS 0.0 ps
   global route repair round 2 fast: setup WNS 219.9 TNS 0.0, hold WNS 5.0 TNS 0.0 ps
   global route repaired: 0 pins over the slew limit

The second round needed 10 buffers for slew, 209 resizes for setup and 95
hold buffers, and one round was enough.

Detailed route took 34 min 12 s in the router's count (0 violations,
594,465 um, 748,944 vias), 12 threads. The ECO as it stood at d6b1b5d::

   routed slow: setup WNS -22.2 TNS -70.3, hold WNS 14.4 TNS 0.0 ps
   routed fast: setup WNS 219.9 TNS 0.0, hold WNS 1.1 TNS 0.0 ps
   eco round 3 slow: setup WNS -2.4 TNS -4.4, hold WNS 14.3 TNS 0.0 ps
   eco: 0 clock pins over 58.0 ps at TT, behind 0 drivers

and no pin over the slew limit at any corner. The two endpoints left were
the slot table's ``blocked_lower[23]`` and ``[18]`` from the schedule
buffer's head register, launched 81 ps after the capture register, with
five LVT cells on the path. The resizer's only move there was a resize,
which the stage takes back, so it stopped. The stage now also swaps cells
along a failing setup path to a faster Vt, from the endpoint back, where
the total negative slack improves and hold and slew get no worse (commit
673b129). A sign-off started on the d6b1b5d database was stopped after
its first checks, and the stage ran again::

   eco round 1: 4 setup swaps to a faster Vt (1 resizes taken back), 4 slew swaps (data and clock) to a faster Vt, 0 hold swaps to a slower Vt
   eco round 3 slow: setup WNS 1.4 TNS 0.0, hold WNS 14.3 TNS 0.0 ps
   eco round 3 fast: setup WNS 219.9 TNS 0.0, hold WNS 1.1 TNS 0.0 ps
   eco: 0 clock pins over 58.0 ps at TT, behind 0 drivers
   eco: 8 cells swapped on the routed copy, routed nets 64313 before and 64313 after

The same stage on the same database in a folder of its own at 3 threads
(trial eco-setup) gave the same figures.

Sign-off of closing-f (``make signoff NUM_THREADS=8 BACKEND_THREADS=12
ROUTE_THREADS=12 SIGNOFF_ARGS=--record`` at 673b129, ECO to sign-off; the
sign-off itself 16 minutes at ``-j 12``), with ``signoff/pending`` empty::

   SIGNOFF PASS pampero_ldc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst paths, slack in ns, from the sign-off's timing reports::

   func  SS setup   0.0014 u_tile_loader.u_schedule_buffer.head[51]_reg -> u_tile_loader.u_slot_table.blocked_right[2]_reg
   func  SS hold    0.0143 u_read_path.g_regrouped.present[20]_reg -> u_read_path.m_quad_bank[29]_reg
   func  TT setup   0.1608 rst_n -> u_output_buffer.m_axi_awvalid_reg
   func  TT hold    0.0091 u_read_path.g_regrouped.present[20]_reg -> u_read_path.m_quad_bank[29]_reg
   func  FF setup   0.2039 rst_n -> u_output_buffer.m_axi_awvalid_reg
   func  FF hold    0.0011 u_read_path.px_last_reg -> u_output_buffer.m_axi_wdata[0]_reg
   shift SS setup   2.4791 m_axi_arready -> u_tile_loader.u_slot_table.g_slot[25].u_start_gate.u_icg
   shift SS hold    0.0143 u_read_path.g_regrouped.present[20]_reg -> u_read_path.m_quad_bank[29]_reg
   shift TT setup   2.6396 m_axi_arready -> u_tile_loader.u_slot_table.g_slot[25].u_start_gate.u_icg
   shift TT hold    0.0091 u_read_path.g_regrouped.present[20]_reg -> u_read_path.m_quad_bank[29]_reg
   shift FF setup   2.7089 m_axi_awready -> u_output_buffer.u_even_ram.u_macro
   shift FF hold    0.0011 u_read_path.px_last_reg -> u_output_buffer.m_axi_wdata[0]_reg

Figures: static IR drop VDD 1.96% (13.7 mV), VSS 2.01% (14.1 mV); power
192.2 mW on the workload (165.4 mW in the SRAM views); 53,850 cells
synthesized, 62,747 in the final database, utilization 56.4%; no pin over
the slew limit; clock pin slew 57.6 ps at TT; port registers within 36.3
ps of the mean; mean register arrival 308.7 ps at SS, 232.2 at TT, 192.2
at FF; global skew 115.3 ps; SLVT share 5.4%; flops behind clock gates
88.3%; utilization at the start 48.1%; floorplan and target checks pass;
no control output unknown after reset. The routed picture is
``runs/pampero_ldc_routed.png``.

``make -j2 handoff HANDOFF_RUN=closing-f HANDOFF_THREADS=2`` on the final
database, beside the sign-off: LEF check pass, the timing models within
2 ps of the block at every corner (largest difference 0.0 ps), 16 scan
chains; its summary is ``runs/handoff_summary_closing-f.txt`` (generated by
make handoff).

The clock report on the final database (``make clock-report``, part of ``make signoff``)::

   clock slow: 10566 registers, arrival 259.0 to 374.3 ps, mean 308.7 ps, global skew 115.3 ps
     gated core registers       8733    265.8   309.3   374.3 ps  from mean  -42.9  +65.6 ps
     other port registers        660    278.9   315.0   336.9 ps  from mean  -29.8  +28.2 ps
     pass-through stage 1        384    303.4   305.0   307.2 ps  from mean   -5.3   -1.5 ps
     pass-through stage 2        384    300.3   302.2   303.6 ps  from mean   -8.3   -5.0 ps
     ungated core registers      405    259.0   294.6   317.2 ps  from mean  -49.7   +8.6 ps
   clock fast: 10566 registers, arrival 151.2 to 250.5 ps, mean 192.2 ps, global skew 99.3 ps
     gated core registers       8733    160.2   192.8   250.5 ps  from mean  -32.0  +58.3 ps
     other port registers        660    170.8   204.3   228.5 ps  from mean  -21.4  +36.3 ps
     pass-through stage 1        384    178.2   179.8   182.0 ps  from mean  -14.0  -10.2 ps
     pass-through stage 2        384    175.9   177.8   179.2 ps  from mean  -16.3  -13.0 ps
     ungated core registers      405    151.2   184.5   204.5 ps  from mean  -41.0  +12.3 ps
     SRAM clock pins              36    213.6   248.5   270.8 ps  from mean  -95.1  -37.8 ps (slow)
     SRAM clock pins              36    132.8   158.0   175.1 ps  from mean  -59.4  -17.1 ps (fast)
   clock gates: 961, 1 to 16 registers each (mean 9.0)
     gate to register distance: mean 6.6 um, largest 30.2 um
     gate lead at slow: 21.3 to 61.3 ps, mean 42.5 ps

``signoff run signoff/pampero_ldc.toml -D flow_out=build/pampero_ldc -j 10
--release`` on the same database, beside the clock report::

   SIGNOFF PASS pampero_ldc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
