Release 1.4: a routed ECO stage that adds cells
===============================================

Release 1.3 (run closing-l, commit 6d33084) met every limit of the
specification but missed its own hold goal of 5 ps at FF (+0.09 ps): the
routed ECO could only swap Vt, and cells added after detailed route had
crashed the router (trial eco-e of release 1.0) or lost wires (closing-b).
This record gives why, the stage that now adds cells on the routed
database (``flow/eco_route.tcl``; Pampero-LDC plan, Routed ECO stage), its
checks, and the full run closing-m, which met the hold goal (8.6 ps at FF)
and missed the setup goal by 0.9 ps, so release 1.4 is not signed off.

The RTL (freeze d30c0e8), outline, pins, macro placement, power grid and
the release 1.3 tree are unchanged; global route keeps its 13 ps hold
margin, and the threads stay at 8, 8 and 12.

Why cells could not be added after routing
------------------------------------------

Each trial below ran on a copy of closing-l's databases in a folder of its
own under the build cache, at 12 threads.

Trial eco-add-1 (20 HB1xp67 delay cells at the capture pins of the 20
worst hold endpoints at FF, on closing-l's ``5_3_eco.odb``, in one session):
a full ``global_route``, ``-start_incremental``, ``insert_buffer -load_pins``
at each pin, ``detailed_placement`` with every other cell LOCKED, the wires
of the 37 touched nets destroyed, ``-end_incremental``, ``detailed_route``.

- The full global route on the routed database routed no net and counted
  no demand::

     [INFO GRT-0001] Minimum degree: 2147483647
     [INFO GRT-0002] Maximum degree: 1
     [INFO GRT-0018] Total wirelength: 0 um
     [INFO GRT-0014] Routed nets: 0

  It skips every net that already has wires. The incremental session then
  gave guides to the 37 changed nets only (2 to 86 each).
- Legalization with the other cells LOCKED placed all 20 cells (largest
  move 1.6 um) and ``check_placement`` passed.
- The detailed router took every net into track assignment (299,374
  vertical and 220,708 horizontal wires, as many as the first route of
  closing-l), and its first iteration reached 1,051,470 violations at 30%
  and 30 GB; the trial was stopped there. The routed database keeps the
  global-route guides of all 61,460 routed nets (read back by
  ``openroad -python``), and the router rips up and reroutes every net that
  has one, over its old wires.

Trial eco-add-2 (eco-add-1's database before the detailed route, guides
removed from the 61,443 untouched nets, kept on the 37 touched ones): track
assignment took 153 and 153 wires, but the first iteration still reached
1,051,511 violations at 30% and 2,722,534 at its end, and then::

   Error: checkConnectivity break, net pt_in[154]

on 465 nets that no edit had touched, the failure of eco-e. Without a
guide the router cannot route such a net again once it has ripped it up.

Trial eco-add-3 (all guides kept, the iteration limit at 1): the same
breaks (``net8705``, ``_03348_``, ``pt_in[154]``) and 9,592 lines of
``pin not visited``.

Trial eco-add-4 read the router's own wires back. On closing-l's routed
database, untouched, ``drt::check_drc`` in a 20 um square (40 to 60 um by
70 to 90 um) gave 56 markers (37 Lef58EolKeepOut, 9 Lef58SpacingEndOfLine,
8 Metal Spacing, 2 Corner Spacing), the same with all guides removed and
with the wires read back from a DEF (``read_def -floorplan_initialize`` of
the nets; ``-incremental`` read no wire). The router had ended that route
with 0 violations. So a new session's router does not take its own wires
as clean, and starts its search over them.

Trial eco-add-5 (eco-add-1's database before the detailed route, every
signal wire destroyed, all guides kept: the untouched nets' guides of
closing-l's global route and the new guides of the 37 changed nets): the
detailed route ran as the first one did (first iteration 12,994 violations
at 80%), ended with ``Number of violations = 0`` and a routed design, in
about 23 minutes with other work beside it. Against the routed input, hold
at FF moved by +0.03 ps on average with a standard deviation of 0.82 ps
over 2,849 endpoints; the largest moves were -4.1 ps at the bank write
enables and -20.3 ps at ``u_output_buffer.m_axi_wvalid_reg/SI``, whose net
runs from the ``scan_in[3]`` port buffer and was not touched by the edits.
Setup at SS moved from +23.5 to +20.5 ps (the 20 cells had no setup check).

Diagnosis: the crash of eco-e and the break here are one fault of the
installed detailed router, not of the design: in a new session it routes
again every net that has a guide and cannot keep the wires of one that has
none. The stage therefore routes the whole block again on the kept guides
(eco-add-5). It costs a detailed route a round, and moves untouched
endpoints by about a picosecond, with single long nets further; the rounds
of the stage take those up.

The routed ECO stage
--------------------

The stage (``flow/eco_route.tcl`` under ``make eco-route``; Pampero-LDC
plan, Routed ECO stage) follows eco-add-5: in each round a full global
route on the routed database, ``-start_incremental``, the changes of the
change list (round 1), hold repair with delay cells at the capture end
(``repair_timing -hold``, 9 ps margin, setup kept at 23 ps, then one delay
cell per leftover pin), delay cells of SRAM inputs moved to the end of the
pin channel that faces their driver, legalization of the new cells alone
(every other cell LOCKED, the pin channels blocked), ``-end_incremental``,
every signal wire destroyed, a detailed route on the kept and new guides,
extraction and timing at SS, TT and FF on the flow SDC. It stops with an
error on a change list line it cannot apply, an unplaced or overlapping
cell, a net without a guide, a router violation left, an unrouted net, or
more slew or capacitance misses than before the round.

Change lists, checked with ``make eco-changes-check`` on closing-m's
databases (folder ``t3`` of the build cache):

- ``tests/eco/trial_changes.txt`` (one ``add``, one ``swap``, one
  ``remove``): ``eco route: 3 changes read``, ``change list checked,
  nothing changed``, exit 0.
- ``tests/eco/bad_pin.txt``: ``Error: ... tests/eco/bad_pin.txt:3: no pin
  u_pass_through.pt_out[86]_reg/NO_SUCH_PIN``, exit 2 from make.
- ``tests/eco/bad_macro.txt``: ``Error: ... tests/eco/bad_macro.txt:2:
  (55.0 15.0) lies on the macro u_output_buffer.u_even_ram.u_macro``,
  exit 2 from make.

The trial change list was also routed once, in round 1 of trial t2 on
closing-l's databases, on the machine before this one: 107 cells added
(the list's cell and 106 of hold repair), the swap and the removal made,
detailed route with 0 violations in 25 min 36 s (734,516 vias). That
machine was replaced before the trial's logs were copied into the
repository, and the trial then stopped on a fault of the script in the
round's closing reports (the script was edited while OpenROAD read it line
by line), so this trial has no kept log and no timing figures. The three
kinds of change have not been routed on this machine.

Run closing-m
-------------

One ``make signoff NUM_THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=12
SIGNOFF_ARGS=--record`` from an empty build folder at commit c8f3250, in
which the cell ECO followed the Vt-swap ECO (it read ``5_3_eco.odb``) and
judged setup on its own timing. Detailed route 25 min 28 s, 0 markers.
The stage's round log (``logs/5_4_eco_route_N.log``)::

   eco route round 1: hold endpoints under 6 ps 20 before, 0 after; hold -1.6 to 7.3 ps;
     setup 23.5 to 19.3 ps; cells added 106, resized 0, removed 0; nets touched 211,
     rerouted 61354; router violations 0; slew misses 0 to 0, capacitance misses 0 to 0; 29.7 min
   eco route round 2: hold endpoints under 6 ps 0 before, 0 after; hold 7.3 to 8.7 ps;
     setup 19.3 to 14.9 ps; cells added 10, ...; nets touched 20, rerouted 61556;
     router violations 0; ...; 30.2 min
   eco route round 3: hold endpoints under 6 ps 0 before, 0 after; hold 8.7 to 7.9 ps;
     setup 14.9 to 23.4 ps; cells added 2, ...; nets touched 4, rerouted 61574;
     router violations 0; ...; 30.9 min
   pin hold fix: u_output_buffer.m_axi_awaddr[19]_reg/SI 1.0 to 4.8 ps with hold_pin14845
     HB4xp67_ASAP7_75t_R (setup 204.9 ps)

Round 1 met the hold target; rounds 2 and 3 ran because setup, moved by
the full detailed route, was under the stage's 23 ps floor, and round 3
ended over it by chance of the route. The sign-off::

   FAIL  goals        5 of 7 items passed
           fail setup_slack_ns: 0.019129 (at least 0.02)
           fail pending/hold_slack_ns: nothing fails under the pending row
                pampero_ldc:goals:hold_slack_ns: remove the row
   SIGNOFF FAIL pampero_ldc (not signed off): 26 passed; failed: goals

Hold met the 5 ps goal at every corner (8.6 ps at FF), and setup missed
its 20 ps goal by 0.9 ps. Every limit of the specification passed, and the
project's checks passed on the final database.

The worst setup path at SS in sign-off runs from the ``m_axi_rvalid`` port
through ``hold14345`` (HB4xp67, 111 ps, added by global route's hold
repair) to ``u_map_fetcher.map_error_reg`` (+19.1 ps). The stage's own
report had it at +39.5 ps and its worst path elsewhere at +23.4 ps. The
cause is the order of reading: the port budgets refer to the register
whose clock arrives nearest the mean (``at_mean_arrival``), which the SDC
picks when it is read. The stage read the SDC before any parasitics and
picked ``u_read_path.m_read_enable[14]_reg``; read after the extraction,
on the same database and parasitics, it picks
``u_read_path.u_pixel_select.corner[12]_reg`` and the path reads +20.1 ps
(+0.9 ps from sign-off, whose own pick is
``u_map_fetcher.second_q[83]_reg``), with setup at SS +20.06 ps and hold at
FF +8.59 ps (sign-off +8.588). The test session is
``sdc_order.tcl`` in the build cache's ``t3`` folder, run in both orders.
The Vt-swap ECO had read the SDC in the same order since release 1.0.

Worst hold path at FF in sign-off: ``u_tile_loader.u_schedule_buffer.entries[1672]_reg``
to ``entries[353]_reg``, +8.6 ps; then ``u_slot_table.lower[19]_reg`` to
``blocked_lower[3]_reg`` (+9.4 ps) and ``u_read_path.px_last_reg`` to
``u_output_buffer.m_axi_wdata[0]_reg`` (+9.5 ps).

A fix was tried after closing-m (commit 03cd7c7): the cell ECO read the
routed database and the Vt-swap ECO followed it with a 23 ps setup
target, both reading the SDC after their extraction. Restarted from the
cell ECO in closing-m's build folder (run closing-n), its first round
crashed OpenROAD (signal 11 in ``sta::Sta::delaysInvalidFromFanin``) right
after the extraction, where the placement estimate now ran before any SDC
was read; reading the SDC a second time after the parasitics, to keep the
first read before them, crashed as well (test ``sdc_twice.tcl`` in the
``t3`` folder). Commit 9a48f35 put the stages of closing-m back, so the
flow in the repository is the one that closing-m ran. How to pick the
port reference on the extracted clock in the stage is open.

.. image:: pampero_ldc_eco_cells.png
   :alt: closing-m: the 118 delay cells that the routed ECO added (red, one blue at a scan input) over the routed signal wires, their nets in orange

The picture (``scripts/eco_cells_image.py``, closing-m's ``5_3_eco.odb``
against its ``5_4_eco_route.odb``): 118 HB4xp67 cells, most at the north
band's map-fetcher queue and at the west end of the south bank row's first
channel, 235 nets with 1,381 um of wire. No SRAM input took a delay cell,
so the move to the channel end did not act in this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - closing-h (release 1.2)
     - closing-l (release 1.3)
     - closing-m
   * - setup at SS, func / shift
     - +1.4 ps / n/a here
     - +21.4 ps / +2.49 ns
     - +19.1 ps / +2.49 ns
   * - setup at TT, FF (func)
     - n/a here
     - n/a here
     - +143.0, +188.4 ps
   * - hold at FF / TT / SS (both modes)
     - +1.1 ps at FF
     - +0.09 / +14.3 / +20.0 ps
     - +8.6 / +14.1 / +19.4 ps
   * - global skew at SS, port registers
     - 115.3 ps
     - 48.3 ps, 15.3 ps
     - 48.0 ps, 15.5 ps
   * - clock pin slew at TT
     - n/a here
     - 48.3 ps
     - 54.0 ps
   * - hold buffers: tree / global route / final
     - 2,953 / 5,513 / 5,513
     - 1,273 / 2,429 / 2,429
     - 1,273 / 2,429 / 2,547 (118 by the cell ECO)
   * - cells, cell area
     - 62,747, 9,250.7 um2
     - 59,894, 9,108.8 um2
     - 60,012, 9,120.9 um2
   * - power
     - 192.2 mW
     - 191.92 mW
     - 191.94 mW
   * - routed wire, vias
     - n/a here
     - 586,937 um, 733,409
     - 587,661 um, 734,302
   * - detailed route; routed ECO
     - 26 min; Vt swaps only
     - 34 min 8 s; Vt swaps only
     - 25 min 28 s; three rounds of 29.7, 30.2 and 30.9 min
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (hold goal)
     - SIGNOFF FAIL (setup goal, 0.9 ps)

Figures of closing-m come from its sign-off report, its stage logs and
``scripts/count_hold_buffers.py`` on its ``4_cts.odb``, ``5_1_grt.odb``
and ``6_final.odb``; those of closing-h and closing-l from their records.
"n/a here" marks figures that those records do not give. The clock pin
slew rose from 48.3 to 54.0 ps (aim 55 ps) when the clock nets were routed
again in the stage's rounds, which come after the Vt-swap ECO and its
swaps for clock pin slew over 54 ps at TT.

Release and hand-off runs on closing-m's database
------------------------------------------------

- ``signoff run --release`` (``-j 9``, own output folder, at commit
  9a48f35 with the setup row in the pending list)::

     FAIL  goals        5 of 6 items passed
             fail setup_slack_ns: 0.019129 (at least 0.02) [open: ...]
     PASS  record       20 of 20 items passed
     SIGNOFF FAIL pampero_ldc (not signed off): 27 passed; failed: goals

- ``make -j2 handoff``: exit 0; LEF check pass; models within 2 ps at
  every corner (largest 0.0 ps); ``runs/handoff_summary_closing-m.txt``.
- ``make handoff-sdc-check``: **fails**, ``SDC CHECK FAIL: 2581 of 12516
  WNS and port slacks off by more than 1 ps``
  (``runs/handoff_sdc_compare_closing-m.txt``). Every miss is in func at
  SS: the stand-alone SDC times the ports from the mean register arrival
  and the project SDC from the register that ``at_mean_arrival`` picks,
  whose clock arrives 1.08 ps from the mean in this database (setup WNS
  19.129 against 20.209 ps; all 1,288 ports off by 1.08 to 1.11 ps). Every
  other mode and corner is within 0.61 ps. In closing-l the largest
  difference was 0.96 ps. The check stays failing, as a listed miss.
