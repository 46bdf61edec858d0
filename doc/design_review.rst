Design review
=============

The Pampero-LDC plan was reviewed before design work by working concrete cases
through it, with only the requirements and the plan at hand (rows DR-1 to
DR-14). A second reading of the plan and the requirements added R2-1 to R2-5,
and the Murphi models of the slot protocol ("Slot protocol models") added MC-1
to MC-3. The change to three lanes was reviewed in the same way, from the
requirements, the changed plan and "Pampero-LDC interface" only, which added
R3-1 to R3-8. The routed ECO stage of release 1.4 added R4-1 to R4-5.

Each row gives the failing case, its severity, the fix, and the test or run
that covers it. Testbench runs are named by their ``+test`` argument. A row
whose cover has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A half-pixel shift at stripe width 256 spans 17 tile columns, and
       line 15 reads tile rows 0 and 1 together, which needs 34 slots
       against 32. With stripes fixed at multiples of 256, columns 240 to
       255 of each 256 could never be written.
     - serious
     - Stripe origin and width are multiples of 8, the width at most 256,
       chosen by the map compiler to fit 32 slots. The write master splits a
       burst at a 4 KB boundary.
     - model test of the compiler (rejects the shift at 256, accepts it at
       128); runs ``narrow``, ``wide``, ``split4k``
   * - DR-2
     - Each output macro read 64 bits a cycle, the fill rate, and a line
       issued only into a drained buffer. About 10 cycles were lost every
       two lines, giving 3.7 pixels a cycle at width 256 and 3.05 at 64.
     - serious
     - Words of a line alternate between the two macros, the drain reads
       both at once (twice the fill rate), and the issue rule follows the
       drain word by word.
     - ``FIGURE pixels_per_kcycle`` of run ``workload``; runs ``narrow`` and
       ``wide``
   * - DR-3
     - Slot 3 holds tile A with its right neighbour in slot 4. The entry
       loading tile B into slot 3 (after_lines 16, right neighbour 9) is
       accepted in line 1, and lanes reading A at x = 15 in lines 1 to 15
       take their right quads from slot 9.
     - moderate
     - Each slot keeps current and pending neighbour fields. The pending
       ones become current when the load starts.
     - Murphi pipeline model; cases ``workload`` and ``narrow`` reload slots
       whose tile has a live right neighbour
   * - DR-4
     - With every slot emptied at each stripe start, seam tiles were read
       twice and each stripe waited for 17 tiles (544 beats) before issuing.
     - moderate
     - One schedule covers the pass and counts lines across stripes, so a
       stripe's first tiles load during the previous stripe's last lines.
       Slots empty only at pass start. A seam tile is read once by each
       stripe that uses it. "Pampero-LDC interface", section "Cache slots
       and the issue rule", states this as the one case outside "each tile
       is fetched once per frame".
     - reads per tile checked in each testbench run against the count of
       the model
   * - DR-5
     - With three lanes and width 256, group 86 holds entry 255 of line y
       and entries 0 and 1 of line y+1. Entry 0 waits for a load with
       after_lines y+1, which waits for entry 255 to pass stage M, and the
       pass deadlocks.
     - serious
     - No issue group spans the end of a line.
     - Murphi pipeline model at three lanes; at three lanes, the default
       since commit ee7aa81, the ``line_loads`` pass of run ``late_load``
       (widths 120, 128 and 136) and run ``wide`` (width 256)
   * - DR-6
     - An identity warp (weights zero) still read the whole quad window, so
       line 15 needed 34 slots or read words not yet written, and X times
       zero stayed X in the testbench and the four-state start-up check.
     - moderate
     - Pixel select zeroes each corner whose weight is zero, and the issue
       rule and the compiler ignore slots used only by such corners.
     - run ``identity``
   * - DR-7
     - A reset of the block alone with a read burst half received and a
       write burst half sent. After reset the old read beats land in a new
       slot and the old write burst is completed with new data.
     - serious
     - No change in hardware. ``rst_n`` is the ARESETn of both AXI4
       interfaces, and the integration requires the interconnect port of
       each instance to take it. "Pampero-LDC interface", section "Reset",
       states what a reset does to each port.
     - run ``reset`` (memory models reset with the block, an access in the
       first cycle after reset)
   * - DR-8
     - A configuration beat one cycle after the last pixel beat of a pass
       cleared ``map_error`` before that pass's last write response, and a
       new destination base could reach the old line.
     - moderate
     - Each line carries the address formed when its first beat issued. A
       PASS beat waits until the previous pass has finished. ``map_error``
       shows the errors of the pass that ``map_done`` closes.
     - run ``back_to_back``
   * - DR-9
     - An unsorted schedule (slot 5 at 9, slot 5 at 20, slot 6 at 2) let
       line 2 read slot 6's old tile, and an after_lines past the line count
       hung the pass.
     - moderate
     - The loader checks that after_lines does not decrease and stays below
       the line count. A failed check or a schedule read error sets
       ``map_error`` and releases all interlocks for the rest of the pass.
     - run ``bad_schedule``
   * - DR-10
     - With ``scan_en`` held at 1 in the flow's SDC, OpenSTA passes no edge
       through the clock gates, so gated registers get no shift hold repair.
     - moderate
     - The flow's SDC and the ``shift`` mode leave ``scan_en`` free, so
       every gate passes the clock; only ``func`` holds it at 0. The
       ``shift`` mode times ``scan_en`` as an input at its 2 ns budget.
     - ``make mode-clocks``: 10,567 of 10,567 flops clocked in each mode
       (1,233 with ``scan_en`` held at 1). Sign-off of closing-p: shift
       setup +220 ps at SS on ``scan_en``, shift hold equal to func's
       (+7.4 ps at FF)
   * - DR-11
     - The south row copied the north row's orientation, so all 292
       signals of each south channel left through its centre end.
     - serious
     - The south row is mirrored about the x axis, and a loader write stage
       in the south band feeds its write pins from the south end.
     - floorplan check of macro orientations (passes); no global-route
       overflow at run place-b
   * - DR-12
     - The stage budget of 800 ps left out the flip-flops.
     - moderate
     - Each stage is budgeted at 650 ps of logic and wire (Pampero-LDC
       plan, section "Stage budget").
     - placed timing at the slow corner with OCV and uncertainty (+25.6 ps
       at run place-b, before scan flops and the clock tree)
   * - DR-13
     - An outline sized at 48% from about 5,000 um2 of cells and 4,962 um2
       of macros is about 132 by 158 um, but the fixed stack of bands was
       139 by 175 um, which would start near 40%.
     - moderate
     - Band heights and strip widths follow from the synthesized area.
     - floorplan check (48.0% at the start, 151.85 x 181.44 um at run
       place-b)
   * - DR-14
     - The cell table left out 768 pass-through port buffers, hold buffers
       on 1,436 SRAM inputs and scan-shift hold buffers, 3,350 to 9,100
       cells.
     - moderate
     - The cell table has rows for port buffers, the clock tree, hold
       buffers and repair. SRAM hold buffers sit at the channel ends.
     - cell count by unit in the Pampero-LDC plan (section "Cells"), run
       place-b, with 56,217 placed cells before the tree and hold repair
   * - R2-1
     - A mirrored 2:1 warp with lane references x = 6, 4, 2, 0 is legal by
       its corners, but each lane claimed its whole quad window, so lane 0
       also claimed quad 4, in the bank of quad 0 at another word.
     - serious
     - A lane claims a bank only for a window quad that holds a corner of
       nonzero weight. The collision error and the map compiler use the
       same rule.
     - run ``mirror``; model test of the compiler
   * - R2-2
     - Tile and schedule bursts could cross a 4 KB boundary, since neither
       base had an alignment rule.
     - serious
     - The tile base is 512-byte aligned by its encoding, the schedule base
       16-byte aligned, and schedule bursts split at 4 KB.
     - run ``split4k`` with the 4 KB rule of the testbench on all bursts
   * - R2-3
     - A pass could finish with tile reads outstanding after a failed
       schedule check, and their late beats then corrupted the next pass.
     - serious
     - ``map_done`` waits for all schedule and tile bursts of the pass as
       well as the last write response.
     - runs ``bad_schedule`` and ``back_to_back`` (a good pass after a
       failed one)
   * - R2-4
     - The last line of a 128-wide stripe could drain with the next
       stripe's width of 64, losing half the line.
     - serious
     - Each line carries its width with its address, for the burst length,
       the drain and the buffer check.
     - run ``back_to_back`` (wide then narrow stripes and the reverse)
   * - R2-5
     - After a reset in mid-pass the map source may still present the next
       beat, and the fetcher had no defined way to restart, nor a mark that
       payload could not imitate.
     - moderate
     - A configuration beat identifies itself by its kind bits and opcode.
       Outside a pass the fetcher accepts and drops all beats but PASS.
     - run ``reset`` (cut inside a configuration packet and inside pixel
       data)
   * - MC-1
     - An unsorted schedule whose failing entry waits at the head for its
       slot, which is pending with a load that the after_lines of the
       failing entry holds back. The pass deadlocks before the check runs.
     - serious
     - The loader checks each entry at the head of the schedule buffer
       before it waits for its slot (Pampero-LDC interface, section "Load
       schedule").
     - Murphi pipeline model (mutation "check after the slot wait" gives the
       deadlock); run ``bad_schedule``
   * - MC-2
     - Neighbour fields switched when an entry is accepted rather than when
       its load starts. Lanes still reading the old tile at x = 15 take
       their right quads from the new neighbour slot (DR-3 at three
       slots).
     - serious
     - Neighbour fields switch at the load start, as DR-3 fixed.
     - Murphi message and pipeline models (mutation gives a stale read)
   * - MC-3
     - The pending bit cleared in the cycle the last tile beat arrives, one
       cycle before the write stage writes it, and a read meets the write
       of the same word.
     - serious
     - The pending bit clears in the cycle after the last quad reaches the
       macro. The models show one cycle to spare, because the cache is read
       at stage A.
     - Murphi pipeline model; run ``late_load``
   * - R3-1
     - PASS, DEST 1, STRIPE of width 8 and one line, two pixel beats, DEST
       2, STRIPE. Line 0's first group waits for its slot while both pixel
       beats sit in the entry queue and DEST 2 is acted upon. Taking the
       destination in force when a line's first group issues sends line 0
       to DEST 2's address.
     - serious
     - Each line is written with the destination and width in force when
       its stripe's STRIPE beat was acted upon, and a STRIPE beat waits for
       the queue to empty.
     - ``queue_edges`` pass of run ``back_to_back``
   * - R3-2
     - At three lanes a PASS beat can arrive while the queue still holds the
       last line of the pass. Read as "a pass ends after its last line
       issues", the beat is malformed and discarded, and the next pass never
       opens.
     - moderate
     - A pass is open up to and including the last pixel beat of its last
       line, in stream order. A later PASS beat waits for ``map_done``, and
       a surplus beat is dropped without error.
     - ``queue_edges`` pass of run ``back_to_back`` (surplus beats after the
       end of a pass)
   * - R3-3
     - A queue entry that keeps only bits [29:0] of a map entry loses the
       fill flag (bit 30). The fill is then interpolated from its slot field,
       claims banks and can set ``map_error``.
     - moderate
     - Each queue entry keeps bit 30, bits [29:5] and the line-end flag.
     - ``line_loads`` pass (fills alone in a last group and in lane 1 of a
       short one; fails at both lane counts with the fill bit dropped)
   * - R3-4
     - At three lanes a line of width w takes ceil(w / 3) cycles, so no
       more than 1000 w / (3 ceil(w / 3)) pixels per 1000 cycles and lane
       can be reached. That is 969.7 at widths 32 and 64, 952.4 at 40 and
       888.9 at 8 and 16, against the target of 970.
     - moderate
     - The target is held on the workload (stripes of 128, bound 992.2).
       The Pampero-LDC plan gives the bound for all widths (section
       "Targets").
     - ``FIGURE pixels_per_kcycle`` of run ``workload`` (2,956, 985 per
       lane, and the testbench fails below 970)
   * - R3-5
     - Section "Cells" of the Pampero-LDC plan still said that only four
       lanes were written, and the saving of about 6,000 cells left out the
       entry queue and the masked writes.
     - minor
     - Section "Cells" gives both trial syntheses by unit (runs synth-l3
       and synth-l4, with 53,510 and 55,613 cells flat). The outline is
       derived again for three lanes (section "Floorplan").
     - runs synth-l3 and synth-l4
   * - R3-6
     - The bank-claim text named one of the three pairs that cross a beat
       boundary in a group of three. At width 16, group 2 holds entries 2
       and 3 of beat 1 and entry 0 of beat 2.
     - minor
     - "Pampero-LDC interface", section "Bank claims", lists the pairs
       (2, 0'), (3, 0') and (3, 1').
     - run ``collision`` (pair (3, 0')) and its ``own_collisions`` pass
       (pairs (0, 3), (3, 1'), (2, 0') and (3, 0'))
   * - R3-7
     - At width 24, entries 0 and 3 of a beat fall in different groups of
       three but in one group of four, so a stream compiled for three lanes
       can collide at four, and no port shows the lane count.
     - minor
     - A stream is valid only for the lane count that it was compiled for.
       The built value is given in "Integration notes", section "Lanes
       and the map compiler".
     - the testbench checks the lane count of each case against its
       ``LANES``
   * - R3-8
     - "The word steps whenever the position is not 0" did not say whose
       position, and read with the new group's position it put pixel 3 in
       word 1.
     - minor
     - The Pampero-LDC plan gives word ``3 g div 4`` and position
       ``3 g mod 4`` (section "Issue groups").
     - all data-checked runs at three lanes
   * - R4-1
     - A cap on hold buffers at closing-l's count (2,429) cannot hold once
       the routed ECO adds any.
     - minor
     - The stage's cells are named ``hold*``, counted, and bounded by the
       area and power goals instead.
     - run closing-m: 2,547 hold buffers (118 by the stage), 9,120.9 um2
       and 191.94 mW against the goals of 9,250.7 um2 and 192.2 mW
   * - R4-2
     - Trial eco-e crashed the detailed router on a routed database; its
       recorded cause was a missing global route.
     - serious
     - Trials eco-add-1 to eco-add-5 (record of release 1.4) found that a
       new router session routes again every net with a guide and breaks
       nets without one; the stage destroys every signal wire and routes
       the block again on the kept guides.
     - run closing-m: three routed rounds with 0 router violations
   * - R4-3
     - Delay cells placed beside SRAM pins would sit in the pin channels.
     - minor
     - New cells that drive an SRAM pin move to the channel end that faces
       their source, and the channels are blocked for the legalizer.
     - not exercised: no SRAM input took a delay cell in closing-m
   * - R4-4
     - A setup floor of 22 ps on the stage's extraction lands under the
       20 ps goal at sign-off.
     - serious
     - The floor is the goal plus the measured gap, 23 ps.
     - closing-m's stage read 23.4 ps and the sign-off 19.1 ps, from the
       port reference that the SDC picked before the extraction.
       ``flow/port_reference.tcl`` now picks the register on an extraction
       at SS, as sign-off does, and in closing-p the stage and sign-off
       both read +14.6 ps. The goal stays open: the round's full route took
       setup from 22.4 to 14.6 ps, and no repair follows it (record of
       release 1.5)
   * - R4-5
     - Hold judged on the shift SDC leaves the gated registers untimed.
     - serious
     - Hold is judged on the flow SDC (scan_en free), setup on the flow SDC
       as a bound of func, shift from the sign-off, whose shift mode now
       leaves ``scan_en`` free as well.
     - run closing-m: stage hold 7.9 ps at FF and sign-off 8.6 ps in func;
       its shift figures covered the ungated flops only. In closing-p, the
       stage read 6.9 ps at FF and sign-off 7.4 ps, equal in both modes
