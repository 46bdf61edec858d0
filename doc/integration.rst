Integration notes
=================

The ISP top carries two instances of Pampero-LDC as a hard block, each
serving six cameras. The ports and their behaviour are given in
"Pampero-LDC interface", and the floorplan and budgets in "Pampero-LDC
plan".

The views are built from a routed database by ``make handoff``. The
figures below come from the closing run, closing-b, whose final database
(commit c3438a8) lies in ``build/pampero_ldc``. The static drop, the clock
skew and slew and the slack are taken from its sign-off run, and the rest
from the views built from that database with::

   make -j2 handoff HANDOFF_RUN=closing-b HANDOFF_THREADS=2

Each build writes ``summary.txt`` into its view folder (by default
``build/handoff``), with the clock, pin, supply, scan, check and build-time
figures of these notes.

Lanes and the map compiler
--------------------------

The block is built with ``LANES`` = 3, as in run closing-b, so it
interpolates three output pixels per cycle. A map stream is
valid only for the lane count that it was compiled for, because the map
compiler checks the bank claims of the issue groups of that lane count
("Bank claims" in the interface). No port or register shows the lane
count. The top must therefore run its map compiler for three lanes, and a
stream compiled for four lanes must not be fed to this block.

Outline and pins
----------------

At closing-b the outline is a rectangle of 150.012 x 179.28 um with its
origin at the lower-left corner, and the core lies 2.16 um inside it on
each side. The outline follows the RTL that a run is built from, and
``summary.txt`` gives it for each build. Signal pins are 0.2 um deep at
the outline and are placed as follows (x or y of the pin centre, run
closing-b).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, from west to east or from south to north
     - position (um)
   * - north
     - M5
     - ``map_data`` (128), ``map_valid``, ``map_ready``, ``map_done``,
       ``map_error``, ``rst_n``, ``clk``, ``m_axi_arvalid``,
       ``m_axi_arready``, ``m_axi_araddr`` (40), ``m_axi_arlen`` (8),
       ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rlast``,
       ``m_axi_rresp`` (2), ``m_axi_rdata`` (128)
     - x 2.364 to 147.708, ``clk`` at 74.988
   * - south
     - M5
     - ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_awaddr`` (40),
       ``m_axi_awlen`` (8), ``m_axi_wvalid``, ``m_axi_wready``,
       ``m_axi_wlast``, ``m_axi_wdata`` (128), ``m_axi_bvalid``,
       ``m_axi_bready``, ``m_axi_bresp`` (2), ``scan_en``, ``scan_in`` (16),
       ``scan_out`` (16)
     - x 2.556 to 147.612
   * - west
     - M6
     - ``pt_in`` (384)
     - y 34.256 to 130.256
   * - east
     - M6
     - ``pt_out`` (384)
     - y 34.256 to 130.256

That is 317 pins on the north edge, 218 on the south edge and 384 on each
of the west and east edges. The bit positions of the buses are in the LEF.
Each build checks that all pins sit on the edges that the interface gives
them, on the layers placed, and that ``pt_in[i]`` and ``pt_out[i]`` share
one height (``flow/handoff/check_lef.py``).

Pass-through bus
----------------

``pt_in[i]`` enters the west edge and ``pt_out[i]`` leaves the east edge at
the same height. The bus from the ISP front end to the temporal noise
reducer can then cross the block in a straight channel. The bits rise from
south to north in index order:

- Bits 0 to 191 lie at y = 34.256 to 67.216 um, over the south bank row
  (run closing-b).
- Bits 192 to 383 lie at y = 96.848 to 130.256 um, over the north bank row
  (run closing-b).

The gap between the two halves is the centre band, which the bus does not
cross. Inside the block the bus runs on M6. It has two register stages,
the first in the west strip and the second in the east strip, with no reset
and no enable, and data keeps passing during reset. The top must count
those two cycles in the alignment of the noise reducer.

At closing-b all 1,443 port registers, the pass-through stages among them,
are clocked within 35.9 ps of the mean register arrival at each corner,
inside the sign-off limit of 44.45 ps. The timing model carries their
figures as they are.

Clock
-----

``clk`` is the only clock, 1.125 GHz (889 ps), with its pin on the north
edge. All ports are synchronous to it. The port budgets (400 ps outside on
the map stream, 356 ps on AXI4, 444 ps on the pass-through bus, reset and
scan) count from the mean clock arrival at the flops of the block. The top
must balance its tree so that the clock reaches the registers of the top
on these paths at that mean arrival, which is the arrival at the ``clk`` pin plus the
insertion delay below.

The table gives the insertion delay from an ideal edge at the ``clk`` pin to
the rising edge at the flops of the block, derated 5% early and late (run
closing-b, ps).

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - mean early
     - mean
     - mean late
     - latest
   * - slow
     - 184.8
     - 217.9
     - 239.1
     - 260.3
     - 312.3
   * - typical
     - 142.8
     - 171.5
     - 187.8
     - 204.1
     - 252.8
   * - fast
     - 117.7
     - 146.5
     - 159.9
     - 173.2
     - 220.3

The SRAM clock pins are left out of these figures, because the SRAMs are
clocked ahead of the flops on purpose. The ``max_clock_tree_path`` arc of
the timing model gives the latest figure without the derate (297.4 ps at
the slow corner of closing-b). The ``min_clock_tree_path`` arc, 156.4 ps
at the slow corner, lies below the earliest flop arrival without the
derate (194.5 ps), and we have not traced the pin that sets it. The
midpoint of the two arcs lies 12.2 ps below the mean at the slow corner. A
tree builder that balances to the midpoint of these arcs must be given the
mean instead.

The project SDCs drive ``clk`` with a BUFx4, as the required port environment
does, and the mean then moves to 297.0 ps at the slow corner, 222.1 ps at
the typical one and 182.0 ps at the fast one (run closing-b). The
stand-alone SDCs count their budgets from these figures, as sign-off does.
A top that balances to the block must use the figures of its actual driver
and slew at the pin. With the BUFx4, the sign-off of closing-b found a
clock slew of at most 59.2 ps at the flops at the typical corner, within
the limit of 60 ps.

Reset
-----

``rst_n`` is synchronous and active low, and it is registered next to its
pin like the other inputs. It is also the ARESETn of both AXI4 interfaces.
The interconnect port that the masters of each instance reach must take the
same reset, because AXI4 resets both ends of an interface together. A read
burst cut by reset on one side only would land in the cache slots of a new
pass, and a cut write burst would be completed with new data. The map
source need not be reset with the block, because after a reset the block
accepts and drops all beats up to the next PASS beat.

AXI4 tie-offs
-------------

Both masters use one ID, INCR bursts of 16-byte beats and full strobes. The
fields that are not ports are tied at the interconnect as "AXI4 fields that
are not ports" in the interface lists them. Read and write bursts are at
most 32 beats and do not cross a 4 KB boundary.

The output bits ``m_axi_araddr[3:0]``, ``m_axi_awaddr[3:0]``,
``m_axi_arlen[7:5]`` and ``m_axi_awlen[7:6]`` are constant zero, tied in
synthesis, and have no arc in the timing model. The top connects them as
usual.

Power
-----

VDD and VSS are block pins on the M8 and M9 mesh of the block. At
closing-b the straps are 1.6 um wide. The M9 straps run from y = 2.151 to
177.129 um on a 10.72 um pitch, and the M8 straps from x = 2.16 to
147.852 um on a 10.56 um pitch.

.. list-table::
   :header-rows: 1

   * - net
     - M9 straps, centre x (um)
     - M8 straps, centre y (um)
   * - VDD
     - 14, at 5.56 + 10.72 i (last one 144.92)
     - 17, at 5.56 + 10.56 j (top one 174.52)
   * - VSS
     - 14, at 3.16 + 10.72 i (last one 142.52)
     - 17, at 3.16 + 10.56 j (top one 172.12)

The static drop is computed with each supply fed only at the crossings of
its M9 and M8 straps (the ``[power]`` sources of the sign-off
configuration), and not along the whole strap. At closing-b these are 238
points for each rail, one at each crossing of its 14 M9 and 17 M8 straps.
The top must land its vias on the M9 straps at all of these points, and
hold each of them within the top share of the drop. ``summary.txt`` lists
the straps of the views it belongs to and the number of points in the
configuration.

The static drop limit of 3% per rail is the budget of this level, block and
top together. At closing-b the block alone drops 1.81% (12.7 mV) on VDD and
1.65% (11.6 mV) on VSS, both worst at the macro of the odd line buffer
(``u_output_buffer.u_odd_ram``). The block's share of the budget is
therefore 1.81%, the figure of its worse rail, and the top has the
remaining 1.19% on each rail.

Halo and keep-outs
------------------

- M1 to M7 are obstructed over the whole outline, so the top routes no
  signal across the block.
- M8 and M9 are obstructed over the whole outline except the supply straps
  themselves, where the top's vias land.
- The Vt implant layers are obstructed over the whole outline as well,
  because the abstract covers all layers that hold a shape.
- We ask for no halo. No shape of the block lies outside its outline, and
  its cells stay in the core, 2.16 um inside it. The top may keep a halo
  for pin access, above all on the west and east edges, where 384 M6 pins
  each stand as close as 0.128 um (run closing-b).

The OpenROAD abstract obstructs M8 and M9 over the straps too, and the build
cuts the obstructions of those two layers around the supply pins. The LEF
check fails on an abstract whose M8 or M9 obstructions cover the supply
pins, and on one in which a layer from M1 to M7 is not obstructed over the
whole outline. At closing-b it passed, with M1 to M9 and the Vt implant
layers obstructed.

Scan
----

``scan_en`` is 0 in functional operation. In scan shift (5 ns) it is 1 and
opens all clock gates. The block has 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, traced in the final database (run closing-b):

.. list-table::
   :header-rows: 1

   * - chains
     - length
     - inversion from ``scan_in`` to ``scan_out``
   * - 0 to 8
     - 659
     - inverted
   * - 9 to 15
     - 658
     - none

SDFHx1 has only an inverted output. Each stage inverts, and a chain of odd
length inverts as a whole. The scan files are:

- ``pampero_ldc.scan.csv``, with the pins, length, inversion and end flops
  of each chain
- ``pampero_ldc.scan_order.csv``, with the order of all 10,537 flops
- ``pampero_ldc.scan_modes.csv``, with the value of ``scan_en`` in each
  mode

The build traces each chain through its buffers and fails if the order
differs from the one recorded at scan insertion, with a message such as
"chain 4 in the database differs from scan_chains.json".

Views
-----

``make handoff`` builds the views into ``$(HANDOFF_OUT)`` (default
``build/handoff``) from the database in ``$(FLOW_OUT)`` (by default
``build/pampero_ldc``), and fails if a step fails or a view is missing. A
failed step removes the views that it writes. Corners are slow (SS),
typical (TT) and fast (FF). Build times are those of run closing-b at
``-j2`` with two threads a session.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner
     - build (s)
   * - ``pampero_ldc.gds``
     - layout with fill, as the flow streams it (SRAMs are empty boxes)
     - none
     - under 1
   * - ``pampero_ldc.lef``
     - abstract: outline, pins, obstructions
     - none
     - 18
   * - ``pampero_ldc.v``, ``pampero_ldc.pg.v``
     - final netlist with scan, without and with supply pins
     - none
     - with the LEF
   * - ``pampero_ldc_CORNER.lib``
     - timing model, late clock to output
     - each
     - 238 to 344
   * - ``pampero_ldc_CORNER_early.lib``
     - timing model, early clock to output
     - each
     - with the late one
   * - ``pampero_ldc_CORNER.spef``
     - parasitics of the routed block
     - each
     - with the model
   * - ``pampero_ldc.MODE.CORNER.sdc``
     - stand-alone constraints of ``func`` and ``shift``
     - each
     - 1 at most
   * - ``pampero_ldc.model.sdc``
     - the constraints the models were written with
     - none
     - 1
   * - ``pampero_ldc.scan*.csv``
     - scan chains and modes
     - none
     - 4

The models of a corner take one OpenROAD session for extraction and the
raw model (83 to 121 s) and one for the port timing of the block (155 to
223 s), and the model check another 40 to 50 s. ``make -j2 handoff`` took
10 min 28 s in all for run closing-b, with two corners at a time. Its steps
add up to about 18 minutes (1,089 s), so a run without ``-j`` should take
about that long. We have not timed one.

Parasitics
~~~~~~~~~~

The SPEF of each corner is extracted by OpenRCX with
``rcx_patterns.rules`` from the PDK. The PDK has one rule set, with no
minimum or maximum. The slow, typical and fast SPEF are therefore the same
nominal extraction, and the corners differ in their Liberty only. Each
corner names a rule file in ``mk/handoff.mk`` (``RCX_RULES_slow`` and so
on), and a maximum set for slow and a minimum set for fast can be put in
without other changes. M8 and M9 carry no signal net, and their missing
resistance in the database does not affect the SPEF.

Timing model
~~~~~~~~~~~~

The model of each corner is written by ``write_timing_model`` (OpenSTA) in
a separate OpenROAD session, from the routed database with the SPEF of that
corner and ``pampero_ldc.model.sdc``. That file is the functional SDC with the
clock, its uncertainty, the case analysis and the derates, and without
driving cells, port loads or port delays. A driving cell on ``clk`` would be
counted into every arc of the model.

We found that ``write_timing_model`` drops the derates, the clock
uncertainty and the clock gates' enable checks, and that it gives each
output one delay, the late one. At the slow corner of closing-b its setup
figures came out 12 to 29 ps too small and its hold figures 13 to 25 ps
too small, and its clock to output 0.5 to 5.0 ps below that of the block
(at the first load).
The timing of the block is therefore written into the model afterwards:

- Setup and hold of each input, timed on the block with zero input delay,
  with the derates and clock gate checks of the block, and without the
  clock uncertainty, which the top applies to all checks at the block pins.
- Clock to output at each load of the model table, underated. The 5%
  derates that the top applies to the model arcs then give back the late
  and early arrival of the block. The late figures go into ``pampero_ldc_CORNER.lib`` and
  the early ones into ``pampero_ldc_CORNER_early.lib``, which the top reads
  as the ``-max`` and ``-min`` library of the corner
  (``read_liberty -corner slow -max pampero_ldc_slow.lib`` and
  ``-min pampero_ldc_slow_early.lib``).

The early clock to output lies 15 to 33 ps below the late one at the slow
corner, beyond the derates (run closing-b, at the first load). A top that
read the late figure for hold would be optimistic by that much. The area of
the model is that of the outline, 26,894.2 um2.

``scripts/check_timing_model.py`` compares the pair of models of each
corner with the timing of the block at that corner. It first reads both models in
OpenSTA and fails on any error or warning. It then times the routed database
with the same SDC and SPEF, zero port delays and the model's first load
(1.44 fF) on the outputs, using ``report_checks`` on each edge of 8 inputs
and 7 outputs, and reads setup from the late model, hold from the early one
and clock to output from both after the derates of the top. The tolerance
is 2 ps. Each build runs it, and at closing-b the largest difference was
0.3 ps at the slow corner and under 0.05 ps at the others. Run with the fast
models of closing-b against its slow corner, the check fails as expected::

   python3 scripts/check_timing_model.py --flow-out build/pampero_ldc --corner slow \
     --model build/handoff/pampero_ldc_fast.lib --early-model build/handoff/pampero_ldc_fast_early.lib \
     --spef build/handoff/pampero_ldc_slow.spef --sdc build/handoff/pampero_ldc.model.sdc

All figures but one were then off, for example::

   port               figure                     model     block    diff   (slow corner, ps)
   map_valid          setup rise                   7.6      83.9   -76.3  over tolerance
   map_valid          hold rise                   95.7     113.9   -18.2  over tolerance
   map_valid          hold fall                   91.4      91.0     0.5
   map_ready          clock to out max rise      261.3     426.1  -164.8  over tolerance
   map_ready          clock to out min rise      225.7     367.4  -141.7  over tolerance
   MODEL CHECK FAIL: 59 of 60 figures missing or off by more than 2.0 ps

Stand-alone SDCs
~~~~~~~~~~~~~~~~

The project SDCs source ``at_mean_arrival`` from the sign-off tool, which
takes the flop nearest the mean clock arrival as a reference pin. The
stand-alone SDCs replace it by numbers, with one file for each mode and
corner. The mean early arrival is added to the ``-min`` input delays and the
mean late one to the ``-max`` input delays, and both are taken off the
output delays in the same way, because OpenSTA reads the arrival of the
reference pin late for ``-max`` and early for ``-min``. The clock is set
propagated. The rest is the project SDC as it stands, port budgets, drivers
and loads included. The stand-alone slack therefore differs from that of
the project SDC by the offset of the project reference flop from the mean.

In shift, OpenSTA gives no clock to the flops behind a clock gate whose
test enable is held at 1, so only 1,203 flops count towards the shift
mean at closing-b, as in the project SDC.

What rests on typical-only SRAM models
--------------------------------------

The fakeregfile macros have a typical Liberty view only, which stands in
at every corner with a 10% derate.

- The block's internal timing into and out of the SRAMs (the R stage, the
  hold at the SRAM inputs) at the slow and fast corners is an estimate.
- The port figures of the timing models should not rest on them, because
  all ports are registered next to their pins. We have not traced all port
  paths to confirm that none passes an SRAM.
- The SRAM power (3 mW each) and with it the static drop are estimates.
- The SRAMs have no layout. The GDS holds empty boxes for them, and the
  GDS of the top needs their layout from the memory source.

What was not checked
--------------------

- No top has read the views. The LEF has not been placed or routed
  against, and the models and SPEF have not been used in a top's timing, so
  the hierarchical and flat timing of the two instances have not been
  compared.
- The model check covers 15 ports at the first load of the table. Other
  loads come from the same timing, and the transition tables come from
  OpenSTA.
- The shift mode has no timing model. The top times shift from the
  netlist, the SPEF and the stand-alone shift SDCs.
- The slow and fast SPEF carry no RC corner (see Parasitics).
- The netlist with supply pins has not been simulated or compared with the
  layout, and the scan chains are traced in the database but not shifted by
  ``make handoff`` (``make scan-shift`` shifts them).
- The abstract carries no antenna figures.
- The stand-alone SDCs have not been compared with the project SDC on the
  database of closing-b.
- The block itself is not signed off at closing-b. Setup misses by 7.7 ps
  on 2 endpoints at the slow corner, and 54 ``scan_en`` pins at clock gate
  SE inputs are over the slew limit there. Hold is met, and the port skew,
  clock slew and static drop checks pass. The views show the block as
  routed.
