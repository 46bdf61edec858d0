Third back-end pass
===================

Backend-3 ended with four sign-off checks open: ``slack``, ``clocks``,
``electrical`` and ``ir``. The trials below each started from one of
backend-3's databases (``build/pnr_e``: RTL of commit 0651914), changed one
stage's script, and were judged at that stage, before any new detailed
route. Clock figures come from ``scripts/clock_report.tcl`` on placement
parasitics with clock wires at M5's resistance, as the flow estimates them,
so they are comparable between trials but not with sign-off's routed
figures.

Power grid
----------

The sign-off's drop map of backend-3 (``ir/VDD.voltage.csv``), taken as
the largest drop in 8 um tiles, showed 10 to 15 mV over both bank rows and
1 to 5 mV over the bands, with peaks of 20 to 27 mV in the pin channels::

   VDD worst clkbuf_macro_16 (98.55, 48.33) 27.6 mV, clkbuf_macro_17 (98.55, 48.33) 27.6 mV

The mesh was too coarse for the SRAM current, and two SRAM clock buffers
stood on the short rails of a channel. Trial ir-a rebuilt only the grid of
backend-3's final database with the M8 and M9 straps at about 10.8 um,
spread from edge to edge, and ran ``signoff run --only ir`` on it with the
238 crossings of each rail as supply points, written by
``scripts/supply_points.py``. That script was seen to fail on backend-3's
own database, whose straps no longer match the configuration.

.. list-table::
   :header-rows: 1

   * - run
     - mesh pitch
     - supply points
     - VDD
     - VSS
   * - backend-3
     - 21.6 um
     - 56 and 63
     - 3.94% (27.6 mV)
     - 3.30% (23.1 mV)
   * - ir-a
     - 10.88 x 10.64 um
     - 238 and 238
     - 2.87% (20.1 mV)
     - 2.51% (17.6 mV)

Both worst points stayed at the same pair of clock buffers, with at most
12 mV anywhere else, so ``flow/cts.tcl`` now places the SRAM clock buffers
at the channel ends outside the macro rows.

Clock tree
----------

Backend-3's tree, measured again on its own post-tree database, had a mean
arrival of 349 ps at SS and a global skew of 113 ps. The pass-through
strips came late (stage 2 up to +66 ps from the mean), and the 238 clock
gates led their registers by 76 to 126 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - skew SS
     - port registers from the mean, SS
     - gate lead, mean
   * - backend-3
     - none
     - 113 ps
     - -42 to +66 ps
     - 91 ps
   * - cts-a
     - gates split into 962 copies of up to 20 registers
     - 152 ps (platform wire)
     - -24 to +105 ps (platform wire)
     - 71 ps
   * - cts-b
     - as cts-a, tree on the port's net only
     - 83 ps
     - -23 to +47 ps
     - 44 ps
   * - cts-c
     - as cts-b, strips on their own trees
     - about 100 ps
     - -40 to +59 ps, strips -6 to -3 ps
     - 43 ps
   * - cts-i
     - as cts-c, free registers matched, trunks from the port's net
     - 124 ps
     - -38 to +61 ps, strips -1 to +2 ps
     - 43 ps
   * - cts-j
     - as cts-i, -distance_between_buffers 40
     - 134 ps
     - -36 to +64 ps
     - 
   * - cts-l
     - as cts-i, gates sized by load, full repair
     - 118 ps
     - -28 to +63 ps
     - 42 ps
   * - cts-l late
     - cts-l's tree with the two late core subtrees moved up a level
     - 79 ps
     - -44 to +21 ps, strips +12 to +15 ps
     - 42 ps
   * - cts-m
     - the committed ``flow/cts.tcl``: subtrees balanced, then strips and
       free registers matched, full repair
     - 61 ps
     - -24 to +23 ps, strips -5 to -2 ps
     - 42 ps

Cts-a built trees below every copy of a gate and put them on their own
balanced subtree; the copies' registers came 70 ps after their gates and
the strips up to 105 ps late. With the builder given only the port's net
(cts-b), each copy drives its cluster directly and leads it by its own
delay. The strips' lateness comes from long leaf wires: the east strip's
leaves sat 40 ps of wire away from their parents, with 138 ps of slew::

   clkbuf_3_6__f_clk_regs/Y (BUFx16f)  13  43.0 fF  38.6  23.3 ... ^
   clkbuf_leaf_54_clk_regs/A (BUFx12f)        138.2  40.7 ... ^

With their own trees the strips stay within 3 ps of each other at every
corner. Taking them off the core tree, though, gave the builder a different
topology, in which the registers without a gate came on a subtree with four
delay buffers 37 ps late, and a whole quarter (the tile loader's queue and
read-data registers in the north-east) came 55 to 75 ps late. Matching the
free registers' subtree by removing delay buffers fixed the first. A
spacing of 40 um between tree buffers (cts-j) left the second unchanged.
Moving the largest late subtrees one level up, and delaying the largest
early one, took the global skew from 118 to 79 ps in trial cts-l late.
Both corrections now run in ``flow/cts.tcl`` ahead of the matching of the
strips and free registers. With the whole script (cts-m) the subtree step
moved three late subtrees up (3,595, 1,280 and 540 registers, 27 to 50 ps
late) and put one early subtree of 502 registers behind a BUFx4f::

   core subtree below clkbuf_4_15_0_clk: 1280 registers +50.2 ps late, fed from the net above clkbuf_2_3_0_clk
   core subtree below clkbuf_4_12_0_clk: 502 registers -31.1 ps early, behind clkbuf_subtree_delay0

and the matching then brought the strips from -80 ps to -5 ps in five
steps. The global skew came to 61 ps at SS and 60 ps at FF, with every
port register within 27 ps of the mean at both corners on placement
parasitics. The gated registers span -29 to +31 ps at SS.

The split also costs hold buffers. Cts-l inserted 5,964 (535 of them at
SRAM inputs) against backend-3's 3,582 (1,193), because every step of a
scan chain between two gate copies is a hold path in shift, but it placed
63,922 cells against 64,691, since setup repair needed less (WNS -0.1 ps
at SS after the tree, against -16.0 ps). With the subtrees balanced (cts-m)
the hold buffers fell to 4,822 (529 at SRAM inputs) and the cells to
62,778.

Scan chains
-----------

Backend-3's slew misses at SS were mostly scan hops. The chains kept the
registers of one gate together, and a gate of 180 registers, or the free
registers, which all share the port's net, formed one group spread over
the block, so a chain jumped up to 110 um between bands::

   110.2 um u_tile_loader.queue_write_q[4]_reg <- u_read_path.v_valid_reg

A SDFHx1 driving that hop and its own logic reached 370 ps of slew. The
gates are now split before the chains are stitched, and each free
register is a group of its own. The longest hop between two registers fell
to 61 um (a bank row's height and a band).

Timing repair after detailed route
----------------------------------

Trial eco-e ran ``flow/eco.tcl`` on backend-3's routed database. Its own
extraction agreed with sign-off: -42.7 ps setup at SS (sign-off -35.5 ps in
the func mode, whose SDC holds ``scan_en``), -12.4 ps hold at FF and
-1.2 ps at TT. Repair resized 88 cells (77 of them by Vt), inserted 14
buffers for slew and 59 for hold, and left setup at +0.1 ps and hold at
+4.1 ps on those parasitics, so 153 cells and 318 nets changed. The first
attempt then crashed in the detailed router (exit 139) after reporting
guides that missed pins on nets that the repair had not touched::

   Error: checkConnectivity break, net m_axi_rdata[5]

The routed database keeps no global routing, so the incremental router
planned only the changed nets. The stage now runs a full global route
before ``global_route -start_incremental``.

Closing run a
-------------

Run closing-a took commit 1e1ae15 (three lanes, the outline, tree, grid and
stages above) from a clean clone with an empty build folder through
``make route`` at 8, 6 and 12 threads. It placed 54,396 cells without
overflow, and the tree came out as the trials promised, on placement
parasitics::

   clock slow: 10537 registers, arrival 262.7 to 320.3 ps, mean 295.6 ps, global skew 57.6 ps
     other port registers        660    274.4   303.7   316.4 ps  from mean  -21.2  +20.7 ps
     pass-through stage 1        384    293.7   294.5   295.2 ps  from mean   -1.9   -0.4 ps
     pass-through stage 2        384    291.0   291.9   292.6 ps  from mean   -4.6   -3.0 ps

with 2,964 hold buffers (447 at SRAM inputs, against 1,193 in backend-3)
and 58,806 cells. Global route had no overflow, but repair on its
parasitics left setup at -71.4 ps on seven endpoints, all bits of the
tile loader's schedule address::

   final | 0 | 438 | 31 | 1 | 14 | +0.0% | -71.425 | -206.2 | -336.5 | 7 | u_tile_loader.sched_addr_q\[35\]_reg/D

The path is the 36-bit sum ``sched_addr_q + burst_beats_q``, which the
generic synthesis maps as a ripple chain of 21 MAJ and OR3 gates, already
SLVT, 700 ps long. Vt swaps after routing cannot recover it. Synthesis now
maps carry chains as Kogge-Stone prefix trees (trial synth-ks), which gives
the path 196 ps of slack without wires, against 61 ps, for 185 more cells.
Closing-a was stopped after global route, before its detailed route, and
run closing-b started from commit 138c47f.
