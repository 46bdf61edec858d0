First back-end pass
===================

The back end takes a placed database to GDS in four make stages, each an
OpenROAD session at 6 threads with its log in ``build/backend``. The stages
are listed below.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
   * - ``scan``
     - ``flow/scan.py``
     - ``3_scan.odb``, ``3_scan.v``, ``scan_chains.json``
   * - ``cts``
     - ``flow/cts.tcl``
     - ``4_cts.odb``
   * - ``route``
     - ``flow/route.tcl``
     - ``5_1_grt.odb``, ``5_2_route.odb``
   * - ``finish``
     - ``flow/finish.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.gds``

Synthesis and placement kept changing in ``build/pampero_ldc`` while these
runs went on, so each run worked on a frozen copy of one placed database and
its synthesis netlist (``make finish FLOW_OUT=build/backend/runN``), and
``make signoff`` hands the same folder to the sign-off command. Both runs
are from 20 December 2026. The back end has since been split into five
stages (see "Second back-end pass").

Run backend-1
-------------

Backend-1 started from a placement of the working build that was never
recorded as a run (61,834 cells, setup WNS -314.5 ps with ideal clocks). It
did not reach GDS, but it set most of the choices in the scripts.

**Scan and hold.** The first chains followed location only. Most chain
steps then joined flops under different clock gates, whose subtrees differ
by up to 85 ps, and hold repair stopped::

   [INFO RSZ-0046] Found 7996 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13911 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The chains now keep the flops of one clock gate together along their path.
With that and a hold margin of 5 ps in place of 10, the same tree took 7,775
hold buffers.

**SRAM clocks.** The SRAM clock pins are taken off the clock net before the
tree is built. The first version hung a buffer for each SRAM on the net
above the nearest register leaf. That stretched the net across the channel,
and one leaf then took 166 ps. A buffer below the leaf clocked the SRAMs
about 100 ps after their A registers, which makes the 50 ps hold at the SRAM
inputs worse, not better. The clock pins now join the nearest leaf net
directly, one SRAM a leaf.

**Skew.** The reported setup skew (261 ps) is between a register and the
clock pin of a clock gate, which sits one gate and one subtree ahead of its
flops. Between registers the latencies spread from 340 to 425 ps at the slow
corner (mean 377 ps), and 93% lie within 30 ps of the mean. The pass-through
registers are at +8 to +37 ps, so ``pt_out`` is over the 30 ps by up to
7 ps. The clock gates' early clock costs the enable paths about 180 ps: the
worst setup paths after repair end on gate enables
(``u_map_fetcher.u_left_gate``, ``u_l0_gate``) or in the schedule address
adder.

**Global route.** With the platform's 25% reserve on M2 to M7 the router was
still removing overflow after 100 extra iterations (20 minutes), and the run
was stopped. With 10% it converged, M3 being the busiest layer at 43%.

**Detailed route.** The first iteration ended with 43,826 violations after
66 minutes, and the second had done 10% after 7 minutes. The run was stopped
there, since its placement was already superseded.

Run backend-2
-------------

Backend-2 started from the placed database of the build folder at 17:31
(56,217 cells, no setup path failing with ideal clocks). The SRAM input hold
buffers now move to the end of their channel after hold repair. Detailed
routing was bounded with ``ROUTE_ITERATIONS=1`` (iterations 0 and 1) so that
the run would reach GDS in the time left. Its routing is therefore not
clean.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - scan
     - 6 s
     - 10,675 flops in 16 chains of 667 or 668
   * - cts
     - 3 min 10 s
     - 2,362 hold buffers, 2,237 of them moved to the channel ends
   * - route, global
     - 8 min 30 s
     - no overflow, 787,811 um
   * - route, detailed
     - 2 h 13 min
     - 46,079 violations after iteration 0, 14,719 after iteration 1
   * - finish
     - 24 s
     - 368,540 filler and tap cells, database, DEF, netlist and GDS

The tool's own lines after each stage::

   tree built slow: setup WNS -135.3 TNS -3507.6, hold WNS -131.0 TNS -56225.0 ps
   setup repaired slow: setup WNS -31.3 TNS -84.7, hold WNS -131.0 TNS -56269.7 ps
   hold repaired fast: setup WNS 161.2 TNS 0.0, hold WNS -8.3 TNS -8.3 ps
   placed slow: setup WNS -31.3 TNS -126.3, hold WNS 6.8 TNS 0.0 ps
   placed fast: setup WNS 161.0 TNS 0.0, hold WNS -5.1 TNS -5.1 ps
   global route slow: setup WNS -61.3 TNS -1480.9, hold WNS -13.8 TNS -60.5 ps
   global route fast: setup WNS 185.7 TNS 0.0, hold WNS -48.0 TNS -3452.9 ps
   [INFO DRT-0199]   Number of violations = 46079.
   [INFO DRT-0199]   Number of violations = 14719.
   detailed route: 14719 DRC markers left

Hold at the fast corner falls from -5 ps to -48 ps between placement
parasitics and global-route parasitics. The hold repair runs on placement
estimates only, so these paths need a second repair after global routing.
Five clock-gate test enables break the slow-corner slew limit (379.7 ps
against 320 ps), because ``repair_design`` runs before the tree and the
``scan_en`` tree is not repaired again afterwards.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - backend-1
     - backend-2
   * - flops in the chains
     - 10,232
     - 10,675
   * - hold buffers
     - 7,775
     - 2,362
   * - cells after the tree (without taps)
     - 71,975
     - 64,846
   * - utilization after the tree
     - 58%
     - 56%
   * - setup WNS / TNS after the tree, slow (ps)
     - -195.9 / -9,151
     - -31.3 / -126
   * - setup WNS / TNS at global route, slow (ps)
     - -241.0 / -19,505
     - -61.3 / -1,481
   * - hold WNS / TNS at global route, fast (ps)
     - -26.2 / -1,084
     - -48.0 / -3,453
   * - global route overflow
     - 0
     - 0
   * - wire length at global route (um)
     - 765,634
     - 787,811
   * - detailed-route violations after iteration 0 / 1
     - 43,826 / not finished
     - 46,079 / 14,719
   * - cell area without taps and fill (um2)
     - not finished
     - 9,478

VERDICT
