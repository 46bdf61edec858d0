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
