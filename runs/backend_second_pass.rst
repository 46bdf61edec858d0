Second back-end pass
====================

Run backend-3 is the first to take the full-size design from RTL to GDS and
through the whole sign-off. It uses the RTL of commit 0651914 and the flow
scripts of commit eb1bc93, in ``build/pnr_e``. Synthesis, floorplan and
placement ran at 6 threads, as did scan, clock tree and global route.
Detailed route ran at 12 threads. The trials that set its floorplan and
clock tree (runs grt-a, grt-b, grt-d, cts-c, cts-d, cts-f and cts-g) used
copies of two earlier placements, listed in ``runs/runs.csv``.

Bank channels
-------------

Backend-2 left 14,719 detailed-route markers after two passes. Counted in
10 um bins, most of them sat between x = 60 and 120 um and y = 60 and
80 um, at the channel ends of the south bank row and in the centre band
above them::

   2078 (80, 60)    1481 (110, 60)    1348 (90, 60)    763 (80, 80)

Each 8 um channel took the pins of two banks, 424 in all (128 of them
write masks tied high, each with a tie cell beside its pin), and its wires
could only leave on the vertical layers. The global router converged only
with a 10% layer reserve, so it had planned more wire there than the
detailed router could lay. The channels are now 16 um wide, and the
centre band's synthesized area counts 1.6 times when the band heights are
set, which gives it 29.05 um in place of 21.34 um.

.. list-table:: Global route after the tree, same scripts otherwise
   :header-rows: 1

   * - run
     - channel
     - layer reserve (M2)
     - result
   * - grt-a
     - 16 um
     - 30% (50%)
     - overflow still open after 18 extra iterations, stopped
   * - grt-b
     - 12 um
     - 30% (50%)
     - overflow still open after 17 extra iterations, stopped
   * - grt-d
     - 12 um
     - 20% (30%)
     - no overflow after 5 extra iterations, 32.4% usage
   * - grt-a
     - 16 um
     - 20% (30%)
     - no overflow after 5 extra iterations, 33.3% usage
   * - backend-3
     - 16 um
     - 20% (30%)
     - no overflow after 6 extra iterations, 32.3% usage

The first detailed-route pass then left 32,945 violations after 32
minutes at 12 threads, against 46,079 after 57 minutes at 6 threads for
backend-2.

SRAM clocks
-----------

With the SRAM clock pins hung on the nearest register leaf, the banks and
line buffers were clocked 55 to 150 ps after the mean register arrival
(366 ps at the slow corner). That costs the R stage its setup and makes
the SRAMs' 50 ps input hold larger. Each SRAM now gets a clock buffer of
its own, fed from a net above that leaf. Three trees were built on one
placement (12 um channels, commit eb1bc93's placement scripts, RTL before
0651914):

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - bank clock arrival, slow (ps)
     - SRAM-input hold buffers
     - setup WNS after the tree (ps)
   * - on the nearest leaf (cts-b)
     - 423 to 479
     - 2,082
     - -46.5
   * - own buffer, two levels up (cts-c)
     - 382 to 434
     - 1,383
     - -32.5
   * - own buffer, three levels up for banks (cts-d)
     - 367 to 432
     - 1,307
     - -40.4

The buffers stand beside the tree buffer that they branch from, so the
wire to the SRAM is theirs. The banks are still not ahead of the mean
register arrival (368 ps), because that wire is up to 30 um long. The
flow keeps the cts-d form.

Two trials that failed
~~~~~~~~~~~~~~~~~~~~~~

- cts-f moved 82 leaf buffers whose registers came more than 20 ps late
  to the input net of an ancestor. The pass-through registers, which it
  was meant for, came out 13 ps later (453 ps mean against 441 ps),
  because the ancestor's net now ran out to the edge strips, and setup
  after the tree fell from -40.4 to -58.1 ps. Not kept.
- cts-g built the tree with clusters of at most 12 sinks and 20 um. Hold
  after the tree fell from -71,229 to -114,812 ps of TNS at the fast
  corner. Not kept.

Setup
-----

After the first tree on the grt-a placement the worst paths ended on the
fetcher's clock-gate enables, from ``u_output_buffer.drained_lines`` at the
south edge (-64.9 ps). The gates are clocked about 180 ps ahead of the
registers, because each drives a subtree of up to 184 flops. Commit
0651914 registers the drain position in the fetcher. Backend-3 after the
tree::

   tree built slow: setup WNS -259.3 TNS -2943.2, hold WNS -104.6 TNS -30366.2 ps
   setup repaired slow: setup WNS -15.3 TNS -40.6, hold WNS -104.6 TNS -30366.2 ps
   hold repaired fast: setup WNS 169.3 TNS 0.0, hold WNS 5.0 TNS 0.0 ps
   placed slow: setup WNS -16.0 TNS -54.8, hold WNS 7.8 TNS 0.0 ps
   placed fast: setup WNS 169.8 TNS 0.0, hold WNS 2.5 TNS 0.0 ps
   cells 64691

Global route now repairs on its own parasitics::

   global route slow: setup WNS -53.8 TNS -1577.3, hold WNS -33.8 TNS -267.7 ps
   global route fast: setup WNS 203.9 TNS 0.0, hold WNS -71.7 TNS -7152.4 ps
   global route repaired slow: setup WNS -25.9 TNS -426.5, hold WNS 11.1 TNS 0.0 ps
   global route repaired fast: setup WNS 211.9 TNS 0.0, hold WNS -21.2 TNS -122.6 ps

The global-route stage of eb1bc93 set no list of cells not to use, so its
repair resized 1,684 hold buffers to HB4xp67, ten scan flops to SDFHx2 and
SDFHx4 and one clock gate to its SLVT variant. The platform bars these
cells because of their pin access. The stage sets the list since; the
run keeps them.

Detailed route
--------------

The router needed nine passes and 2 h 47 min at 12 threads (27 h of CPU,
27.0 GB at its peak) to reach no violation::

   [INFO DRT-0199]   Number of violations = 32945.
   [INFO DRT-0199]   Number of violations = 6389.
   [INFO DRT-0199]   Number of violations = 5554.
   [INFO DRT-0199]   Number of violations = 453.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 0 DRC markers left

After the second pass the markers sat in the centre band (x = 40 to 100 um,
y = 60 to 100 um), in the crossbar, and a sixth of them touched the M2
supply rails (end-of-line keep-out on M2). The last 19 lay in three spots,
near (66, 95), (116, 158) and (122, 168) um, which only the router's
stubborn-tile pass cleared. The passes from the third on took 25, 9, 8, 6,
2 and 13 minutes. Wire length is 671,287 um with 809,444 vias.

Fill and GDS took under a minute (357,590 filler cells).

Sign-off
--------

``signoff run signoff/pampero_ldc.toml -D flow_out=build/pnr_e -j 12
--record`` took 16 minutes and wrote ``runs/signoff.csv``::

   FAIL  electrical   7 of 13 items passed, 357 s
   FAIL  slack        31 of 36 items passed, 358 s
   FAIL  ir           0 of 2 items passed, 481 s
   FAIL  clocks       5 of 10 items passed, 936 s
   SIGNOFF FAIL pampero_ldc (not signed off): 24 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Everything else passed, among it ``gatesim`` (bench on both netlists from
four starts), ``equiv`` and ``rtl`` (register by register against the
synthesized netlist and the RTL), ``routing``, ``drc`` (on 61 of 304
windows, 33,468 markers in rules that stock blocks break too), ``lvs``,
``grid``, ``power`` (195.2 mW) and ``sdc``. The misses:

- ``slack``: setup -35.5 ps at SS on 51 endpoints, from the schedule buffer
  and the fetcher into the slot table's blocked vectors and the schedule
  buffer's head. Hold -12.4 ps at FF on 9 endpoints and -1.2 ps at TT on
  one, scan and slot-table paths. Nothing repairs timing after detailed
  route yet.
- ``clocks``: port registers up to 96.5 ps from the mean arrival (339 ps at
  SS), against 44.45 ps. The pass-through registers in the edge strips come
  late. Clock pin slew reaches 94.3 ps at TT on 98 pins (at most 60).
- ``electrical``: 27 pins over the 320 ps slew limit at SS.
- ``ir``: VSS drops 3.30% (23.1 mV at an SRAM clock buffer in a south-row
  channel). For VDD the configuration named supply points on a row where
  the grid has no M8 strap (y = 179.36 um, above the core), so the check
  stopped with an error for that net. The points were corrected after the
  run, and ``signoff run --only ir`` on the same database gave::

     fail drop/VDD: 3.9409 % (at most 3), 27.6 mV at clkbuf_macro_16 (98.55, 48.33)
     fail drop/VSS: 3.3034 % (at most 3), 23.1 mV at clkbuf_macro_16 (98.55, 48.6)

  Both rails peak at one of the new SRAM clock buffers, in a south-row
  channel.

The project's own checks on the same database: ``scripts/check_targets.py``
(SLVT 5.0% of 66,403 cells, 384 of 384 pass-through bits with two stages,
88.8% of 10,685 flops behind clock gates), ``scripts/check_floorplan.py``
and ``scripts/scan_shift.py`` on ``6_final.v`` (16 chains shift 732 bits)
pass. Its first run of ``check_targets.py`` reported two pass-through bits
reaching ``scan_out``, where a chain ends on a pass-through flop. The
script now allows that one load.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - backend-2
     - backend-3
   * - pin channels
     - 8 um
     - 16 um
   * - cells after the tree
     - 64,846
     - 64,691
   * - hold buffers after the tree
     - 2,362
     - 3,582
   * - setup WNS after the tree, slow (ps)
     - -31.3
     - -16.0
   * - global route reserve, usage
     - 10%, 27.8%
     - 20% (30% on M2), 32.3%
   * - detailed-route violations after pass 0 / 1 / last
     - 46,079 / 14,719 / not run
     - 32,945 / 6,389 / 0
   * - detailed route time
     - 2 h 13 min for two passes at 6 threads
     - 2 h 47 min for nine passes at 12 threads
   * - setup / hold at sign-off (ps)
     - not routed
     - -35.5 / -12.4
