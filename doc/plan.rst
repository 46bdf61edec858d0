Pampero-LDC plan
================

Pampero-LDC is the lens-distortion correction engine of the camera ISP in an
automotive ADAS SoC. It warps one 12-bit image plane per pass by backward
mapping with bilinear interpolation, at ``LANES`` output pixels per cycle,
on one 1.125 GHz clock. The SoC carries two instances, each serving six
cameras. The block is flat, on ASAP7, with eighteen two-port SRAM macros and
about 49,000 placed cells.

The source image is read as 16x16-pixel tiles into a pixel cache of 32
slots. The cache does not miss, because an offline map compiler decides when
each tile is loaded and into which slot. We adopt the scheduled cache of
"Image Cache for FPGA-based Real-time Image Warping" (sections III.1 and
III.2). The ports, formats and rules seen from outside are given in
"Pampero-LDC interface".

``LANES`` is a parameter of the top level, 4 or 3, and affects area more than
any other choice. Both values are built, and the one whose synthesized cell
count comes nearest the estimate of 49,000 cells is taken (see Cells). That is
three lanes (53,510 cells against 55,613), the default since commit ee7aa81.
``flow/synth.tcl`` takes another value from the environment variable ``LANES``
for a trial synthesis.

Targets
-------

All targets are at the slow corner (SS, 0.63 V, 100 C).

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - clock ``core_clk`` on port ``clk``
     - 889 ps, uncertainty 25 ps setup and 8 ps hold
   * - modes
     - ``func`` (``scan_en`` = 0) and ``shift`` (scan shift and capture,
       5 ns, ``scan_en`` timed as an input)
   * - scan
     - full scan in 16 chains, clock gating throughout
   * - outline
     - rectangle, height over width 1.0 to 1.3, 48% utilization at the start,
       fixed at RTL freeze
   * - pin edges
     - map stream and AXI4 read on the north edge, AXI4 write and scan on
       the south edge, ``pt_in`` west and ``pt_out`` east at the same
       heights
   * - layers
     - signal M1 to M7, M8 and M9 power only
   * - Vt mix
     - SLVT at most 32% of cells
   * - port budgets (outside)
     - map stream 400 ps, AXI4 356 ps, pass-through 444 ps, reset and scan
       444 ps
   * - static IR drop
     - 3% per rail, each SRAM taken at 3 mW
   * - read latency
     - 5 cycles from a map entry at the lane input to its corner pixels
       registered at the interpolator, from any bank
   * - pass-through
     - two register stages inside the outline
   * - throughput
     - at least 970 output pixels per 1000 cycles per lane on the workload

The target is set on the workload of testbench run ``workload``. It is one
pass of 256 x 128 output pixels in two stripes 128 pixels wide, barrel-warped
(strength -0.15) from a 256 x 128 source, with the map compiler's schedule of
128 loads. The map source offers a beat in each cycle, the read latency is 20
cycles, write responses come 4 cycles after the last W beat, and all other
ports are always ready. At three lanes a line of width w takes
``ceil(w / 3)`` groups, which limits the rate to
``1000 w / (3 ceil(w / 3))`` pixels per 1000 cycles per lane. That upper
bound is 992.2 at width 128 and 996.1 at 256, but falls below 970 at five
widths: 969.7 at 32 and 64, 952.4 at 40 and 888.9 at 8 and 16. Lines 8 to 24
pixels wide also wait for the drain of the line two before them
("Pampero-LDC interface", section "Issue groups"), so their rate lies lower
still, below 970 at 24 as well. A three-lane build cannot meet the target on
stripes of those six widths. The other losses on the workload
(STRIPE product, stripe changes, slot and drain stalls) were 1.0% at four
lanes (3,961 pixels per 1000 cycles, testbench run ``workload``), within the
2.2% that width 128 leaves at three. The same run at three lanes gave 2,956
pixels per 1000 cycles, 985 per lane.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - map fetcher
     - ``ldc_map_fetcher``
     - two-beat input buffer, configuration decode, line and stripe counts,
       the entry queue that regroups beats at three lanes,
       neighbour-slot resolution, the issue rule per group, L0 registers,
       line descriptors, pass open and finish, ``map_done`` and
       ``map_error``
   * - tile loader
     - ``ldc_tile_loader``
     - schedule reader and its checks, slot table, load start, AXI4 read
       master, tile write registers
   * - pixel cache
     - ``ldc_pixel_cache``
     - sixteen ``ldc_bank_ram`` banks of 128 x 64 bits, a tile write stage
       for each bank row
   * - bank address stage
     - ``ldc_bank_address``
     - each bank takes the address of the lowest lane of the group whose
       window claims it
   * - read crossbar
     - ``ldc_read_crossbar``
     - sixteen bank words to ``4 LANES`` window quads (4 quads a lane)
   * - pixel select
     - ``ldc_pixel_select``
     - four corner pixels per lane by offset parity, zero-weight corners
       forced to zero
   * - interpolators
     - ``ldc_interpolator``
     - ``LANES`` lanes, three stages, bit-exact to the model
   * - output buffer
     - ``ldc_output_buffer``
     - two ``ldc_line_ram`` macros holding alternate words of each line,
       masked writes at three lanes, drain at one beat a cycle, AXI4 write
       master
   * - pass-through
     - ``ldc_pass_through``
     - two stages on all 384 bits, no reset, no enable

``ldc_read_path`` contains the bank address stage, the cache, the crossbar,
the pixel select and the interpolators.

Read pipeline
-------------

All flow control is in the fetcher. After the lane input the read pipeline
does not stall, and its latency is fixed. One issue group moves through it a
cycle, with its line half, word, position in the word, idle lanes and
line-end flag alongside.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - content
     - placed
   * - 0
     - L0
     - resolved entries of one group at the lane inputs
     - centre band, north side
   * - 1
     - A
     - bank read address and enable
     - centre end of the bank pin channels
   * - 2
     - M
     - SRAM captures the address
     - macro
   * - 3
     - R
     - bank words
     - centre band edges
   * - 4
     - X
     - crossbar output
     - centre band
   * - 5
     - C
     - four corner pixels per lane
     - south band
   * - 6 to 8
     - I1 to I3
     - interpolation, output pixels of the group
     - south band

The tile write path adds one register stage for each bank row between the
loader write registers and the macro pins, placed in the band next to that
row. The loader accounts for this delay and clears the pending bit of a slot
in the cycle after the last quad reaches the macro.

Issue groups
------------

At four lanes a group is the pixel beat at the head of the input buffer, and
the fetcher works on it directly. At three lanes the fetcher moves each
pixel beat from the head of the input buffer into an entry queue of eight
entries, four at a time, and issues groups from the first three places of
the queue. Each queue entry keeps the fill bit (bit 30 of the entry), the
fields in bits [29:5] and a flag that marks the last entry of a line, set on
entry 3 of the last beat of each line. Bit 31 is zero in a pixel beat, and
bits [4:0] are reserved.

- A beat moves into the queue when at most four entries are left after this
  cycle's group. The queue then keeps up with one group a cycle, because
  four entries arrive whenever four or fewer remain.
- The next state of the queue is formed twice, as if the group issues and as
  if it does not, and the issue rule only picks one at the flops. With the
  issue rule selecting the next state directly, the queue was about 1,100
  cells smaller. Its flops, however, became the latest endpoints of the
  fetcher (730 ps against 674 ps in a timing of the synthesized netlist
  without wires), and the issue rule drove 216 selects.
- The group is the first three entries, cut after the first line-end flag
  among the first two. It is ready when the queue holds all of its entries.
  Group size, line end and idle lanes come from queue flops and the count
  alone, so the neighbour lookup and the blocked-vector check start from
  registers as they do at four lanes.
- The issue rule (blocked slots, schedule accepted, output words drained,
  no STRIPE product under way) is checked on the group. The line number,
  line address and line-ahead guess for the slot table move at the issue of
  a group with the line-end flag. That group also carries ``l0_last`` and
  counts into ``lines_read``.
- The L0 registers are read only in the cycle after an issue, when
  ``l0_valid`` is set, so their clock gate opens on ``l0_load``, which is the
  issue rule without the blocked test. The slot-table lookup, the deepest cone
  of the issue rule, then stays out of the gate's enable, whose check falls at
  the gate's early clock. That enable was the last setup miss of trial
  grt-margin (-2.1 ps at SS after the routed ECO). The change came after the
  three-lane freeze (commit c18f723, the new RTL freeze). In the cycles in
  which a group waits on blocked slots, the L0 registers load it again with
  ``l0_valid`` low.
- The line position is kept twice. Beat counts (beat in line, lines left in
  the stripe and the pass) move when a beat enters the queue and decide
  which beats are malformed or dropped. Group counts (word, position in the
  word, line) move at issue. A STRIPE beat waits until the queue is empty,
  so that the stripe's width and line address change only after the last
  group of the previous stripe. A DEST beat is acted upon at once, because
  it only sets what the next STRIPE beat takes.
- The output condition compares the drain position with the last word that
  the group writes. That is ``word + 1`` when a full group starts at pixel 2
  or 3 of its word, ``width / 4 - 1`` for the last group of a line, and
  ``word`` otherwise.

Group g starts at pixel ``3 g``, which is word ``3 g div 4``, position
``3 g mod 4``. From one group to the next the position steps 0, 3, 2, 1, and
the word goes up by one when the position of the group that has just issued
is 1, 2 or 3. A group that starts at position 2 or 3 and holds three entries
ends in the next word, which is in the other line-buffer macro, so it writes
both macros in one cycle. Each macro takes a write mask (one bit per data
bit of the ``fakeregfile_64x64``), and the pixels of the group are rotated
to their positions in the word. The masks leave the other pixels of each
word as they are. A word is complete once all four of its pixels are
written. The line order ensures this before the drain reads the word,
because a line is drained only after its last group has been written.

Memories
--------

The block contains sixteen fakeregfile_128x64 banks and two fakeregfile_64x64
output buffers, each behind its wrapper (``ldc_bank_ram``, ``ldc_line_ram``),
and both macro clocks are on ``clk``. ``ldc_line_ram`` passes a write mask to
its macro, which the three-lane build uses. The bank wrapper ties its mask
high. The PDK has no usable simulation model for these macros, so we wrote one
with the pins of the LEF, read data registered on ``rclk``, and X for a read
of the word written in the same cycle. Their Liberty is typical only (218 ps
clock to output, 50 ps setup and hold at all corners). Sign-off derates them
by 10%, and any figure that rests on them is an estimate.

Clocks, modes, scan and clock gating
------------------------------------

There is one clock, ``core_clk`` on port ``clk``. A register group with an
enable is clocked through ``ldc_clock_gate`` (ICGx1_ASAP7_75t_R in the RTL),
whose test enable is ``scan_en``, and shift opens all gates. ``func`` holds
``scan_en`` at 0. ``shift`` times the clock at 5 ns and leaves ``scan_en``
free, with the 2 ns input budget of that mode. A gate whose test enable is
held at 1 passes no edge in OpenSTA, so holding ``scan_en`` at 1 would leave
the registers behind the gates unclocked. With it free, every flop is
clocked, ``scan_en`` is timed to every SE pin and gate test pin, and the
scan paths of the shift and the functional paths of a capture are both
timed at 5 ns. ``make mode-clocks`` checks that every flop has a clock
arrival in each mode. The SDC of the flow also leaves ``scan_en`` free, so
that shift paths through the gates get hold repair.

Flip-flops are swapped to SDFH cells and stitched by location into 16
chains of equal length by an OpenDB script, because scan_replace crashes on
ASAP7. SDFHx1 has only QN, and the chains invert. A chain keeps the
registers of one clock gate together and takes ungated registers one at a
time. No step of a chain is then longer than the height of a bank row plus
a band.

Clock tree
~~~~~~~~~~

The clock enters at the north centre. Port registers lie at all four
edges, and each must be clocked within 5% of the period (44.45 ps) of the
mean register arrival at all corners. The tree is therefore built to that
mean rather than to a minimum latency. It has six parts, in
``flow/gate_split.tcl`` and ``flow/cts.tcl``, and global route adds a
clock pin slew step (see Clock pin slew).

- Clock gates. Synthesis gives one ICG to each enable (238 at four lanes, with
  up to 184 registers each). The tree builder clocked such a gate 76 to 126 ps
  ahead of its registers, and the enable path lost that time. Before the
  chains are stitched, each gate is copied once for each placed cluster of at
  most 16 registers and 40 um of half perimeter. The copy is placed at the
  centre of the cluster and drives it without buffers. The copies are sized by
  load (ICGx2 up to 4 registers, ICGx3 up to 10, ICGx5 above).
- Core tree. The builder (``clock_tree_synthesis`` on the port's net only)
  takes the gates' clock pins and the registers without a gate as sinks, with
  a BUFx16f root and BUFx12f below. Clusters of ungated registers span at most
  35 um, because the ungated registers lie scattered. With the builder's own
  choice of 50 um, one leaf wire took 137 ps at FF and 148 ps at SS (run
  closing-d's first tree), which put the port register ``m_axi_rready`` 58 ps
  after the mean at FF.
- Pass-through strips. The 384 registers of each stage are placed in a strip 6
  um wide and 100 um tall along the west or east edge, far from the branch
  points of the core tree. Each strip gets a separate tree. It has leaf
  buffers for 16 registers in order of height, then buffers for 4 leaves, 3 of
  those and 2, all BUFx12f, so that all registers see the same four levels
  and the root is placed at the middle of the strip. A trunk of BUFx12f about
  30 um apart joins the root to the net of the port.
- Core subtrees. The largest subtree of 100 registers or more whose mean lies
  more than 25 ps after the mean of all registers is fed from the net above
  its parent, and the largest one more than 25 ps before it gets a BUFx4f at
  its head, up to four times.
- Branch matching. The strips and the subtree of the ungated registers are
  matched to the mean arrival at the slow corner. A branch more than 12 ps
  early gets a BUFx4f at its head, and one more than 12 ps late loses its head
  buffer if that buffer only drives the next one. This step moves a branch by
  about 60 ps, so it only takes out the coarse offsets.
- Leaf matching. The builder balances the gates' clock pins, not the
  registers behind them, and a gate's own delay at SS runs from 22 ps with
  one register to 44 to 52 ps with 13 to 16 (closing-h). Each leaf, a gate
  or a tree buffer that drives registers, is therefore matched by the mean
  arrival of its registers at SS, in up to six rounds on placement
  parasitics. A leaf more than 6 ps late goes to the next faster Vt (R, L,
  SL), then one drive size up (ICGx2, x3, x4, x5, or BUFx4f to BUFx16f). A
  leaf more than 6 ps early first gives back such a change, then gets a
  delay buffer in front of its clock pin, which steps through BUFx2 SL, L, R
  and HB1xp67 R while the leaf stays early. Each step moves a leaf by about
  4 to 12 ps, against 60 ps for the branch step.

Useful skew is not used. No report has shown a path that cannot close at
the mean.

The SRAM clock pins are taken off the net while the tree is built. Each
SRAM then gets a BUFx12f fed from the net two levels (banks) or one level
(line buffers) above the nearest leaf of the core tree that feeds clock
gates. The registers sit one gate delay below such a leaf, so the SRAM
reads out early for the R stage, and the later register clock covers most
of its 50 ps of input hold. The leaves of the ungated registers' subtree are
not used, because its upper nets start at the centre of the block. A bank
hung there in run closing-a came 235 ps late at global route, and 2,875
endpoints missed hold by up to 103 ps at FF. The buffer is placed just
outside the macro row at the end of the pin channel, because inside the
channel it was the worst point of the static drop (see Power grid).

Clock routing
^^^^^^^^^^^^^

The upper nets of the tree (every clock net that drives a buffer, a gate or
an SRAM clock buffer, 606 nets and 7,791 um in closing-l) are routed on M5
to M7
(``set_routing_layers -clock M5-M7``). The builder's root nets keep its
double-spacing rule (CTS_NDR_0 and CTS_NDR_1). The nets from a gate or leaf
buffer to its registers keep the signal layers M2 to M7, because they are
short and reach M1 pins. In closing-h, which left the tree on M2 to M7, the
upper nets ran 68% on M2 and M3 (46 and 36 ohm/um) while the tree stage
estimated M5 (19 ohm/um), and the routed global skew doubled. The tree stage
now estimates clock wire on M5 and M6 (``set_wire_rc -clock -layers {M5
M6}``), and global route times the clock nets on that placement estimate,
because its own estimate put clock leaves 10 to 57 ps late (run closing-i,
where routing put them 5 to 19 ps early). In closing-l the tree nets ran M5 49%, M6 35% and
M7 1%, the rest being the drops to the cell pins, and took 5.6% of the
routed wire on M5 and 3.2% on M6. Global route reserves 20% of every layer
from M2 to M7 (30% on M2). On closing-l's global route the median gcell
use was 25% on M5 and 22% on M6, with 0.1% and 5.7% of gcells over 80%
(``make congestion-map``).

Clock pin slew
^^^^^^^^^^^^^^

A gate drives at most 16 register clock pins within 40 um of half
perimeter, to keep the clock pin slew under the 60 ps that the
specification allows at TT. The gate nets route on the signal layers, so a
wide cluster can still exceed it: in closing-i one ICGx5 with 15 registers
over 39.6 um was routed over 75.5 um of M2 to M4 and reached 71.6 ps. Global
route therefore reads every register clock pin on its own estimate at SS
before repair. A gate with a pin over 66 ps is split in two across its
cluster, and one over 60 ps goes to the next faster Vt (about 1.27 times
the TT slew, so 52 and 47 ps at TT). After detailed route the ECO stage
measures every register clock pin at TT, and a gate or clock buffer with a
pin over 54 ps goes to the next faster Vt if setup and hold stay at their
targets.

Hold repair
^^^^^^^^^^^

Hold is repaired at the tree stage with 5 ps of margin and at global route
with 13 ps, and both may use the kit's delay cells (HB1xp67 to HB4xp67),
which the dont-use list bars elsewhere as weak drivers. An HB4xp67 gives
about the delay of two or three BUFx2, so trial tB2 needed 1,273 of them
at the tree, against 2,953 BUFx2 in closing-h. Routing still took up to 16
ps of hold at FF from single registers (closing-j), so the release goal of
5 ps of hold is not met (0.09 ps in closing-l); a margin of 18 ps at
global route put 6,468 endpoints under repair (closing-k).

Insertion delay and skew
^^^^^^^^^^^^^^^^^^^^^^^^

The insertion delay follows from the levels. At SS the port's input takes
60 to 75 ps (the SDC drives it with a BUFx4), the BUFx16f root about 48 ps,
each BUFx12f level 25 to 45 ps and a gate 20 to 55 ps, and a leaf's delay
buffer adds 4 to 12 ps. That gives a mean register arrival of 298.6 ps at
SS and 173.6 ps at FF on placement parasitics after the tree, with 988
leaves matched by 270 delay buffers, and a register spread of 28.5 ps at
both corners. Routing moved the registers by -7.5 ps on average at SS
(standard deviation 4.8 ps) in run closing-i, so the routed skew is about
twice the tree stage's: the tails of single leaves, not the levels, set
it. ``scripts/clock_report.tcl`` measures the register arrivals by group,
the SRAM clock pins, the global skew and the distance and lead of the
gates on any database, and ``make signoff`` runs it on the final one. On
the final database of run closing-l it gives the following figures.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - arrival from the mean, SS (ps)
     - arrival from the mean, FF (ps)
   * - pass-through stage 1
     - 384
     - -14.6 to -12.1
     - -15.1 to -12.3
   * - pass-through stage 2
     - 384
     - -10.0 to -6.6
     - -12.2 to -9.1
   * - other port registers
     - 660
     - -15.3 to +9.6
     - -13.8 to +9.5
   * - registers without a gate
     - 405
     - -19.1 to +15.8
     - -18.4 to +11.5
   * - gated registers
     - 8,733
     - -24.4 to +23.9
     - -17.0 to +20.3
   * - SRAM clock pins
     - 36
     - -84.7 to -35.1
     - -50.3 to -16.8

The mean is 289.5 ps at SS and 173.3 ps at FF, and the global skew 48.3 ps
and 38.7 ps (115.3 and 99.3 ps in closing-h). The 986 gates lead their
registers by 18.6 to 53.9 ps at SS (37.4 ps on average) and stand at most
30.2 um from them.

The block is flat, so flat timing across a hierarchy does not apply.

Floorplan
---------

The outline is a rectangle with height over width about 1.2, sized from the
synthesized cell area and the macro area at 48% utilization. The four-lane RTL
frozen at commit 0651914 gave a core of 147.474 x 177.12 um. The three-lane
RTL, frozen at commit ee7aa81, has 7,262.5 um2 of cells and 4,962.5 um2 of
macros, which gives a core of 145.692 x 174.96 um (2,698 sites by 648 rows,
height over width 1.201) and, with 2.16 um of margin, a die of 150.012 x
179.28 um (26,894 um2). The floorplan script fixes this outline and stops when
the netlist fills it at more than 2 points from 48%. The outline is larger
than the first estimate of 132 x 158 um because synthesis gave more cells than
estimated (see Cells). The bands and rows from north to south are:

- North band: map fetcher, configuration, schedule buffer and tile loader,
  next to the north pins.
- North bank row: banks 0 to 7 as four facing pairs. The left bank of a pair
  is MY with its pins east, the right bank R0 with its pins west, and a
  16 um pin channel lies between them. Pairs abut back to back and are
  centred. Read data pins (the lowest 9 um of each bank) face the centre
  band and write pins face the north band.
- Centre band: the A registers at the channel ends, the R registers along
  both edges and the crossbar in the middle.
- South bank row: banks 8 to 15, mirrored about the x axis (left banks
  R180, right banks MX), so that its read data pins also face the centre
  band. A loader write stage in the south band feeds its write pins from the
  south end of each channel. Each channel end then carries about 150
  signals.
- South band: pixel select, interpolators, the two output macros next to the
  south edge with pins towards the drain logic, the AXI4 write logic and the
  scan pins.
- West and east strips: pass-through stage 1 and stage 2. The bus runs
  straight across the bank rows on M6 over the macros, whose obstructions
  stop at M4. Bits 0 to 191 cross over the south row and 192 to 383 over the
  north row, so the bus stays out of the centre band.

SRAM-input hold buffers are placed at the channel ends beside the A
registers, and the channels keep room for them.

A channel takes the pins of two banks, 424 in all, of which 128 are write
masks tied high. Its wires leave it on the vertical layers M3, M5 and M7. With
the first 8 um channels the global router could not clear the channels at a
25% layer reserve. The detailed router left 14,719 violations after two
passes, most of them at the channel ends of the south row (run backend-2). At
16 um the vertical layers give about 480 tracks a channel after the router
reserve. The bands share the height left by the bank rows in proportion to
their synthesized cell area, except that the area of the centre band counts
1.6 times, because the crossbar needs wires more than cell area. The south
band keeps at least the line buffers' height and 4 um. The centre band keeps
at least 29 um, the height that routed without overflow at four lanes (run
backend-3), because its wiring is set by the sixteen bank words, which do not
shrink with the lane count. At three lanes that gives bands of 46.76 um
(north), 29.00 um (centre) and 32.00 um (south). Signals route on M1 to M7. M8
and M9 carry power only.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at
10.8 um, and an M8 and M9 mesh that carries the supply pins of the block.
A macro grid of M5 straps at 2.16 um joins the M4 rails of each SRAM to M6
of the core grid. Vias from M6 to M7 and from M8 to M9 use the cut pitches
that the spacing rules of the deck need.

.. list-table::
   :header-rows: 1

   * - layer
     - width, spacing (um)
     - pitch (um)
     - share of the layer tracks
   * - M5
     - 0.12, 0.072
     - 5.4
     - 6%
   * - M6
     - 0.288, 0.096
     - 5.4
     - 12%
   * - M7
     - 0.544, 0.192
     - 10.8
     - 12%
   * - M8, M9
     - 1.6, 0.8
     - about 10.8, spread so that the first and last pair lie 1 um inside
       the core on each side
     - 37% (supply only)

We sized the mesh from the drop map of the sign-off. The block draws its
current mostly in the bank rows. On the backend-3 database the sign-off power
table gives 111 mW to the eighteen SRAMs (their Liberty energy at the workload
activity, with the 3 mW per SRAM of the drop target added to each) and 30 mW
to the logic, of which 5 to 6 mW each to the centre band, the south band and
the channels of each bank row. The top feeds the block where its vias land on
the block pins, which we take to be the crossings of the M8 and M9 straps of
one rail. With the 21.6 um mesh of backend-3 the drop was 10 to 15 mV over the
bank rows and reached 27.6 mV (3.94%) on VDD. The 3% limit was therefore
missed across whole rows, not only at one point. Halving the pitch gives four
times the crossings and a quarter of the lateral path in M7 and M8. On the
same database with only the grid rebuilt (run ir-a) the drop fell to 20.1 mV
(2.87%) on VDD and 17.6 mV (2.51%) on VSS, with at most 12 mV outside one
point. That point, in both runs, was a pair of SRAM clock buffers (BUFx12f) in
a south-row pin channel, where only short rails run. Those buffers are now
placed outside the macro rows at the channel ends (see Clock tree). On the
closing run closing-b (three lanes) the sign-off measured 1.81% (12.7 mV) on
VDD and 1.65% (11.6 mV) on VSS, both worst at the odd line buffer, and on
closing-g 1.96% (13.7 mV) and 2.01% (14.1 mV), both worst at a clock buffer
of the ungated registers' tree in the channel between banks 4 and 5 of the
north row. M5 to M7
keep the pitches of backend-3, and the mesh costs no signal track.

The supply points in the sign-off configuration are written by
``scripts/supply_points.py`` from the straps in the routed database, and
``make signoff`` stops when they no longer match the database.

Routed ECO stage
----------------

``flow/eco_route.tcl`` (``make eco-route``) changes cells on the routed
database after the Vt swaps of ``flow/eco.tcl`` and before fill. It reads
``5_3_eco.odb``, writes ``5_4_eco_route.odb`` and is restarted from there
when its script, the flow SDC or its change list changes. A round is one
OpenROAD session; ``mk/backend.mk`` runs up to three and stops after the
first that meets the targets or gains under 0.1 ps of hold.

Order of a round:

1. Timing: the three corners on a copy of the flow SDC that names the
   port reference register (below), with the stage's own extraction (the kit's one rule set at every corner, as in sign-off).
   Round 1 extracts the routed input; a later round reads what the round
   before extracted after its route. The placement estimate is set as the
   parasitic source first, so that nets which the round changes are
   estimated and every other net keeps its extracted parasitics.
2. Change list (round 1, ``ECO_CHANGES``): one change a line, ``add MASTER
   PIN [PIN ...] [at X Y]`` (a cell on the pins' net, driving them),
   ``swap INSTANCE MASTER`` (Vt or size, same pins) and ``remove INSTANCE``
   (a buffer; its loads join its input net). Every change is checked
   before any is made: a pin that does not exist or is no connected input,
   pins on two nets, an unknown cell or instance, a location outside the
   core or on a macro, a buffer that drives a port. ``make
   eco-changes-check ECO_CHANGES=FILE`` runs these checks alone.
3. Hold repair: ``repair_timing -hold`` with the kit's delay cells
   (HB1xp67 to HB4xp67) freed, a 9 ps margin at FF, TT and SS and the
   setup floor as its setup margin; then each endpoint the resizer leaves
   under the margin (RSZ-0064) gets a delay cell of its own at the pin, the
   smallest HB that reaches the margin with setup at the floor. Cells are
   named ``hold*``.
4. SRAM inputs: a new cell that drives an SRAM pin moves to the end of the
   pin channel that faces its source, beside the A registers, as at the
   tree stage.
5. Legalization: every other placed cell is set LOCKED, the channels
   between facing macros (gaps up to 40 um) get placement blockages,
   ``detailed_placement`` places the new and resized cells, and the cells
   and blockages are restored. A new cell that is unplaced or lies on a
   macro, or an overlap in ``check_placement``, stops the stage.
6. Routing: the global router is started on the database (it routes no net
   that has wires) and runs in incremental mode around the edits, so that
   the changed nets get guides. Then every signal wire is destroyed and the
   detailed router routes the block again on the kept guides of the
   untouched nets and the new guides of the changed ones, with the routing
   layers and iteration limit of the detailed route stage. A net without a
   guide, a router violation left, or an unrouted net stops the stage.
7. Timing again: extraction, the three corners, and a log line with the
   hold endpoints under the target before and after, hold and setup before
   and after, cells added, resized and removed, nets touched and rerouted,
   router violations, slew and capacitance misses, and the round's time. A
   round that adds slew or capacitance misses stops the stage.

Targets on the stage's extraction: hold at least 6 ps at every corner on
the flow SDC (the release goal of 5 ps and 1 ps for the sign-off
extraction), setup at least 23 ps at SS (the 20 ps goal and the 2.1 ps
measured between this extraction and the sign-off in run closing-l). The
flow SDC leaves ``scan_en`` free, so the hold paths of both modes are timed
(with ``scan_en`` held at 1 the clock gates pass no edge), and it times
every functional setup path, so its setup slack at SS is at most the func
mode's. Its hold paths include every shift path, and shift-mode figures
come from the sign-off. The Vt swaps of
``flow/eco.tcl`` stay for setup and slew.

Why the whole block is routed again: a new session's detailed router rips
up and routes again every net that has a guide, and the routed database
keeps the guides of every net; with the guides of untouched nets removed,
it broke those nets' wires instead (``checkConnectivity break`` on nets
that no edit touched, as in trial eco-e of release 1.0). Its checker also
reads the router's own wires back with markers (56 in a 20 um square of
run closing-l's routed database). Trials eco-add-1 to eco-add-5 in the
record of release 1.4 give the logs. A full detailed route on the kept
guides routed clean in trial eco-add-5 and moved hold at FF by 0.03 ps on
average (standard deviation 0.8 ps over 2,849 endpoints), with single long
nets from the scan input ports up to 20 ps. That is an OpenROAD limit
worked round in the flow, not a sign-off item.

Port reference. The flow SDC's port budgets refer to the register nearest
the mean clock arrival, which ``at_mean_arrival`` picks when the SDC is
read. Read before the extraction, it picks another register than sign-off,
which reads its SDC on extracted parasitics with one corner loaded: the
stage's setup read 4.3 ps above sign-off's in closing-m. Reading the SDC
after the extraction crashed OpenROAD in the stage (signal 11). Before the
Vt swaps and before each routed round, ``flow/port_reference.tcl`` reads
the stage's input at SS alone, extracts it, reads the flow SDC and writes a
copy in which the register picked is named and the clock is set propagated
(``at_mean_arrival`` did that too). The stages read that copy and stop if
``core_clk`` is not propagated after it.

What the stage did in run closing-m (record of release 1.4): three rounds
of about 30 minutes, 118 delay cells, 0 router violations, hold at FF from
-1.6 to 7.9 ps on its extraction and 8.6 ps at sign-off. Setup moved with
each full route (23.5, 19.3, 14.9, 23.4 ps), so it is a poor stop
condition.

What a functional change must provide: its netlist change as a change list
of the three kinds above (new logic as ``add`` of buffers or gates is not
supported: ``add`` places a single-input cell between a net and some of its
loads), a check with ``make eco-changes-check``, and a full ``make
signoff``, since every round reroutes the block.

Budgets
-------

Stage budget
~~~~~~~~~~~~

A register-to-register stage at the slow corner keeps:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 889
   * - setup uncertainty
     - -25
   * - SDFHx1 clock to QN, derated
     - -124
   * - SDFHx1 setup, derated
     - -36
   * - late derate on the unshared clock path
     - -15
   * - left for logic and wire
     - 689
   * - the same, before the 5% late derate
     - 656

We budget each stage at 650 ps of logic and wire. The tightest stages are A
(claim and select, then up to 100 um to the bank), R (SRAM clock to output,
218 ps typical and 240 ps derated, then up to 100 um), X (a 16:1 select with
fanout 16 on each bank bit) and the interpolator stages.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside (period less outside)
   * - map stream
     - 400 ps
     - 489 ps
   * - AXI4 read and write
     - 356 ps
     - 533 ps
   * - pass-through, reset, scan
     - 444 ps
     - 445 ps

The inside figure still has to carry uncertainty, a register's setup or
clock to output, and the port buffer. Most ports are therefore registered
next to their pins, and no path runs from an input port to an output port.
These inputs reach further, and sign-off times them against the same
budgets:

- ``m_axi_awready`` and ``m_axi_wready`` reach the read enables of both
  line-buffer macros and the enables of the write address and data
  registers.
- ``m_axi_bvalid`` and ``m_axi_bresp`` reach ``map_error`` through the
  write-error pulse.
- ``m_axi_rvalid`` and ``m_axi_rresp`` reach ``map_error`` and the clock-gate
  enables of the read data registers.
- ``rst_n`` reaches the registers that drive ``map_ready``, ``map_done``,
  ``map_error`` and the AXI4 valid and ready outputs.

Pin counts
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``clk``, ``rst_n``, map stream (133), AXI4 read (183)
     - 317
   * - south
     - AXI4 write (185), scan (33)
     - 218
   * - west
     - ``pt_in``
     - 384
   * - east
     - ``pt_out``
     - 384

Cells
~~~~~

The table compares the four-lane estimate made before trial synthesis with
synthesized netlists counted by module before flattening. Pipeline registers
are counted in the units that hold them. Run place-b is commit 14ff913. Runs
synth-l4 and synth-l3 are the RTL that takes both lane counts, built by
``flow/synth.tcl`` with ``LANES`` = 4 and 3.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - place-b
     - synth-l4
     - synth-l3
   * - crossbar and pixel select
     - 10,000
     - 14,009
     - 14,041
     - 10,886
   * - bank address stage
     - 2,500
     - 2,959
     - 2,959
     - 2,844
   * - interpolators
     - 10,000
     - 8,092
     - 8,092
     - 6,069
   * - fetcher, configuration and slot table
     - 5,000
     - 17,840
     - 17,902
     - 20,105
   * - loader, schedule buffer and AXI4 read
     - 3,500
     - 11,780
     - 11,744
     - 11,745
   * - output buffer, drain and AXI4 write
     - 2,500
     - 1,315
     - 1,320
     - 1,441
   * - pass-through registers
     - 800
     - 1,536
     - 1,536
     - 1,536
   * - read path pipeline registers (L0 to C) and cache write stage
     - 3,000
     - 1,704
     - 1,704
     - 1,551
   * - port buffers
     - 1,500
     - after placement
     - after placement
     - after placement
   * - clock tree
     - 300
     - after the tree
     - after the tree
     - after the tree
   * - SRAM-input and scan-shift hold buffers
     - 3,000 to 6,000
     - after the tree
     - after the tree
     - after the tree
   * - timing repair
     - 5,000
     - after placement
     - after placement
     - after placement
   * - total
     - 47,000 to 50,000
     - 59,255 (55,541 flat), 56,217 placed
     - 59,300 (55,613 flat)
     - 56,179 (53,510 flat)

The slot table and schedule buffer take most of the excess. The slot table
keeps its blocked vectors and neighbour lookups precomputed from next-state
values, so that the issue rule fits one cycle, and the schedule buffer holds
32 entries of 60 bits in flops.

Three lanes take 3,155 cells off the crossbar and pixel select, 2,023 off
the interpolators, 153 off the read path registers and 115 off the bank
address stage, whose sixteen banks stay. The fetcher grows by 2,266 cells
with its entry queue (the slot table is 63 smaller), and the masked writes
add 121 to the output buffer. The flat netlist therefore shrinks by 2,103
cells (3.8%), far less than the quarter of the lane logic that the lane
count alone suggests. Both builds stay above the 49,000-cell estimate, and
three lanes come nearer. Both counts are before placement, so port buffers,
the clock tree, hold buffers and timing repair come on top of either.

Power
~~~~~

At the typical corner the eighteen SRAMs take about 54 mW (3 mW each) and
the logic an estimated 60 mW. The static drop budget is 3% of the supply on
each rail.
