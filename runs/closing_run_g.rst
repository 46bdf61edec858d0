Closing runs closing-g and closing-h
====================================

Closing-g is the single ``make signoff`` from an empty build folder at
commit 15c7957, whose RTL, constraints and flow are those of 673b129
(closing-f's last make call). A fresh clone under ``/var/cache`` got an
empty folder as ``build/`` and ran::

   make signoff NUM_THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record

It rebuilt every stage from synthesis to GDS, ran the sign-off at ``-j 8``
and then the project's checks, and exited with status 0 after 1 h 54 min 29 s::

   SIGNOFF PASS pampero_ldc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   all targets met
   X CHECK PASS: no control output unknown in 64 cycles after reset
   SCAN SHIFT PASS

``record`` is not judged in a run without ``--release``. It wrote its 18
figures to ``runs/signoff.csv``, which now holds this run's figures.

Time per stage
--------------

Wall time of each stage, from the end of the previous stage's log (for
synthesis, the start of the run) to the end of its own, on this machine
beside short jobs of a few seconds and two threads.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
   * - synthesis
     - 8
     - 1 min 1 s
   * - floorplan
     - 8
     - 1 min 2 s
   * - placement
     - 8
     - 8 min 26 s
   * - clock gate split and scan
     - 8
     - 12 s
   * - clock tree
     - 8
     - 6 min 33 s
   * - global route with repair
     - 8
     - 31 min 23 s
   * - detailed route (about 25 GB)
     - 12
     - 37 min 32 s (35 min 2 s in the router's count)
   * - ECO
     - 12
     - 3 min 7 s
   * - fill and GDS
     - 8
     - 26 s
   * - sign-off, supply points and project checks
     - 8
     - 24 min 47 s

Against closing-f
-----------------

The synthesized netlist is the same file as closing-f's. The placed
DEF differed from closing-f's in the orientation of one cell (``_55752_``,
N against FN, so 15,033 cells mirrored against 15,034), and from the clock
tree on every figure that the stages print was the same as closing-f's. The final DEF and the routed picture are
byte for byte those of closing-f, so the two runs end in the same layout.
That also shows that closing-f's make calls, which rebuilt the changed
stages in a build folder carried from closing-d, gave what a clean run
gives.

::

   tree built slow: setup WNS -112.3 TNS -3973.3, hold WNS -61.6 TNS -14846.1 ps
   placed slow: setup WNS 0.2 TNS 0.0, hold WNS 10.5 TNS 0.0 ps
   placed fast: setup WNS 164.2 TNS 0.0, hold WNS 4.9 TNS 0.0 ps
   global route overflow: 0 (worst gcell 0 horizontal, 0 vertical)
   global route repair round 2 slow: setup WNS 12.4 TNS 0.0, hold WNS 12.9 TNS 0.0 ps
   global route repair round 2 fast: setup WNS 219.9 TNS 0.0, hold WNS 5.0 TNS 0.0 ps
   global route repaired: 0 pins over the slew limit
   detailed route: 0 DRC markers left
   routed slow: setup WNS -22.2 TNS -70.3, hold WNS 14.4 TNS 0.0 ps
   routed fast: setup WNS 219.9 TNS 0.0, hold WNS 1.1 TNS 0.0 ps
   eco round 1: 4 setup swaps to a faster Vt (1 resizes taken back), 4 slew swaps (data and clock) to a faster Vt, 0 hold swaps to a slower Vt
   eco round 3 slow: setup WNS 1.4 TNS 0.0, hold WNS 14.3 TNS 0.0 ps
   eco round 3 fast: setup WNS 219.9 TNS 0.0, hold WNS 1.1 TNS 0.0 ps
   eco: 0 clock pins over 58.0 ps at TT, behind 0 drivers

Worst paths
-----------

Slack in ns, from the sign-off's timing reports of each mode and corner
(extracted parasitics, 5% OCV)::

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

The func setup path at SS is the schedule buffer's head register into the
slot table's blocked vectors. Its launch clock passes five buffers and the
head register's clock gate and arrives at 338.8 ps, while the capture
register hangs on the shallow tree of ungated registers at 274.3 ps, so
64.5 ps of the period goes to skew. The tree stage's matching log shows
why that branch stays early::

   branch offsets from the mean arrival: free -15.4 ps east -70.9 ps west -70.4 ps
   branch offsets from the mean arrival: free +47.0 ps east -45.7 ps west -45.0 ps
   branch offsets from the mean arrival: free -7.6 ps east -28.2 ps west -27.5 ps
   branch offsets from the mean arrival: free -8.8 ps east -13.0 ps west -12.3 ps
   branch offsets from the mean arrival: free -10.0 ps east +2.2 ps west +2.8 ps

One BUFx4f at the head of the ungated branch, placed at the tree root,
moves it by about 60 ps, so the step is taken back and the branch ends
10 ps early on placement parasitics (14 ps routed, ``make clock-report``).

The hold path at FF runs from the read path's last-pixel flag into the
AXI4 write data register.

Static IR drop
--------------

Each rail fed at the 238 crossings of its M9 and M8 straps, with the
workload's activity:

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - at
   * - VDD
     - 13.7 mV (1.96%)
     - (85.05, 117.99) um, beside ``clkbuf_1_1_0_clk_regs``
   * - VSS
     - 14.1 mV (2.01%)
     - ``clkbuf_1_1_0_clk_regs`` at (85.05, 118.26) um

The worst point of both rails is ``clkbuf_1_1_0_clk_regs``, a BUFx12f of
the ungated register tree that drives 86 fF. It stands in the channel
between banks 4 and 5 of the north row.

Clock
-----

``make clock-report`` on the final database, with extracted parasitics::

   clock slow: 10566 registers, arrival 259.0 to 374.3 ps, mean 308.7 ps, global skew 115.3 ps
     gated core registers       8733    265.8   309.3   374.3 ps  from mean  -42.9  +65.6 ps
     other port registers        660    278.9   315.0   336.9 ps  from mean  -29.8  +28.2 ps
     pass-through stage 1        384    303.4   305.0   307.2 ps  from mean   -5.3   -1.5 ps
     pass-through stage 2        384    300.3   302.2   303.6 ps  from mean   -8.3   -5.0 ps
     ungated core registers      405    259.0   294.6   317.2 ps  from mean  -49.7   +8.6 ps
   clock fast: 10566 registers, arrival 151.2 to 250.5 ps, mean 192.2 ps, global skew 99.3 ps
     SRAM clock pins              36    213.6   248.5   270.8 ps  from mean  -95.1  -37.8 ps (slow)
   clock gates: 961, 1 to 16 registers each (mean 9.0)
     gate to register distance: mean 6.6 um, largest 30.2 um

The sign-off's own figures: port registers within 36.3 ps of the mean
(limit 44.45 ps), clock pin slew at most 57.6 ps at TT (limit 60 ps).

Congestion
----------

The router's table after the first global route (before repair)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              503583        214600           42.61%             0 /  0 /  0
   M3              773736        343893           44.45%             0 /  0 /  0
   M4              587972        160325           27.27%             0 /  0 /  0
   M5              614683        113082           18.40%             0 /  0 /  0
   M6              498171        149609           30.03%             0 /  0 /  0
   M7              503064         15840            3.15%             0 /  0 /  0
   Total          3481209        997349           28.65%             0 /  0 /  0

``make congestion-map`` (commit 4825ac1) draws the global route's usage
per gcell on M2 to M7 together, from the guides of the repaired global
route, as ``runs/pampero_ldc_congestion.png``: green below 50%, light green
50 to 70%, yellow 70 to 80%, orange 80 to 90%, red 90 to 100%, purple
over 100%, the SRAMs grey. Outside the SRAMs::

   all  gcells 67473  median  36.1%  99th  70.3%  max 100.0%  over 80%  0.6%  over 90%  0.1%  over 100% 0.00%
   M2   gcells 67473  median  42.9%  99th  92.9%  max 100.0%  over 80%  3.1%  over 90%  1.3%  over 100% 0.00%
   M7   gcells 67473  median  22.2%  99th 100.0%  max 100.0%  over 80%  8.8%  over 90%  2.4%  over 100% 0.00%

The full gcells stand at the west edges of the SRAMs, where their pins
are. The M7 gcells over 80% form whole columns at the M7 supply straps
(10.8 um pitch), where little capacity is left beside the strap, while M7
as a layer carries 3% of its resource. The logic area has no hot spot.

Not checked in this run
-----------------------

- DRC runs on the windows that the sign-off samples, and the SRAMs are
  black boxes for DRC and LVS, as in every run.
- The SRAM views are typical only, so paths through them, their power and
  the static drop are estimates.
- ``record`` was not compared (no ``--release``). The release run of
  closing-f, on a final database equal to this one, passed it.

Run closing-h
-------------

Commit 8c44bd6 changed comments only in ``rtl/``, ``flow/``,
``constraints/``, ``scripts/`` and ``mk/``. A comparison with comments and
blank lines stripped (tokens for the RTL, the syntax tree for Python) found
no other change, and synthesis of the new RTL gave a netlist byte for byte
equal to closing-g's. Content stamps changed for every stage, so a new
clean run was due. Closing-h is the same command in a fresh clone at
8c44bd6 with an empty build folder::

   SIGNOFF PASS pampero_ldc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   all targets met
   X CHECK PASS: no control output unknown in 64 cycles after reset
   SCAN SHIFT PASS

Its placed DEF is closing-f's (15,034 cells mirrored), and its final DEF
is again byte for byte closing-g's. Every figure of the sign-off report is
equal to closing-g's except the RTL simulation time, the worst paths are
the same, and ``runs/signoff.csv`` came out unchanged. The run took 1 h 20
min 17 s, against 1 h 54 min for closing-g at the same thread counts on
the same machine, with CI beside its global route. Every stage was faster,
and we have not found why.

.. list-table::
   :header-rows: 1

   * - stage
     - closing-g
     - closing-h
   * - synthesis
     - 1 min 1 s
     - 51 s
   * - floorplan
     - 1 min 2 s
     - 57 s
   * - placement
     - 8 min 26 s
     - 7 min 31 s
   * - clock gate split and scan
     - 12 s
     - 12 s
   * - clock tree
     - 6 min 33 s
     - 5 min 19 s
   * - global route with repair
     - 31 min 23 s
     - 20 min 3 s
   * - detailed route
     - 37 min 32 s
     - 26 min 24 s (24 min 33 s in the router's count)
   * - ECO
     - 3 min 7 s
     - 2 min 18 s
   * - fill and GDS
     - 26 s
     - 19 s
   * - sign-off, supply points and project checks
     - 24 min 47 s
     - 16 min 23 s
   * - total
     - 1 h 54 min 29 s
     - 1 h 20 min 17 s

Release run on closing-h
------------------------

``signoff run signoff/pampero_ldc.toml -D flow_out=build/pampero_ldc
--release -j 12`` on closing-h's final database took 9 min 51 s::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pampero_ldc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make -j2 handoff HANDOFF_RUN=closing-h HANDOFF_THREADS=2`` on the same
database built the views of release 1.2 (``runs/handoff_summary_closing-h.txt``).
