Pampero-LDC plan
================

Pampero-LDC is the lens-distortion correction engine of the camera ISP in an
automotive ADAS SoC. It warps one 12-bit image plane per pass by backward
mapping with bilinear interpolation, at four output pixels per cycle, on one
1.125 GHz clock. The SoC carries two instances, each serving six cameras. The
block is flat, on ASAP7, with eighteen two-port SRAM macros and about 49,000
placed cells.

The source image is read as 16x16-pixel tiles into a pixel cache of 32 slots
that never misses, because an offline map compiler decides when each tile is
loaded and into which slot. We adopt the scheduled cache of "Image Cache for
FPGA-based Real-time Image Warping" (sections III.1 and III.2). The ports,
formats and every rule that can be seen from outside are in the interface
specification, "Pampero-LDC interface". This document covers the units, the
pipeline, the memories, clocking, the floorplan and the budgets.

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
     - ``func``; ``shift`` (scan shift, 5 ns, ``scan_en`` = 1)
   * - scan
     - full scan in 16 chains, clock gating throughout
   * - outline
     - rectangle, height over width 1.0 to 1.3, 48% utilization at the start,
       fixed at RTL freeze
   * - pin edges
     - map stream and AXI4 read north; AXI4 write and scan south;
       ``pt_in`` west, ``pt_out`` east at the same heights
   * - layers
     - signal M1 to M7; M8 and M9 power only
   * - Vt mix
     - SLVT at most 32% of cells
   * - port budgets (outside)
     - map stream 400 ps; AXI4 356 ps; pass-through 444 ps; reset and scan
       444 ps
   * - static IR drop
     - 3% per rail, each SRAM taken at 3 mW
   * - read latency
     - 5 cycles from a map entry at the lane input to its corner pixels
       registered at the interpolator, from every bank
   * - pass-through
     - exactly two register stages inside the outline
   * - throughput
     - at least 970 output pixels per 1000 cycles per lane on the workload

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
       neighbour-slot resolution, the issue rule, L0 registers, line
       descriptors, pass open and finish, ``map_done`` and ``map_error``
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
     - each bank takes the address of the lowest lane whose window claims it
   * - read crossbar
     - ``ldc_read_crossbar``
     - sixteen bank words to sixteen window quads (4 lanes by 4 quads)
   * - pixel select
     - ``ldc_pixel_select``
     - four corner pixels per lane by offset parity; zero-weight corners
       forced to zero
   * - interpolators
     - ``ldc_interpolator``
     - ``LANES`` lanes, three stages, bit-exact to the model
   * - output buffer
     - ``ldc_output_buffer``
     - two ``ldc_line_ram`` macros holding alternate words of each line,
       drain at one beat a cycle, AXI4 write master
   * - pass-through
     - ``ldc_pass_through``
     - two stages on all 384 bits, no reset, no enable

``ldc_read_path`` holds the bank address stage, the cache, the crossbar, the
pixel select and the interpolators.

Read pipeline
-------------

All flow control sits in the fetcher. After the lane input the read pipeline
never stalls, so its latency is fixed.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - content
     - placed
   * - 0
     - L0
     - resolved entries at the lane inputs
     - centre band, north side
   * - 1
     - A
     - bank read address and enable
     - centre end of each bank's pin channel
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
     - interpolation, output word
     - south band

The tile write path adds one register stage for each bank row between the
loader's write registers and the macro pins, placed in the band next to that
row. The loader knows this delay and clears a slot's pending bit in the
cycle after the last quad reaches the macro.

Memories
--------

Sixteen fakeregfile_128x64 banks and two fakeregfile_64x64 output buffers,
each behind its wrapper (``ldc_bank_ram``, ``ldc_line_ram``), with both
macro clocks on ``clk``. The kit ships no usable model for them, so the
project has its own, with the LEF's pins, read data registered on ``rclk``,
and X for a read of the word written in the same cycle. Their Liberty is
typical only (218 ps clock to output, 50 ps setup and hold at every corner).
Sign-off derates them by 10%, and every figure that rests on them is an
estimate.

Clocks, modes, scan and clock gating
------------------------------------

There is one clock, ``core_clk`` on port ``clk``. ``shift`` times it at 5 ns
with ``scan_en`` held at 1. Every register group with an enable is clocked
through ``ldc_clock_gate`` (ICGx1_ASAP7_75t_R), whose test enable is
``scan_en``, so shift opens every gate. The flow's own SDC leaves ``scan_en``
free, so that shift paths through the gates get hold repair. Only the
sign-off modes hold it by case analysis.

Flip-flops are swapped to SDFH cells and stitched by location into 16
chains of equal length by an OpenDB script, since scan_replace crashes on
ASAP7. SDFHx1 has only QN, so chains invert. The macros' clock pins are
taken off the tree during clock tree synthesis and joined to the register
tree afterwards. The clock enters at the north centre. The tree is balanced
to the mean arrival, because port registers lie at all four edges and must
sit within 30 ps of it.

The block is flat, so flat timing across a hierarchy does not apply.

Floorplan
---------

The outline is a rectangle with height over width about 1.2, sized from the
synthesized cell area and the macro area at 48% utilization. For the RTL
frozen at commit 0651914 that gave a core of 147.474 x 177.12 um and a die
of 151.794 x 181.44 um (27,541 um2, height over width 1.195), which the
floorplan script now fixes. It is larger than the plan's estimate of
132 x 158 um because synthesis gave more cells than estimated (see Cells). From north to
south:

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
  south end of each channel, so each channel end carries about 150 signals.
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
masks tied high. Its wires leave it on the vertical layers M3, M5 and M7.
With the first 8 um channels the global router could not clear the channels
at a 25% layer reserve, and the detailed router left 14,719 violations after
two passes, most of them at the channel ends of the south row (run
backend-2). At 16 um the vertical layers give about 480 tracks a channel
after the router's reserve. The bands share the height left by the bank
rows in proportion to their synthesized cell area, except that the centre
band's area counts 1.6 times, because the crossbar needs wires more than
cell area. The south band keeps at least the line buffers' height and 4 um. Signals route on M1 to M7.
M8 and M9 carry power only.

Power grid
~~~~~~~~~~

M1 and M2 rails, M5 and M6 straps, M7 straps, and an M8 and M9 mesh that
carries the block's supply pins. A macro grid of M5 straps joins each
SRAM's M4 rails. Vias from M6 to M7 and from M8 to M9 use the cut pitches
that the deck's spacing rules need.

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
fanout 16 on every bank bit) and the interpolator stages.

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
clock to output, and the port buffer. Every port is therefore registered
next to its pin, and no path runs from an input port to an output port.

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

The estimate for four lanes before trial synthesis, against the synthesized
netlist of commit 14ff913 counted by module before flattening (run
place-b). Pipeline registers are counted in the units that hold them.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - synthesis
   * - crossbar and pixel select
     - 10,000
     - 14,009
   * - bank address stage
     - 2,500
     - 2,959
   * - interpolators
     - 10,000
     - 8,092
   * - fetcher, configuration and slot table
     - 5,000
     - 17,840
   * - loader, schedule buffer and AXI4 read
     - 3,500
     - 11,780
   * - output buffer, drain and AXI4 write
     - 2,500
     - 1,315
   * - pass-through registers
     - 800
     - 1,536
   * - read path pipeline registers (L0 to C) and cache write stage
     - 3,000
     - 1,704
   * - port buffers
     - 1,500
     - after placement
   * - clock tree
     - 300
     - after the tree
   * - SRAM-input and scan-shift hold buffers
     - 3,000 to 6,000
     - after the tree
   * - timing repair
     - 5,000
     - after placement
   * - total
     - 47,000 to 50,000
     - 59,255 (55,541 flat); 56,217 placed

The slot table and schedule buffer take most of the excess. The slot table
keeps its blocked vectors and neighbour lookups precomputed from next-state
values, so that the issue rule fits one cycle, and the schedule buffer holds
32 entries of 60 bits in flops. A three-lane build, which the statement of
work allows, would save roughly a quarter of the crossbar, interpolator and
bank address cells (about 6,000) and has not been written: the RTL accepts
``LANES`` = 4 only.

Power
~~~~~

At the typical corner the eighteen SRAMs take about 54 mW (3 mW each) and
the logic an estimated 60 mW. The static drop budget is 3% of the supply on
each rail.
