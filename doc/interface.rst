Pampero-LDC interface
=====================

Pampero-LDC warps one 12-bit image plane per pass by backward mapping with
bilinear interpolation, at ``LANES`` output pixels per cycle. All ports are
synchronous to the rising edge of ``clk``.

``LANES`` is a parameter of ``pampero_ldc``, 4 or 3, fixed when the block is
built. It sets the number of output pixels that the engine issues in a
cycle, and the rules below that depend on it say so. The ports, the map
stream and the memory formats are the same for both values.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low, also ARESETn of both AXI4 interfaces
   * - ``map_data``
     - in
     - 128
     - north
     - map stream beat, four 32-bit entries
   * - ``map_valid``, ``map_ready``
     - in, out
     - 1, 1
     - north
     - map stream handshake
   * - ``map_done``
     - out
     - 1
     - north
     - one-cycle pulse when a pass has finished
   * - ``map_error``
     - out
     - 1
     - north
     - errors of the current or last finished pass
   * - ``m_axi_araddr``, ``m_axi_arlen``
     - out
     - 40, 8
     - north
     - AXI4 read address
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - north
     - AXI4 read address handshake
   * - ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 128, 2, 1
     - north
     - AXI4 read data
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - north
     - AXI4 read data handshake
   * - ``m_axi_awaddr``, ``m_axi_awlen``
     - out
     - 40, 8
     - south
     - AXI4 write address
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - south
     - AXI4 write address handshake
   * - ``m_axi_wdata``, ``m_axi_wlast``
     - out
     - 128, 1
     - south
     - AXI4 write data
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - south
     - AXI4 write data handshake
   * - ``m_axi_bresp``
     - in
     - 2
     - south
     - AXI4 write response
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - south
     - AXI4 write response handshake
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - scan chains, ``scan_out`` low until scan insertion
   * - ``pt_in``
     - in
     - 384
     - west
     - pass-through bus from the ISP front end
   * - ``pt_out``
     - out
     - 384
     - east
     - pass-through bus to the temporal noise reducer

AXI4 fields that are not ports
------------------------------

Both masters use one ID, INCR bursts of 16-byte beats and full strobes. The
integration ties the interconnect's inputs for the missing fields as follows.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``ARID``, ``AWID``, ``WID``
     - 0
   * - ``ARSIZE``, ``AWSIZE``
     - 3'b100 (16 bytes)
   * - ``ARBURST``, ``AWBURST``
     - 2'b01 (INCR)
   * - ``ARLOCK``, ``AWLOCK``
     - 0
   * - ``ARCACHE``, ``AWCACHE``
     - 4'b0011 (normal, non-cacheable, bufferable)
   * - ``ARPROT``, ``AWPROT``
     - 3'b000
   * - ``ARQOS``, ``AWQOS``, ``ARREGION``, ``AWREGION``
     - 0
   * - ``WSTRB``
     - all ones
   * - ``RID``, ``BID``
     - ignored, responses return in order

Data formats
------------

A pixel is 12 bits in bits [11:0] of a 16-bit container. Bits [15:12] are
ignored on input and written as zero.

A quad is a 2x2 pixel group in one 64-bit word. Its pixels (x0,y0), (x1,y0),
(x0,y1) and (x1,y1) lie in bits [15:0], [31:16], [47:32] and [63:48].

A source tile is 16x16 pixels, stored as its 64 quads in row-major quad
order, 512 bytes. Quad (qx, qy) of the tile, with qx and qy from 0 to 7, lies
at byte offset 8 (8 qy + qx). Tile ``t`` lies at ``src_base + 512 t``.

An output line is stored in raster order, two bytes a pixel. Output pixel x
of stripe line j lies at byte address
``dst_base + 16 dst_stride (y0 + j) + 2 (x0 + x)``, where ``x0`` and ``y0``
come from the stripe's configuration. In a 128-bit write beat, pixel i of the
beat lies in bits [16i+15:16i].

Map stream
----------

A beat is transferred in a cycle in which ``map_valid`` and ``map_ready`` are
both high. ``map_data[32i+31:32i]`` holds entry i, for i from 0 to 3. Bits
[31:30] of each entry give its kind.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - meaning
   * - 0
     - pixel
     - one output pixel, interpolated from the cache
   * - 1
     - fill
     - one output pixel of value 0, read from nowhere
   * - 2
     - configuration
     - part of a configuration beat
   * - 3
     - reserved
     - malformed

A beat whose four entries all have kind 2 is a configuration beat. A beat
whose entries all have kind 0 or 1 is a pixel beat, and its entry i is output
pixel ``4 n + i`` of the current line, where n counts the pixel beats of the
line from 0. Any other beat is malformed. This holds for both values of
``LANES``.

Pixel entry
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:30]
     - kind
     - 0
   * - [29:25]
     - slot
     - cache slot of the tile that holds the reference pixel
   * - [24:21]
     - ox
     - reference pixel column in that tile, 0 to 15
   * - [20:17]
     - oy
     - reference pixel row in that tile, 0 to 15
   * - [16:11]
     - a
     - horizontal weight, 0 to 63
   * - [10:5]
     - b
     - vertical weight, 0 to 63
   * - [4:0]
     - reserved
     - ignored

The reference pixel is I00. I01 lies one column to its right, I10 one row
below it and I11 one column right and one row below. A corner that lies past
the right edge of the tile is read from the slot's right neighbour, one past
the lower edge from its lower neighbour, and one past both from its
lower-right neighbour. The neighbour slots come from the load schedule
(below). The output pixel is

``I = ((64-b)((64-a) I00 + a I01) + b((64-a) I10 + a I11) + 2048) >> 12``

computed in exact integer arithmetic. The result does not exceed 4095. A
corner whose weight in this sum is zero (I01 and I11 when a = 0, I10 and I11
when b = 0) is not read and may lie in a slot that holds no valid tile, or
outside the image.

Configuration beat
~~~~~~~~~~~~~~~~~~

The 120-bit payload ``p`` of a configuration beat is formed from the low 30
bits of its entries (``p[30i+29:30i] = entry_i[29:0]``). ``p[3:0]`` is the
opcode. Each configuration beat identifies itself by its kind bits and
opcode, and no payload can be taken for the start of a packet. Bits not
listed are zero.

.. list-table::
   :header-rows: 1

   * - opcode
     - beat
     - fields
   * - 1
     - PASS
     - ``p[34:4]`` src_base[39:9], ``p[70:35]`` sched_base[39:4],
       ``p[86:71]`` sched_len (number of schedule entries),
       ``p[102:87]`` pass_lines (number of output lines in the pass)
   * - 2
     - DEST
     - ``p[39:4]`` dst_base[39:4], ``p[55:40]`` dst_stride (line pitch in
       16-byte units)
   * - 3
     - STRIPE
     - ``p[19:4]`` x0 (first output column of the stripe, a multiple of
       8), ``p[35:20]`` y0 (first output line), ``p[44:36]`` width (pixels,
       a multiple of 8 from 8 to 256), ``p[60:45]`` lines (at least 1)
   * - other
     - reserved
     - malformed

``src_base`` is therefore 512-byte aligned, and ``sched_base`` and
``dst_base`` are 16-byte aligned.

Pass structure
~~~~~~~~~~~~~~

A pass is the stream PASS, DEST, then for each stripe a STRIPE beat followed
by ``lines x width / 4`` pixel beats. The stripes' line counts add up to
``pass_lines``. The lines of a pass are numbered from 0 across all its
stripes in stream order. This global line number is the one that the load
schedule counts in.

A DEST beat may also stand between two stripes or inside one. It sets the
destination of the stripes whose STRIPE beat follows it. All lines of a
stripe are written with the ``dst_base`` and ``dst_stride`` in force when
the STRIPE beat of the stripe is acted upon, and with the width of that
beat, however long their groups wait to issue.

A PASS beat opens a pass. It is acted upon only when no pass is open and
the previous pass has finished (``map_done`` has pulsed), and the fetcher
holds it until then. ``map_ready`` falls once the input buffer of the
fetcher (two beats) is full. A STRIPE beat is acted upon once all groups of
the previous stripe have issued. The fetcher accepts beats from the first
cycle after reset.

Beats are judged in stream order. A pass is open for the beats that follow
its PASS beat, up to and including the last pixel beat of its
``pass_lines``-th line. Later beats are outside the pass, even while groups
of the pass are still waiting to issue (at ``LANES`` = 3 the fetcher takes
pixel beats into its entry queue ahead of issue). A pass with ``pass_lines``
0 closes at its PASS beat and ends with ``map_done``. Its schedule entries
all fail the check ``after_lines < pass_lines`` (see Load schedule), so
``map_error`` is set unless ``sched_len`` is 0. Outside a pass (after
reset, and after the last pixel beat of a pass) all beats but PASS are
accepted and discarded without error. The stream restarts in this way after
a reset in mid-pass, whatever the source does. The first PASS beat opens a
new pass, and pixel beats, DEST, STRIPE and the rest of an interrupted
packet are dropped.

Inside a pass, these beats are malformed:

- a beat of kind 3 or of mixed kinds
- a reserved opcode
- a PASS beat
- a STRIPE beat that comes before the last pixel beat of the current stripe
- a pixel beat with no stripe lines left

A malformed beat sets ``map_error`` and is discarded.

Issue groups
~~~~~~~~~~~~

The fetcher issues the pixel entries of a line to the lanes in groups, one
group a cycle at most. Group g of a line holds output pixels ``LANES g`` to
``LANES g + LANES - 1``, in lane order. No group spans the end of a line.
When ``width mod LANES`` is not zero, the last group of the line holds only
the remaining ``width mod LANES`` entries, and its other lanes are idle. A
line therefore takes ``ceil(width / LANES)`` groups.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - group
     - last group of a line
   * - 4
     - one pixel beat
     - full, since width is a multiple of 8
   * - 3
     - three consecutive entries, which can come from two beats
     - 2 entries when ``width mod 3`` is 2 (widths 8, 32, 56, ...), 1 entry
       when it is 1 (16, 64, 256, ...), full when it is 0 (24, 48, ...)

Fill entries take their place in a group like pixel entries. A group is
cut short only at a line end, not at a beat boundary or at a DEST beat. A
stripe boundary is always a line end. Idle lanes read nothing and write
nothing.

A group issues in the first cycle in which the issue rule (see "Cache slots
and the issue rule") holds for it and its entries have arrived. The cycle
counts below are therefore exact, not bounds.

- Once all schedule entries of the pass have been accepted, a line of a
  stripe other than its first, whose slots are loaded and whose output
  words are drained, takes ``ceil(width / LANES)`` cycles from its first
  group to the first group of the next line, with the map source
  presenting a beat in each cycle.
- The first AW request of a line follows the issue of the last group of
  the line by the same number of cycles for all lines, while
  ``m_axi_awready`` is high and fewer than eight write responses are
  outstanding.
- While ``m_axi_awready`` and ``m_axi_wready`` are high and fewer than
  eight write responses are outstanding, words ``2m`` and ``2m + 1`` of a
  line count as drained ``12 + m`` cycles after the last group of the line
  has issued, or one cycle after the last two words of the line before it,
  whichever is later. The first group of the line after next waits until
  words 0 and 1 of the line have drained. Within a stripe, once the
  previous stripe's words have drained, lines of fewer than 11 groups are
  held by this, and two of them take ``11 + ceil(width / LANES)`` cycles.
- While schedule entries remain to be accepted, the schedule condition of
  the loader is low for one cycle after each acceptance, and while the
  schedule buffer is empty. A group can then wait one cycle for each entry
  accepted, even one with ``after_lines`` above its line, and it waits for
  the next schedule beat even when every entry still to be read has an
  ``after_lines`` above its line.
- While a load whose ``after_lines`` is the next line is pending, the last
  group of a line that cannot issue in a cycle can issue only in every
  second cycle after it, so an acceptance can cost that group two cycles.

Load schedule
-------------

The schedule is an array of ``sched_len`` 64-bit entries at ``sched_base``,
two in each 16-byte word (entry 2k in bits [63:0], 2k+1 in [127:64]).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [23:0]
     - tile
     - source tile number, read from ``src_base + 512 tile``
   * - [28:24]
     - slot
     - destination slot
   * - [33:29]
     - right
     - slot of the right neighbour tile
   * - [38:34]
     - lower
     - slot of the lower neighbour tile
   * - [43:39]
     - lower_right
     - slot of the lower-right neighbour tile
   * - [59:44]
     - after_lines
     - global line number, the load may start once lines
       0 to after_lines-1 have been read
   * - [63:60]
     - reserved
     - ignored

The entries must be sorted by ``after_lines``, and each ``after_lines`` must
be less than ``pass_lines``. The loader checks both on each entry when it
reaches the head of the schedule buffer, before the entry waits for its
slot, to avoid a hang on an unsorted schedule. Entries ahead of the first
failing one are loaded as usual.

Cache slots and the issue rule
------------------------------

The pixel cache has 32 slots of one tile each, in sixteen banks. Quad
(qx, qy) of the tile in slot s lies in bank ``(qx mod 4) + 4 (qy mod 4)`` at
word ``4 s + 2 (qy div 4) + (qx div 4)``. The 2x2 quad window that holds a
reference pixel and its right and lower neighbours therefore always falls on
four different banks, across tile edges too.

Each slot has a pending bit, the ``after_lines`` of the pending load, the
neighbour slots of its current tile and those of its pending tile.

- The loader accepts schedule entries in order. Accepting an entry sets the
  slot's pending bit and records its ``after_lines`` and neighbour slots. An
  entry for a slot whose pending bit is set waits until that load
  completes.
- A load with ``after_lines = K`` starts when ``lines_read >= K``.
  ``lines_read`` counts the lines of the pass whose last group has passed
  the address stage of the cache. When the load starts (its read address is
  accepted), the pending neighbour slots become the current ones.
- The pending bit clears in the cycle after the last quad of the tile is
  written. A read issued from then on reaches the memory after the write.
- A group of line y issues only when all of the following hold:

  - for each of its pixel entries, no slot that holds a corner of nonzero
    weight is pending with ``after_lines <= y``
  - the loader has accepted all schedule entries with ``after_lines <= y``
  - each output buffer word that holds one of its pixels has been drained
    of the line that used it before

Slots are emptied only when a pass opens. Each tile is fetched once per
frame, except that a tile that straddles a stripe seam is read once by each
stripe that uses it. In general no schedule for 32 slots can keep the tiles
of a seam column from one stripe to the next. The map compiler produces
schedules in which no read meets a write of the same word in one cycle.

Bank claims
~~~~~~~~~~~

A pixel entry claims the bank of each quad of its window that holds one of
its corners of nonzero weight, and no other bank. Fill entries and idle
lanes claim no bank. Two entries of one group that claim the same bank at
the same word share the read. Two entries of one group that claim the same
bank at different words are a map compiler fault. The entry in the lowest
lane gets the bank, the pixel of the other entry is undefined, and
``map_error`` is set. Entries of different groups do not compete. The map
compiler checks all pairs of entries in each group of the lane count that
the stream is made for, and rejects any warp in which such a claim can
occur.

At ``LANES`` = 3 the groups differ from the beats. A group that starts at
entry 2 of beat n holds entries 2 and 3 of beat n and entry 0 of beat n+1,
and one that starts at entry 3 holds entry 3 of beat n and entries 0 and 1
of beat n+1, so the pairs (2, 0'), (3, 0') and (3, 1') across a beat
boundary are checked too. Pairs of one beat in different groups, such as
entries 0 and 3, do not compete at three lanes but do at four. A stream is
therefore valid only for the lane count that it was compiled for, in both
directions, and the map compiler must be given the ``LANES`` value of the
block that it feeds. No port or register shows that value.

Read latency
~~~~~~~~~~~~

The read takes five cycles from the entries of a group at the lane inputs
to the four corner pixels of each entry registered at the interpolator, for
any bank.

Output buffer and write master
------------------------------

Output word k of a line (pixels 4k to 4k+3) is held in the output buffer
until drained. At ``LANES`` = 4 a group fills one word. At ``LANES`` = 3 a
group writes the pixels that it holds and leaves the rest of the word as it
is. A group can therefore write the end of one word and the start of the
next, and a word is complete once all four of its pixels are written. A line is
complete with its last group. Each line carries the destination address and
width of its stripe (Pass structure). A line is written once it is complete,
as one burst of ``width / 8`` beats, split in two where it would cross a
4 KB boundary. Bursts leave in line order, at most one beat a cycle. The
data of a burst is not presented before its address, and ``m_axi_wvalid``
does not wait for ``m_axi_awready``. A slave may take the data before the
address.

Tile and schedule reads
-----------------------

A tile is read as one burst of 32 beats (``arlen = 31``). Beat k holds quads
2k and 2k+1 of the tile. The schedule is read in bursts of at most 16 beats
that do not cross a 4 KB boundary. Reads of both kinds share the address
channel and return in order. The engine keeps ``m_axi_rready`` high for all
beats that it has asked for. The loader reads ``ceil(sched_len / 2)``
schedule beats, fewer only when it stops at an error (see Errors), and
ignores the high half of the last beat when ``sched_len`` is odd.

Errors
------

``map_error`` rises in the cycle after any of the events below and stays
high until the next PASS beat is acted upon.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - two entries of a group claim one bank at different words
     - the lowest lane wins, and the pixel of the other entry is undefined
   * - malformed beat inside a pass
     - the beat is discarded
   * - a schedule entry whose ``after_lines`` is below the previous entry's,
       or not below ``pass_lines``
     - the loader stops reading the schedule, and all slot interlocks are
       released for the rest of the pass. Loads already accepted complete,
       each once ``lines_read`` reaches its ``after_lines``. The pass ends
       with wrong pixels and does not hang
   * - ``m_axi_rresp`` not OKAY on a schedule beat
     - as for a failed schedule check
   * - ``m_axi_rresp`` not OKAY on a tile beat
     - the data is written to the cache as returned
   * - ``m_axi_bresp`` not OKAY
     - none beyond the flag

Finishing a pass
~~~~~~~~~~~~~~~~

``map_done`` pulses for one cycle when all lines of the pass have been
written, the last write response has arrived, and all schedule and tile
bursts of the pass have returned their last beat. ``map_error`` then shows
that pass's errors until the next PASS beat is acted upon. A PASS beat that
arrives earlier waits in the input buffer.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. From the first edge at
which it is low, ``map_ready``, ``map_done``, ``map_error``,
``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and
``m_axi_bready`` are low. All control states return to idle, the input
buffer, the entry queue of a three-lane build and all slots are empty, and
bursts in progress are forgotten. The groups of a line cut by reset are lost
with it, and output buffer words that they wrote in part are rewritten in
full by later lines before they are drained. From the first edge at which it
is high again, the engine is idle outside a pass and ``map_ready`` is high.
The datapath has no reset, and its contents are undefined until rewritten.

``rst_n`` is the ARESETn of both AXI4 interfaces. AXI4 resets both ends of an
interface together, so the interconnect port of each instance must take the
same reset. Without that, read beats of a burst cut by reset would land in a
new pass's slots, and a write burst cut by reset would be completed with new
data. The map source must either be reset with the engine or let the fetcher
drop its beats up to the next PASS beat, as above.

Pass-through bus
----------------

``pt_out`` equals ``pt_in`` two clock cycles earlier, bit for bit, through
two register stages. The stages have no reset and no enable and keep
passing data during reset. ``pt_out[i]`` leaves the east edge at the height
at which ``pt_in[i]`` enters the west edge.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two entries of one group on one bank, same word
     - both read it
   * - two entries of one group on one bank, different words
     - lowest lane wins, ``map_error``
   * - two groups writing parts of one output buffer word (``LANES`` = 3)
     - each writes only the pixels of its group, and the word is drained
       once the line is complete
   * - cache read and tile write of one word in one cycle
     - cannot occur for a valid schedule, and after a failed schedule check
       the read data is undefined
   * - a slot reload against the beats that still read its old tile
     - the load starts only after all lines below its ``after_lines`` have
       been read, and groups that need the new tile wait for its last quad
   * - schedule and tile bursts on the read address channel
     - schedule reads go first when the schedule buffer has room for a
       burst, and data returns in order
   * - several tile loads due at once
     - they start in the order in which their entries were accepted
   * - a PASS beat while the previous pass drains
     - held until ``map_done``
   * - a STRIPE or DEST beat while earlier lines drain
     - DEST at once, STRIPE once the earlier groups have issued. Each line
       keeps the destination and width in force at the STRIPE beat of its
       stripe
   * - error responses
     - see Errors
   * - reset in mid-burst
     - the burst is forgotten at both ends, since the interconnect takes the
       same reset
