Release 1.3: a clock tree that routes as estimated
=================================================

Release 1.2 (run closing-h) met setup by 1.4 ps at SS and hold by 1.1 ps at
FF, with a global skew of 115.3 ps at SS on the routed database. This
record holds the diagnosis on closing-h's databases, the trials that
changed the tree, and runs closing-i to closing-l. Closing-l met every
limit of the specification but not the release's hold goal of 5 ps, so
release 1.3 is not signed off.

Why routed skew doubled
-----------------------

We read the clock pin arrival of every tree buffer, clock gate, SRAM and
register on three of closing-h's databases with ``scripts/clock_levels.tcl``
(the latency midway between early and late, as the port budgets count it):

- ``4_cts.odb`` on placement parasitics, with the tree stage's clock wire
  estimate (M5, 19 ohm/um),
- ``5_1_grt.odb`` on global-route parasitics, as the repair there sees it,
- ``6_final.odb`` on the sign-off's extracted SPEF.

The pins are the same instances on all three, so the tables compare like
with like. Mean arrival per level (buffers and gates counted from the clock
port; levels with fewer than 10 pins left out), in ps:

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - count
     - SS: placement / global route / routed
     - FF: placement / global route / routed
   * - 2
     - buffer
     - 23
     - 163.1 / 186.2 / 161.5
     - 96.3 / 123.2 / 105.6
   * - 3
     - buffer
     - 91
     - 209.8 / 245.1 / 216.2
     - 126.4 / 164.5 / 144.0
   * - 4
     - buffer
     - 193
     - 235.5 / 263.3 / 236.4
     - 139.0 / 170.1 / 151.5
   * - 4
     - gate
     - 204
     - 249.6 / 295.5 / 262.8
     - 152.9 / 200.8 / 177.0
   * - 5
     - gate
     - 756
     - 263.9 / 293.8 / 265.9
     - 155.9 / 188.6 / 169.3
   * - 5
     - register
     - 2168
     - 292.4 / 339.9 / 305.7
     - 175.1 / 223.9 / 199.3
   * - 6
     - register
     - 7619
     - 307.5 / 339.3 / 310.1
     - 178.0 / 212.2 / 191.5
   * - 10
     - pass-through register
     - 768
     - 308.1 / 327.3 / 303.6
     - 177.7 / 194.6 / 178.8

Over all 10,566 registers at SS, the spread (latest less earliest) was 83.7
ps on placement parasitics, 118.3 ps on global-route parasitics and 115.3
ps routed. At FF it was 61.0, 97.4 and 99.3 ps. Three causes show:

- The tree's upper nets were routed mostly on M2 and M3, while the
  estimate took M5. ``scripts/clock_wires.py`` on the final DEF gives 338
  tree nets (7,356 um) on M2 21%, M3 47%, M4 18%, M5 9%, M6 4% and M7 1%.
  M2 and M3 have 46 and 36 ohm/um against 19 on M5. Wire capacitance
  agreed within 1% (1,368 fF estimated, 1,359 fF extracted on the
  ``clknet`` nets), so the resistance made the difference. It grew with
  each net's length, so the clock pins of the gates spread from a standard
  deviation of 10.4 ps on placement parasitics to 15.3 ps routed, and from
  -75.5..-5.5 ps to -81.4..+17.6 ps of the register mean at SS.
- A clock gate's own delay rose with its load: 22 ps at SS with one
  register, 36 ps with four, 44 to 52 ps with 13 to 16. The tree builder
  balances the gates' clock pins, so this spread (standard deviation 6.6
  ps) stood in every database, routed or not.
- The global-route estimate of the clock was far off both. At FF it put
  levels 2 to 6 some 27 to 48 ps late, and individual launch clocks up to
  107 ps late (``head_tile_addr_q[22]``: 154.3 ps on placement, 261.3 ps
  on global route, 168.7 ps routed). The repair at global route therefore
  fixed skews that routing did not build. Over the 17 worst routed hold
  paths at FF, capture minus launch was +12.0 ps on placement, -13.5 ps on
  global route and +15.5 ps routed, and over the 16 worst setup paths at
  SS it was -21.2, -5.3 and -26.3 ps.

The worst setup path of closing-h (``head[51]_reg`` to
``blocked_right[2]_reg``, +1.4 ps) had its launch and capture clocks at
313.1 and 303.6 ps on placement parasitics, 335.0 and 345.3 ps at global
route, and 312.1 and 297.2 ps routed. Global route saw 10 ps of useful
skew where routing built 15 ps of loss.

Hold buffers, by what they sit between (instances named ``hold*`` in
closing-h's final database, 5,513 in all): 1,928 drive a scan input, 758 a
register's D pin, 2,634 logic (most behind the input ports and on
functional paths) and 19 an SRAM pin.

The tree and the repair, changed at those causes
------------------------------------------------

- Clock routing. The tree's upper nets (nets that drive buffers, gates or
  SRAM clock buffers) are routed on M5 to M7 (``set_routing_layers -clock
  M5-M7``). The global router applies that range to non-leaf clock nets
  only, so nets into registers keep the signal layers, which their M1 pins
  need. A global route of closing-h's tree with this range put the guides
  of the ``clknet`` nets 58% on M5 and M6, the rest being pin access on M1
  to M4. The tree stage now estimates clock wire on M5 and M6
  (``set_wire_rc -clock -layers {M5 M6}``) in place of M5 alone.
- Leaf matching, a new step after the branch matching in
  ``flow/cts.tcl``. Each leaf (a clock gate or a tree buffer that drives
  registers) is matched by the mean arrival of its registers at SS on
  placement parasitics. A late leaf goes to a faster Vt, then one size up.
  An early leaf first gives back such a change, then gets a delay buffer in
  front of its clock pin, stepped through BUFx2 SL, L and R and HB1xp67 R.
- Hold repair at the tree and at global route may use the kit's delay
  cells HB1xp67 to HB4xp67, which the dont-use list bars elsewhere.
- Global route times the clock nets on the placement estimate, read with
  the global-route estimate of all other nets as one SPEF a corner (from
  closing-j on).
- Global route reads every register clock pin on its own estimate at SS
  before repair, splits a gate with a pin over 66 ps and takes one over 60
  ps to a faster Vt (from closing-k on).
- Targets: global route repairs setup to 35 ps and runs its extra rounds
  until setup is 20 ps and hold 5 ps (8 ps in closing-j, 10 ps with a 13 ps
  margin in closing-l). The ECO swaps Vt up to 22 ps of setup and 6 ps of
  hold, and its clock pin slew step acts from 54 ps at TT.

Trials
------

All trials start from closing-h's scanned database (the placement is the
same in every run from an empty build folder) and run the tree stage at 4
threads unless named otherwise.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - tA1
     - tree builder on every clock net (no ``-clk_nets``), so that it
       builds below each gate and balances the gated branches itself
     - register spread at SS on placement parasitics 69.5 ps (-45.4 to
       +24.1 ps of the mean), 1,972 hold buffers at the tree, but about
       2,900 more clock buffers (three below each gate; cells 60,654
       against 58,719 in closing-h at the same point). Not taken, for the
       clock power.
   * - tA2
     - tA1 with ``-balance_levels``
     - stopped at the tree build, as tA1 already showed the cost.
   * - grt-layers
     - global route of closing-h's tree with ``-clock M5-M7``
     - ``clknet`` guides M5 35%, M6 23%; nets into registers M2 to M4 as
       before (stock settings otherwise).
   * - tB
     - layers and leaf matching, hold repair with buffers as before
     - register spread at SS on placement parasitics 28.5 ps (68.8 ps
       before leaf matching) with 270 delay buffers; 2,294 hold buffers at
       the tree; global route before repair setup -45.0 ps and hold -28.7
       ps at FF (closing-h -95.3 and -54.4 ps).
   * - tB2
     - tB with the delay cells for hold repair
     - 1,273 hold buffers at the tree (all HB4xp67), 129.9 um2 against
       215.3 um2 for closing-h's 2,953.
   * - tC
     - global route of closing-i's tree with the clock nets on the
       placement estimate
     - before repair setup -24.4 ps and hold +1.7 ps at FF (closing-i
       -57.5 and -29.4 ps); one repair pass reached setup +24.4 ps and hold
       +9.5 ps, with 567 hold buffers added (closing-i 922).
   * - tD
     - leaf matching also feeding a late leaf at its fastest flavour from
       the net above its tree buffer
     - spread at SS grew from 27 to 84.9 ps in six rounds: a moved leaf
       lands some 30 ps early and loads the net above, so its neighbours
       turn late. Taken back.

Run closing-i
-------------

Closing-i is one ``make signoff NUM_THREADS=8 BACKEND_THREADS=8
ROUTE_THREADS=12 SIGNOFF_ARGS=--record`` from an empty build folder at
commit 0f90c45 (layers, leaf matching, delay cells for hold, the new
repair targets; global route still on its own clock estimate). It took
1 h 21 min: synthesis 0:36, floorplan 0:40, placement 6:17, scan 0:09,
tree 6:23, global route 19:14, detailed route 27:41, ECO 2:13, GDS 0:18
and sign-off with the project checks 18:00 (min:s). It ended::

   SIGNOFF FAIL pampero_ldc (not signed off): 25 passed; failed: clocks, goals
   FAIL  clocks       8 of 10 items passed
         slew/func/TT: 71.554 ps (at most 60), u_read_path.m_used[0]_reg/CLK; 4 of 10566 pins over
   FAIL  goals        5 of 6 items passed
         hold_slack_ns: 0.003944 (at least 0.005)

Setup was met by 23.9 ps at SS and hold by 3.9 ps at FF. The global skew
fell to 53.1 ps at SS and 54.0 ps at FF (``scripts/clock_report.tcl``), the
port registers lay within 16.1 ps of the mean, and every other goal was
met (cell area 9,086.2 um2, power 191.88 mW). Hold buffers were 1,273 at
the tree, 2,195 after global route and 2,195 in the final database.

Routed clock against the estimates, per register:

- Placement parasitics after the tree: spread 28.5 ps at SS and FF.
  Routed (the ECO's extraction of ``5_2_route.odb``): 52.5 ps at SS and
  54.0 ps at FF. Routed less placement was -7.5 ps on average at SS
  (standard deviation 4.8 ps, -19.7 to +14.9 ps) and +0.7 ps at FF (4.5
  ps, -10.0 to +21.3 ps). Every tree level's mean stood within 12 ps of
  its placement estimate.
- Global route, still on its own estimate of the clock, put the 27 leaves
  of the ungated registers 9.9 to 57.2 ps later than the placement
  estimate, where routing put them 5.1 to 18.8 ps earlier. Global route
  repaired hold to +6.4 ps at FF, and routing left -3.5 ps, which the ECO
  took to +0.5 ps (its own extraction).
- The late tail at SS (up to +31.5 ps of the mean) is the map fetcher's
  entry queue gates, whose clock pins arrive late from the tree and which
  leaf matching had already taken to the fastest flavour. The early tail
  is the ungated registers' leaves and the west strip.

The clock pin slew miss is the net ``u_read_path.g_stage[1]
.u_stage_gate.gated_clk_part1``: one ICGx5 and 15 registers over 27.7 x
11.9 um (39.6 um of half perimeter). It was routed on M2 to M4 over 75.5
um, against 53.9 um (part on M6) in closing-h, where the same gate at RVT
stayed under 57.6 ps. The ECO's clock pin slew step took the gate to SLVT,
which left 71.6 ps.

Run closing-j
-------------

Closing-j is the same command at commit a4578b9, which adds the placement
estimate of the clock at global route and the 8 ps round target. It took
1 h 23 min (detailed route 29:45) and ended::

   SIGNOFF FAIL pampero_ldc (not signed off): 25 passed; failed: clocks, goals
         slew/func/TT: 69.211 ps (at most 60), u_read_path.m_used[0]_reg/CLK; 4 of 10566 pins over
         hold_slack_ns: 0.000254 (at least 0.005)

Global route now saw setup -24.4 ps and hold +1.7 ps at FF before repair,
and one pass reached +24.4 and +9.5 ps with 567 hold buffers (1,840 in
all). Routed, setup was +17.0 ps and hold -6.9 ps at FF on the ECO's
extraction. The ECO took setup to +23.0 ps, and the sign-off read +23.0 ps
of setup and +0.25 ps of hold at FF. The global skew fell to 41.0 ps, the
port registers lay within 15.6 ps of the mean, the cell area was 9,042.7
um2 and the power 191.83 mW.

The hold misses were input ports into registers (``m_axi_rdata`` into
``tw_data``, ``scan_in`` into the first flop of a chain). Their hold slack
is the input path delay less the capture register's lead over the mean
arrival, so a register whose routed clock leaves the placement estimate by
10 to 20 ps, as some did in closing-i, loses that much. Global route
repaired hold to 10 ps, and routing took 16. The clock pin slew miss was
the same gate as in closing-i, routed over a similar length.

Run closing-k (stopped)
-----------------------

Closing-k, at commit 3b886f7, added the clock pin slew step at global
route and repaired hold there to 18 ps. The slew step found 78 gates over
60 ps at SS on the global routes, split 25 of them (the gate of closing-i's
and closing-j's miss among them, read at 90.7 ps) and took 53 to a faster
Vt, then placed and routed the split gates incrementally. With the 18 ps
margin, the hold repair then found 6,468 endpoints to repair, where
closing-j had added 567 hold buffers in all at 10 ps. The run was stopped
in its global route, whose hold repair had not ended its first pass after
20 minutes on one thread, before it could add buffers on that scale
against the hold buffer and cell area goals. The margin was set to 13 ps,
with rounds until 10 ps.

Run closing-l
-------------

Closing-l is the same command at commit 6d33084 (the slew step, hold to 13
ps at global route with rounds until 10 ps). It took 1 h 37 min to the end
of the sign-off: synthesis 0:43, floorplan 0:45, placement 7:07, scan 0:10,
tree 6:54, global route 25:51, detailed route 34:08, ECO 3:08, GDS 0:26 and
sign-off about 17:30 (min:s). The project checks then ran beside the
hand-off build and two later sign-off runs, and the make call ended after about
1 h 43 min, with status 1 from the sign-off verdict. It ended::

   SIGNOFF FAIL pampero_ldc (not signed off): 26 passed; failed: goals
   FAIL  goals        5 of 6 items passed
         hold_slack_ns: 8.9e-05 (at least 0.005)

The slew step split 25 gates and took 53 to a faster Vt. Global route then
found 1,180 endpoints under 13 ps of hold and added 1,156 hold buffers, and
reached setup +24.8 ps and hold +12.4 ps at FF. Routed, the ECO's
extraction read setup +13.9 ps at SS and hold -5.7 ps at FF, and after the
ECO setup +23.5 ps and hold -1.6 ps (8 cells swapped, no clock pin over 54
ps at TT). The sign-off read setup +21.4 ps and hold +0.09 ps at FF, +14.3
ps at TT and +20.0 ps at SS. Its worst hold paths at FF run from
``head_tile_addr_q`` into the loader queue entries and from the bank write
enables into the SRAMs, all within 1.1 ps of zero. Every check but
``goals`` passed, the clock pin slew among them (48.3 ps at TT).

Before and after
----------------

Sign-off figures of the final databases (ps unless named; hold buffers are
the instances named ``hold*`` in each database, counted by
``scripts/count_hold_buffers.py``).

.. list-table::
   :header-rows: 1

   * - figure
     - closing-h (release 1.2)
     - closing-i
     - closing-j
     - closing-l
   * - setup, func SS
     - +1.4
     - +23.9
     - +23.0
     - +21.4
   * - hold, func FF / TT / SS
     - +1.1 / +9.1 / +14.3
     - +3.9 / +11.3 / +13.4
     - +0.25 / +7.3 / +10.6
     - +0.09 / +14.3 / +20.0
   * - global skew (sign-off)
     - 115.3
     - 54.0
     - 41.0
     - 48.3
   * - port registers from the mean (worst corner)
     - 36.3
     - 16.1
     - 15.6
     - 15.3
   * - clock pin slew at TT
     - 57.6
     - 71.6 (fail)
     - 69.2 (fail)
     - 48.3
   * - mean register arrival SS / TT / FF
     - 308.7 / 232.2 / 192.2
     - 291.1 / 215.0 / 174.3
     - n/a
     - 289.5 / 213.8 / 173.3
   * - hold buffers: tree / global route / final
     - 2,953 / 5,513 / 5,513
     - 1,273 / 2,195 / 2,195
     - 1,273 / 1,840 / 1,840
     - 1,273 / 2,429 / 2,429
   * - cells, final
     - 62,747
     - 59,670
     - 59,282
     - 59,894
   * - cell area (um2)
     - 9,250.7
     - 9,086.2
     - 9,042.7
     - 9,108.8
   * - power (mW)
     - 192.24
     - 191.88
     - 191.83
     - 191.92
   * - static drop, worse rail
     - 2.01%
     - 1.85%
     - 1.84%
     - 1.85%
   * - routed wire (um) / vias
     - 594,465 / 748,944
     - 586,457 / 731,130
     - 585,916 / 729,397
     - 586,937 / 733,409
   * - detailed route (min:s, 12 threads)
     - 26:24
     - 27:41
     - 29:45
     - 34:08

In closing-l's final DEF the tree nets run M5 49%, M6 35% and M7 1%, the
rest (M2 to M4, 16%) being the drops to the cell pins, against M2 and M3
68% in closing-h. Of the routed wire per layer, the tree takes 5.6% of M5
(3,820 of 68,670 um) and 3.2% of M6 (2,730 of 86,060 um), against the
sign-off's per-layer totals.

Worst paths
-----------

Worst setup path at SS (sign-off, func): ``m_axi_rvalid`` (input port) to
``u_map_fetcher.map_error_reg``, +21.4 ps, then
``u_map_fetcher.line_next[6]_reg`` to
``u_tile_loader.u_slot_table.blocked_right[26]_reg`` (+23.5 ps) and
``u_map_fetcher.l0_qy[3]_reg`` to ``u_read_path.u_bank_address.collision_reg``
(+26.5 ps). The path that set release 1.2's margin (``head[51]_reg`` to
``blocked_right[2]_reg``, +1.4 ps there) is no longer among them.

Worst hold paths at FF (sign-off, func)::

   u_tile_loader.head_tile_addr_q[11]_reg -> u_tile_loader.g_queue[20].entry_q[11]_reg          0.0001 ns
   u_read_path.u_pixel_cache.g_row[1].write_enable[4]_reg -> g_row[1].g_bank[5].u_bank.u_macro  0.0002 ns
   u_read_path.u_pixel_cache.g_row[1].write_enable[4]_reg -> g_row[1].g_bank[4].u_bank.u_macro  0.0003 ns
   u_tile_loader.head_tile_addr_q[24]_reg -> u_tile_loader.g_queue[27].entry_q[24]_reg          0.0007 ns
   u_tile_loader.head_tile_addr_q[11]_reg -> u_tile_loader.g_queue[16].entry_q[11]_reg          0.0011 ns

Pictures
--------

``runs/pampero_ldc_clock_tree.png`` is ``make clock-image`` on closing-l's
final database: the routed clock nets over the placed cells, coloured by
the number of register and SRAM clock pins below each net (trunk, branches,
SRAM branches, leaf nets), with the tree buffers and clock gates marked.
``runs/pampero_ldc_congestion.png`` is ``make congestion-map`` on its
global route, on the new scale (grey-blue to 50%, yellow to red from 70 to
100%, magenta over 100%).

What failed or was not checked
------------------------------

- The hold goal of 5 ps at every corner is missed in closing-i (3.9 ps),
  closing-j (0.25 ps) and closing-l (0.09 ps), three attempts with
  different clock estimates and margins at global route. It stands in
  ``signoff/pending`` with its cause. Global route repairs hold on an
  estimate of the clock that single routed registers leave by up to 20
  ps, and the routed ECO swaps Vt only, so the last few picoseconds
  cannot be added after routing. Hold buffers inserted on the routed
  database, with an incremental detailed route, were not tried.
- The tree stage predicts the routed clock per level within 12 ps, but
  not the routed global skew within 10 ps: 28.5 ps on placement
  parasitics against 48.3 ps routed in closing-l. The tails are single
  leaves, such as the map fetcher's entry queue gates (late) and the
  ungated registers' leaves (early).
- With the pending row, ``signoff run`` on closing-l's database gives
  ``SIGNOFF OPEN pampero_ldc (not signed off): 28 passed; open: goals``, and ``signoff run --release``, whose bars allow nothing
  open, gives ``SIGNOFF FAIL pampero_ldc (not signed off): 28 passed; failed: goals``.
- Trial tD (moving a late leaf up one level) made the spread worse and was
  taken back. Trials tA1 and tA2 (the tree builder below every gate) were
  not taken for their clock power.
- The closing-j and closing-k global routes were not detail-routed with
  the later margins, and no seed or thread count was varied: every run
  used 8, 8 and 12 threads.
