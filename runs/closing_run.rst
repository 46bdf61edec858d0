Closing run
===========

Run closing-b took the three-lane design from a clean clone with an empty
build folder to GDS and through the whole sign-off, in ``build/pampero_ldc``
of that clone. It ran as a sequence of make calls, each rebuilding only the
stages whose scripts had changed:

.. list-table::
   :header-rows: 1

   * - call
     - commit
     - stages run
   * - ``make route NUM_THREADS=8 BACKEND_THREADS=6 ROUTE_THREADS=12``
     - 138c47f
     - synthesis, floorplan, placement, scan, clock tree (stopped in
       global route, see below)
   * - the same
     - 7d03fef
     - clock tree, global route, detailed route
   * - ``make signoff NUM_THREADS=8 BACKEND_THREADS=12 ROUTE_THREADS=12 SIGNOFF_ARGS=--record``
     - 7733c48
     - ECO, fill and GDS, sign-off (first sign-off, 297 open nets)
   * - the same
     - c3438a8
     - ECO, fill and GDS, sign-off, the project's checks

The second call followed the fix of the SRAM clock buffers (7d03fef), found
at global route of run closing-a. The fourth followed the fix of the ECO
stage, whose first version let the global router strip the wires of the
nets of swapped cells. Stage times of the last calls: synthesis 1 min,
floorplan 1 min, placement 9 min, scan under 1 min, clock tree about 6 min (from the logs' times),
global route 16 min, detailed route 41 min (0 violations,
577,759 um, 720,852 vias), ECO 7 min, fill and GDS 2 min, sign-off 13 min
at -j 12.

Results
-------

``SIGNOFF FAIL``: 23 checks pass. ``slack`` and ``electrical`` stay open in
``signoff/pending``. ``ir`` and ``clocks`` failed only because their pending
rows still stood, and the rows are now removed::

   SIGNOFF FAIL pampero_ldc (not signed off): 23 passed; failed: ir, clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - backend-3 (four lanes)
     - closing-b (three lanes)
   * - cells synthesized, placed, final
     - 55,476, 56,474, 66,403
     - 53,695, 54,238, 59,523
   * - utilization in the final database
     - 56.6%
     - 54.8%
   * - setup at SS, func
     - -35.5 ps on 51 endpoints
     - -7.7 ps on 2 endpoints (TNS -12 ps)
   * - hold, worst corner
     - -12.4 ps at FF on 9 endpoints
     - +0.06 ps at FF
   * - port registers from the mean arrival
     - 96.5 ps (limit 44.45)
     - 35.9 ps
   * - clock pin slew at TT
     - 94.3 ps (limit 60)
     - 59.2 ps
   * - mean clock arrival at SS, global skew
     - 339 ps, 171 ps
     - 297 ps, 84 ps
   * - pins over the slew limit at SS
     - 27
     - 54 (all scan_en at clock gate SE pins)
   * - static IR drop, VDD and VSS
     - 3.94% and 3.30%
     - 1.81% (12.7 mV) and 1.65% (11.6 mV)
   * - power on the workload
     - 195.2 mW
     - 191.9 mW (165.4 mW in the SRAM views)
   * - detailed route
     - 2 h 47 min, 671,287 um
     - 41 min, 577,759 um

``signoff run --release`` on the same database, with the pending rows of
``clocks`` and ``ir`` removed, gave::

   SIGNOFF FAIL pampero_ldc (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Worst paths
-----------

From the sign-off's ``timing/MODE/CORNER`` reports, slack in ns::

   func  SS setup -0.0077 u_map_fetcher.l0_qy[6]_reg -> u_read_path.u_bank_address.collision_reg
   func  SS hold   0.0095 u_tile_loader.head_tile_addr_q[22]_reg -> u_tile_loader.g_queue[26].entry_q[8]_reg
   func  TT setup  0.1356 rst_n -> u_output_buffer.m_axi_awvalid_reg
   func  TT hold   0.0084 u_map_fetcher.line_addr[30]_reg -> u_map_fetcher.stride_q[15]_reg
   func  FF setup  0.1870 rst_n -> u_output_buffer.m_axi_awvalid_reg
   func  FF hold   0.0001 u_map_fetcher.line_addr[30]_reg -> u_map_fetcher.stride_q[15]_reg
   shift SS setup  2.4971 m_axi_arready -> u_tile_loader.u_slot_table.g_slot[31].u_start_gate.u_icg_part1
   shift SS hold   0.0095 u_tile_loader.head_tile_addr_q[22]_reg -> u_tile_loader.g_queue[26].entry_q[8]_reg
   shift TT setup  2.6407 m_axi_arready -> u_tile_loader.u_slot_table.g_slot[14].u_start_gate.u_icg_part1
   shift TT hold   0.0084 u_map_fetcher.line_addr[30]_reg -> u_map_fetcher.stride_q[15]_reg
   shift FF setup  2.7136 m_axi_awready -> u_output_buffer.u_even_ram.u_macro
   shift FF hold   0.0001 u_map_fetcher.line_addr[30]_reg -> u_map_fetcher.stride_q[15]_reg

The two setup misses are the bank address stage's collision register, fed
by the lane comparisons of L0's quad coordinates, and the L0 clock gate's
enable from the fetcher's entry queue. Global-route repair stopped at
-14.9 ps on them, and the ECO's Vt swaps took the routed -40.4 ps to -7.7 ps
and then found no more. The first loses 110 ps to clock skew. Its launch
register sits behind a split gate and sees the edge at 367 ps, while the
collision register has no gate and hangs on the ungated registers' subtree
at 258 ps::

   0.3659 ^ u_map_fetcher.u_l0_gate.u_icg_part8/GCLK (ICGx3_ASAP7_75t_R)
   1.1469 ^ u_read_path.u_bank_address.collision_reg/CLK (SDFHx1_ASAP7_75t_L)   (0.889 later)

The matching puts the mean of that subtree on the mean of all registers,
but not each ungated register next to the gated ones that feed it. That,
or a pipeline stage in the RTL, is the next fix.

Global route and grid cost
--------------------------

No overflow. Usage by layer after repair (demand over the router's
resources, with 20% held back, 30% on M2)::

   M2 42.06%  M3 43.93%  M4 27.21%  M5 18.25%  M6 29.57%  M7 2.95%  total 28.32%

The supply straps on M5 to M7 keep backend-3's pitches (6%, 12% and 12% of
the tracks), and the M8 and M9 mesh carries no signal.

Clock
-----

On placement parasitics after the tree (``scripts/clock_report.tcl``)::

   clock slow: 10537 registers, arrival 268.7 to 324.1 ps, mean 299.5 ps, global skew 55.3 ps
     other port registers        660    277.9   302.8   319.8 ps  from mean  -21.6  +20.3 ps
     pass-through stage 1        384    290.3   291.0   291.9 ps  from mean   -9.2   -7.6 ps
     pass-through stage 2        384    288.4   289.4   290.1 ps  from mean  -11.2   -9.4 ps
     SRAM clock pins              36    223.9   242.1   267.4 ps  from mean  -75.6  -32.1 ps (slow)

On the final database's own extraction (``make clock-report``)::

   clock slow: 10537 registers, arrival 260.4 to 344.6 ps, mean 297.0 ps, global skew 84.2 ps
     gated core registers       8733    260.4   298.8   344.6 ps  from mean  -36.6  +47.6 ps
     other port registers        660    264.9   305.7   332.7 ps  from mean  -32.1  +35.7 ps
     pass-through stage 1        384    277.4   278.8   280.1 ps  from mean  -19.6  -16.9 ps
     pass-through stage 2        384    271.5   273.3   274.9 ps  from mean  -25.5  -22.1 ps
   clock fast: 10537 registers, arrival 149.7 to 225.4 ps, mean 182.0 ps, global skew 75.7 ps
     SRAM clock pins              36    219.3   241.1   266.4 ps  from mean  -77.7  -30.7 ps (slow)
   clock gates: 1018, 1 to 16 registers each (mean 9.0)
     gate to register distance: mean 6.1 um, largest 30.1 um
     gate lead at slow: 20.8 to 59.8 ps, mean 41.4 ps

The routed tree is 30 ps wider than its placement estimate, and the strips,
matched on M5 wire estimates, came 17 to 26 ps early. The sign-off measured
a mean arrival of 297 ps at SS, 222 ps at TT and 182 ps at FF, a skew of
84 ps, port registers within 35.9 ps of the mean and a clock pin slew of
59.2 ps at TT. The last ``make signoff`` call (ECO to the clock report)
took 23 minutes.

ECO
---

The ECO read its own extraction of the routed database, which agreed with
the sign-off to within 0.1 ps at the worst setup endpoint::

   routed slow: setup WNS -40.4 TNS -364.6, hold WNS 9.5 TNS 0.0 ps
   routed fast: setup WNS 183.8 TNS 0.0, hold WNS -3.0 TNS -5.7 ps
   eco round 1: 78 setup swaps to a faster Vt (14 resizes taken back), 8 slew swaps to a faster Vt, 4 hold swaps to a slower Vt
   eco round 2: 23 setup swaps to a faster Vt (6 resizes taken back), 3 slew swaps to a faster Vt, 0 hold swaps to a slower Vt
   eco round 3 slow: setup WNS -7.7 TNS -12.0, hold WNS 9.5 TNS 0.0 ps
   eco: 113 cells swapped on the routed copy, routed nets 61089 before and 61089 after

The slew swaps took the pins over the limit from 127 to 95 on the ECO's
own count, and the sign-off found 54 at SS. These are scan_en loads: the
split clock gates added 1,018 SE pins to the scan_en tree, which was
buffered on global-route parasitics without margin.

Not run or not checked
----------------------

- The DRC deck ran on the windows that the sign-off samples, and the SRAMs
  are black boxes in DRC and LVS.
- Every figure through the SRAMs rests on their typical-only views.
- The four-lane build was not taken through the back end again.

Trial grt-margin
----------------

After the closing run, closing-b's post-tree database was taken through
global route again with 20% of slew margin and 10 ps of setup margin in the
repair, then detailed route (45 minutes, 0 violations), the ECO and fill,
and ``signoff run --only slack,electrical,clocks,routing,ir``. It is a
trial, not a clean run, and its flow change is committed after release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - closing-b
     - grt-margin
   * - setup at global route, after repair
     - -14.9 ps
     - +8.3 ps
   * - setup after routing, before the ECO
     - -40.4 ps
     - -15.6 ps
   * - setup at sign-off
     - -7.7 ps on 2 endpoints
     - -2.1 ps on 1 endpoint (the L0 gate enable)
   * - pins over the slew limit
     - 54 at SS, 87 at FF
     - none at SS and TT, 9 at FF (worst 324 ps)
   * - clocks, ir, routing
     - pass
     - pass

The next closing run starts from this change.
