Release 1.5: write order, schedule errors and the shift mode
===========================================================

Release 1.5 changes the RTL in two places and the shift-mode constraints,
and lays the block out again in one run, closing-o, from an empty build
folder. The outline, pins, macro placement, power grid and flow settings
are those of release 1.4. The RTL freeze moves to commit dd3be7a.

Write data waiting for awready
------------------------------

The testbench's memory model gained an input ``address_after_data``, with
which it raises ``awready`` only while write data is offered or held for a
burst whose address it has not taken. AXI4 allows a slave to do this. The
third phase of run ``backpressure`` uses it, and on the RTL of release 1.4
that phase stopped on its watchdog at both lane counts::

   BENCH FAIL cycle 16917: watchdog: no handshake for 5000 cycles in case narrow, 0 of 1 passes done, 40 of 1541 beats taken, 0 read bursts and 0 write responses outstanding

In ``ldc_output_buffer`` the first beat of a burst moved into the write
data register only once the burst's address had been accepted (a count of
AW handshakes), so ``wvalid`` waited for ``awready``. It now waits for the
address to be presented (a count of ``address_load``), so ``wvalid`` rises
with ``awvalid`` at the earliest and the slave may take either first.

Schedule beat with an error response
------------------------------------

Run ``bad_schedule`` now checks that each entry ahead of a schedule beat
with SLVERR is loaded by one tile burst and that no later entry is loaded.
On the RTL of release 1.4 it failed at both lane counts::

   BENCH FAIL cycle 2806: case schedule_error: tile 17 read 0 times, the 18 entries ahead of the failing schedule beat load it 1 times
   BENCH FAIL 14 errors (bench 14, AXI protocol 0, pass-through 0)

``ldc_tile_loader`` released every interlock in the cycle after the faulty
beat arrived and dropped the beat, so entries that still waited in the
schedule buffer were never accepted. The faulty beat is now written with
both entries' ``after_lines`` at 65535, no schedule beat is read or written
after it, and the release comes when its first entry fails the check at
the head, after the entries ahead of it have been accepted.

Both runs pass after the two changes, with the other ten, at three and at
four lanes (bench builds from ``doc/testbench.rst``, Running).

Shift mode
----------

The shift SDC held ``scan_en`` at 1 by case analysis, which holds the test
enable of every clock gate as well, and OpenSTA carries no clock through an
ICGx1 whose SE is held at 1. The shift figures of earlier releases
therefore came from the ungated flops alone, and ``scan_en`` was timed in
no mode, since ``func`` holds it at 0. The shift SDC now leaves
``scan_en`` free, with the 2 ns input budget of the mode: every gate passes
the clock, every flop is clocked, ``scan_en`` is timed to every SE pin and
gate test pin, and the capture paths are timed at 5 ns beside the scan
paths.

``make mode-clocks`` counts, one session a mode, the flops that have a
clock arrival. On closing-o's floorplan database, before the change it
failed as it should, and after it both modes clock every flop::

   mode clocks constraints/pampero_ldc.func.sdc: 10567 of 10567 flops clocked
   mode clocks constraints/pampero_ldc.shift.sdc: 10567 of 10567 flops clocked
   mode clocks tests/mode_clocks/shift_scan_en_held.sdc: 1233 of 10567 flops clocked

The third file is the shift SDC of release 1.4, kept as the bad input that
CI runs (``make mode-clocks-bad``).

Port reference of the ECO stages
--------------------------------

The flow SDC's port budgets refer to the register nearest the mean clock
arrival, which ``at_mean_arrival`` picks when the SDC is read. The ECO
stages read it before their extraction, so in closing-m they timed the port
paths against another register than sign-off, and the stage read setup
4.3 ps above the sign-off's 19.1 ps. Reading the SDC after the extraction
crashed OpenROAD in the stage (release 1.4). ``flow/port_reference.tcl``
now reads the stage's input at SS alone, extracts it, reads the flow SDC
and writes a copy that names the register picked, and the Vt swaps and each
routed ECO round read that copy. Sign-off also times each corner in a
session of its own, so the copy uses the SS pick at every corner of the
stage; the fast corner's pick can differ by a few tenths of a picosecond.

Run closing-o
-------------

The commit messages of this release call this run closing-n, a name that
``runs/runs.csv`` already gave to a trial of release 1.4, so it is listed
as closing-o.

``make signoff NUM_THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=12
SIGNOFF_ARGS=--record`` from an empty build folder at commit 5877b9d
(synthesis at 00:23, detailed route done at 02:25). The Vt-swap stage then
stopped on its first command::

   Error: eco.tcl, 37 STA-0340

``tee`` expands its command as a list without substitution, so
``read_sdc`` was given the literal ``$::env(ECO_SDC)``. Commit 8648fcf
passes the path as a list, and the same ``make signoff`` call resumed from
the Vt swaps, keeping the routed database, whose inputs had not changed.

What the stages read::

   port reference on 5_2_route.odb: u_read_path.g_lane[0].u_interpolator.horizontal_weight[2]_reg/CLK
   routed slow: setup WNS 31.7 TNS 0.0, hold WNS 24.3 TNS 0.0 ps
   routed fast: setup WNS 220.9 TNS 0.0, hold WNS -13.9 TNS -524.4 ps
   eco round 1: 0 setup swaps to a faster Vt (0 resizes taken back), 0 slew swaps (data and clock) to a faster Vt, 221 hold swaps to a slower Vt
   eco route round 1: hold endpoints under 6 ps 111 before, 0 after; hold -5.8 to 7.7 ps; setup 31.7 to 36.2 ps; cells added 159, resized 0, removed 0; nets touched 318, rerouted 61405; router violations 0; slew misses 0 to 0, capacitance misses 0 to 0; 81.3 min

and what sign-off read on the final database::

   FAIL  slack        29 of 36 items passed, 718 s
         fail setup/func/SS: -0.016218 ns (at least 0), u_map_fetcher.l0_qy[6]_reg/QN to u_read_path.u_bank_address.collision_reg/D; 2 of 23671 endpoints miss, by 0.01668 ns in all
         fail hold/func/FF: -0.021986 ns (at least 0), u_tile_loader.u_schedule_buffer.head[26]_reg/QN to u_tile_loader.head_tile_addr_q[11]_reg/SI; 57 of 23671 endpoints miss, by 0.302 ns in all
   SIGNOFF FAIL pampero_ldc (not signed off): 25 passed; failed: slack, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Hold also failed at TT (-14.0 ps, 3 endpoints) and SS (-2.7 ps, 1
endpoint), in both modes, and the goals failed on setup, hold and power
(192.4 mW against 192.2). Every other check passed: DRC, LVS, routing (0
violations), IR drop (1.86%), clocks, sdc, constrained, exceptions,
electrical, gatesim, bench, coverage and mutants.

Cause. The SDC copy that ``flow/port_reference.tcl`` writes replaces the
call of ``at_mean_arrival``, which also sets a built clock propagated. In
the copy the clock stayed ideal, so the Vt swaps and the routed ECO round
timed every path with ideal clocks. The same database and extraction read
+26.4 ps on the worst hold path with the copy and -22.0 ps with the func
SDC, whose clock is propagated. The stage's figures above are therefore
not figures of the layout. Commit 936a4c6 sets the clock propagated in the
copy, and both ECO stages now stop when ``core_clk`` is not propagated
after reading the SDC. With it, the Vt-swap stage reads on closing-o's
routed database what sign-off reads::

   routed slow: setup WNS -13.9 TNS -13.9, hold WNS -3.5 TNS -3.5 ps
   routed fast: setup WNS 214.5 TNS 0.0, hold WNS -22.3 TNS -316.2 ps

Shift mode in closing-o. With ``scan_en`` free the shift mode times 35,246
endpoints at FF against 23,671 in func. Its hold figures equal func's,
because every hold path of func is timed in shift too. Its setup at SS is
+0.220 ns, on ``scan_en`` itself: the net reaches the flops through a chain
of about 40 buffers that take 2.4 ns after the 2 ns input budget. The flow
SDC cuts setup from ``scan_en`` (it times the functional period), so no
stage of the flow repairs that net for setup.

The surviving mutants in closing-o's sign-off are ``u_slot_table.accept_due``
stuck at 0 (as before) and, new with this RTL, ``u_output_buffer.read_first``
inverted at line 221, in the first-beat condition of ``data_load``. The
bench catches 28 of 30 and 20 of 20, above the bars. The new survivor
changes the order of a burst's first W beat and its address only when the
address waits behind eight outstanding write responses while the line's
data is ready (by reading the RTL), and no run of the locked testbench holds back enough write
responses for that. A second bench, ``ldc_write_hold_tb``, holds the write
responses for 400 cycles, and its phase 0 catches the mutant
(``signoff run --only bench,mutants -j 2`` at 1adb273: 29 of 30, survivor
``accept_due`` alone).

Not checked on closing-o: ``make handoff`` (started, then left since the
layout fails), ``make handoff-sdc-check``, ``signoff run --release``,
``make scan-shift``, ``make mode-clocks`` and ``make clock-report`` on the
final database. ``make mode-clocks`` ran on closing-o's floorplan database
and in CI on the placed one.

Run closing-p
-------------

Commit 936a4c6 on closing-o's build folder, from the Vt swaps on:
``make signoff NUM_THREADS=8 BACKEND_THREADS=8 ROUTE_THREADS=14
ECO_ROUTED_ROUNDS=1 SIGNOFF_ARGS=--record``. The stages before the Vt swaps
are closing-o's (their scripts did not change), and the routed ECO ran one
round, since a round took 64 to 81 minutes on this machine. A first
attempt with three rounds was stopped two minutes into its first round to
set that. The stages read::

   routed slow: setup WNS -13.9 TNS -13.9, hold WNS -3.5 TNS -3.5 ps
   routed fast: setup WNS 214.5 TNS 0.0, hold WNS -22.3 TNS -316.2 ps
   eco round 1: 57 setup swaps to a faster Vt (7 resizes taken back), 0 slew swaps (data and clock) to a faster Vt, 313 hold swaps to a slower Vt
   eco round 1 slow: setup WNS 22.4 TNS 0.0, hold WNS 15.7 TNS 0.0 ps
   eco round 1 fast: setup WNS 214.5 TNS 0.0, hold WNS -11.4 TNS -27.9 ps
   port reference on 5_3_eco.odb: u_pass_through.pt_out[119]_reg/CLK
   eco route round 1: hold endpoints under 6 ps 16 before, 0 after; hold -11.4 to 6.9 ps; setup 22.4 to 14.6 ps; cells added 135, resized 0, removed 0; nets touched 267, rerouted 61426; router violations 0; slew misses 0 to 0, capacitance misses 0 to 0; 63.6 min

The full detailed route of the round took setup at SS from 22.4 to 14.6 ps
on the stage's own extraction, as the rounds of closing-m moved it by up to
8 ps. Hold buffers: 1,238 at the tree, 2,430 after global route, 2,565 in
the final database (135 by the routed ECO), counted by
``scripts/count_hold_buffers.py``.

Sign-off of closing-p::

   PASS  slack        36 of 36 items passed, 501 s
   FAIL  goals        4 of 6 items passed, 0 s
         fail power_mw: 192.37 (at most 192.2)
         fail setup_slack_ns: 0.014613 (at least 0.02) [open: ...]
   SIGNOFF FAIL pampero_ldc (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``lock`` reads not applicable there, since the run's folder has no lock
beside it; ``signoff run --release`` from the repository compares it.) The
stage's setup figure and sign-off's agree: +14.6 ps at SS on
``u_tile_loader.queue_read_q[2]_reg`` to
``u_tile_loader.m_axi_araddr[26]_reg``, inside the block. Hold is +7.4 ps
at FF (``u_tile_loader.tw_data[100]_reg`` to
``u_tile_loader.head_tile_addr_q[13]_reg``), +16.1 ps at TT and +23.3 ps at
SS, equal in both modes. Shift setup is +220 ps at SS, on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - figure
     - closing-m (release 1.4)
     - closing-o
     - closing-p (release 1.5)
   * - setup at SS, func
     - +19.1 ps
     - -16.2 ps
     - +14.6 ps
   * - setup at SS, shift
     - +2.49 ns (ungated flops only)
     - +220 ps (``scan_en``)
     - +220 ps (``scan_en``)
   * - hold at FF / TT / SS
     - +8.6 / +14.1 / +19.4 ps
     - -22.0 / -14.0 / -2.7 ps
     - +7.4 / +16.1 / +23.3 ps
   * - flops clocked in shift
     - 1,232 of 10,566
     - 10,567 of 10,567
     - 10,567 of 10,567
   * - cells, final
     - 60,012
     - 60,157
     - 60,133
   * - cell area
     - 9,120.9 um2
     - 9,144.3 um2
     - 9,141.8 um2
   * - power
     - 191.94 mW
     - 192.40 mW
     - 192.37 mW
   * - hold buffers, final (by the routed ECO)
     - 2,547 (118)
     - 2,589 (159)
     - 2,565 (135)
   * - global skew / port registers / clock pin slew
     - 48.0 / 15.5 / 54.0 ps
     - 58.4 / 34.2 / 52.2 ps
     - 57.2 / 33.0 / 51.2 ps
   * - wire, vias
     - 587,661 um, 734,302
     - 590,120 um, 737,992
     - 586,134 um, 736,414
   * - static IR drop
     - 1.85%
     - 1.86%
     - 1.86%

The global skew and the port registers' spread rose with the release 1.5
netlist at the same tree settings; the port figure (33.0 ps) is within the
limit of 44.45 ps but over the release aim of 30 ps. This was not looked
into further.

The picture ``runs/pampero_ldc_routed.png`` is closing-p's final database
(signal wires, macros red), drawn by ``klayout -zz -r flow/layout_image.py
-rd def_file=build/pampero_ldc/6_final.def -rd png_file=... -rd wires=1``.

Project checks of ``make signoff`` on closing-p's final database: floorplan
and target checks pass (SLVT 7.6% of 60,133 cells, 384 of 384 pass-through
bits with two stages), ``make xcheck`` passes, ``make scan-shift`` passes
(16 chains of up to 661 flops), and ``make mode-clocks`` reads::

   mode clocks constraints/pampero_ldc.func.sdc: 10567 of 10567 flops clocked
   mode clocks constraints/pampero_ldc.shift.sdc: 10567 of 10567 flops clocked

Hand-off of closing-p: ``make -j2 handoff HANDOFF_RUN=closing-p`` passes
(LEF check, models within 2 ps at every corner, largest 0.0 ps;
``runs/handoff_summary_closing-p.txt``). ``make handoff-sdc-check
HANDOFF_RUN=closing-p`` passes::

   SDC CHECK PASS: 36 WNS figures and 15462 port slacks within 1 ps

with the largest difference 0.996 ps (shift, SS, ``m_axi_araddr[11]``),
just under the tolerance (``runs/handoff_sdc_compare_closing-p.txt``).

``signoff run signoff/pampero_ldc.toml -D flow_out=build/pampero_ldc
--release -j 6`` from the repository on closing-p's database, with the
pending list of cb2e5ec::

   SIGNOFF FAIL pampero_ldc (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` and ``record`` pass there, and the goals fail on setup (+14.6 ps)
and power (192.37 mW). A first ``--release`` run, started while the pending
list still held closing-o's slack row, also failed ``slack`` on that row
alone ("nothing fails under the pending row pampero_ldc:slack").
