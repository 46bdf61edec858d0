Pampero-LDC testbench
=====================

The testbench ``pampero_ldc_tb`` drives one ``pampero_ldc`` instance, named
``dut``, through its ports only. The expected behaviour comes from
"Pampero-LDC interface", from the test cases in ``tests/cases``, which the
case generator of the model writes, and from a few passes that the
testbench builds itself. We wrote the checks from the interface alone. For
the checks added after the mutation run we read the RTL lines of the
surviving mutants to see what went unobserved, and then wrote each check
from the interface rule.

The testbench has a ``LANES`` parameter, 3 by default like the top, which must
equal the lane count that the design is built with. The sign-off does not let
a testbench override a parameter of the design. The instance therefore takes
the default of the top, and ``LANES`` is not passed down. The testbench uses
``LANES`` for the case folder, the lane count in ``meta.hex``, the throughput
floor, the groups of the passes that it builds and the expected line periods.
A testbench built for another lane count than the design fails in the line
period check of ``late_load``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - role
   * - ``pampero_ldc_tb``
     - clock and reset, map stream source, stream decoder, scoreboard, run
       sequences and figures
   * - ``ldc_axi_memory``
     - AXI4 read and write slave over one array of 2^20 words of 128 bits,
       indexed by address bits [23:4]
   * - ``ldc_axi_checker``
     - AXI4 rules on both masters
   * - ``ldc_passthrough_check``
     - random ``pt_in`` every cycle and the check of ``pt_out``

The memory model takes ``rst_n`` with the engine, and a reset forgets all
bursts in progress at both ends. It has a read latency (cycles from the
address handshake to the first data beat), a write response latency, a
stall percentage that applies to ``arready``, ``rvalid``, ``awready``,
``wready`` and ``bvalid`` in each cycle, and two error injectors. With its
input ``address_after_data`` set, it raises ``awready`` only while write data
is offered or already held for a burst whose address it has not taken, as an
AXI4 slave may. The read
injector returns SLVERR once, on the first beat read from a chosen word.
The write injector returns SLVERR once, for the burst that starts at a
chosen word. Data is always returned and written as usual. The testbench can
also rewrite memory words before a case starts, which is how a schedule is
edited.

The map source sends the case's ``stream.hex`` in order, with an optional
stall percentage on ``map_valid``, and holds a beat until ``map_ready``. Some
runs insert beats into the stream after it is loaded, and the case files stay
as the generator wrote them. The testbench decodes each beat that the engine
accepts, following the map stream rules of "Pampero-LDC interface". From this
it knows each pass, its schedule and tile area, and the list of line bursts to
be written.

Running
-------

The testbench is built by Verilator 5 with ``--binary --timing`` and runs
from the repository root::

   verilator --binary --timing -Wno-fatal -j 2 --top-module pampero_ldc_tb \
     -Mdir build/bench/obj -o sim tb/*.sv rtl/*.sv rtl/models/*.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   build/bench/obj/sim +test=workload +period_ns=0.889

For four lanes the design must be built with ``LANES`` = 4. We build it from
a copy of the RTL in the build folder whose top has 4 as its default, and
give the testbench ``-GLANES=4``. The testbench then reads its cases from
``tests/cases``::

   cp -r rtl build/bench/rtl4
   sed -i 's/^  parameter int LANES = 3$/  parameter int LANES = 4/' build/bench/rtl4/pampero_ldc.sv
   verilator --binary --timing -Wno-fatal -j 2 --top-module pampero_ldc_tb -GLANES=4 \
     -Mdir build/bench/obj4 -o sim tb/*.sv build/bench/rtl4/*.sv rtl/models/*.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   build/bench/obj4/sim +test=workload +period_ns=0.889

``make bench-lanes4`` (``scripts/bench_lanes4.py``) does this for every run
that ``design.json`` lists, with the same sources and ``+period_ns``, and CI
calls it. A run passes when it exits with 0, its last line before
Verilator's closing report is ``BENCH PASS``, and it prints no ``BENCH
FAIL``, ``%Error`` or failed assertion; a run that has not ended after 120
seconds fails. The target also builds one copy of the four-lane RTL for each
fault of ``tests/bench/lanes4_faults.toml``, with that one line changed, and
fails unless at least one run of each copy fails and every run that the
fault names in ``caught_by`` fails (see Four-lane faults). A line of the RTL
or of a fault that is not found exactly once, or a failed build, also fails
the target.

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - the run, from the table below
   * - ``+period_ns=T``
     - clock period in ns, required (the sign-off gives 0.889)
   * - ``+seed=N``
     - seed of the random stalls and of ``pt_in``, by default a hash of
       the run's name
   * - ``+cases=DIR``
     - folder of the cases, by default ``tests/cases`` at four lanes and
       ``tests/cases/lanes3`` at three
   * - ``+trace_from=N``, ``+trace_to=N``
     - print the handshake ports for these cycles

The last line of a run is ``BENCH PASS``, or ``BENCH FAIL`` with the number
of errors. Each error is printed with its cycle as it is found, the first
30 in full.

Checks in all runs
------------------

Each check follows a section of "Pampero-LDC interface", named in
parentheses.

- Destination data. At the end of each case, each word listed in
  ``expect.hex`` must have been written since the case started (and since
  the last reset), and must equal ``expect.hex`` under ``mask.hex``. A write
  to any word that ``expect.hex`` does not list fails at once. (Data
  formats, Output buffer and write master)
- Line bursts. Each AW burst must be the next line of the accepted stream,
  at ``dst_base + 16 dst_stride (y0 + j) + 2 x0`` with ``width / 8`` beats,
  or one of its two halves where it crosses 4 KB. A stripe keeps the
  destination and stride in force at its STRIPE beat. This also checks that
  bursts leave in line order, that a DEST beat between stripes applies to
  the following stripes only, and that no line of the next pass is written
  before ``map_done``. (Pass structure, Output buffer and write master)
- Reads. Each AR burst must lie in the schedule or the tile area of the
  pass that the engine is working on. A tile burst starts on a tile and has
  ``arlen`` 31. A schedule burst has ``arlen`` of 15 at most. Tile bursts
  are counted per tile and compared with ``tile_reads.hex``. (Tile and
  schedule reads, Cache slots and the issue rule)
- AXI4 rules on both masters. ``arvalid``, ``awvalid`` and ``wvalid`` are
  held with a stable payload until ready. No burst crosses 4 KB, addresses
  are 16-byte aligned and below the 16 MB of the test memory. ``wlast`` is
  set on the last beat of each AW burst and on no other. W beats may be
  taken ahead of their address, and are matched to their bursts in order
  once the addresses arrive, but no W beat may be presented before the
  address of its burst has been presented. ``rready`` is high whenever a beat is returned,
  because all beats were asked for. (AXI4 fields that are not ports,
  Output buffer and write master, Tile and schedule reads)
- ``map_done``. It pulses for one cycle, once per pass. When it pulses,
  all line bursts of the pass have been issued, all their W beats sent, all
  write responses received and all read bursts returned.
  (Finishing a pass)
- ``map_error``. At ``map_done`` it must equal bit p of ``meta.hex`` word 3,
  or-ed with the faults that the run injected into the pass and with any
  malformed beat that the decoder found. It may rise only while a pass is
  open, and may fall only after ``map_done`` once the next PASS beat has
  been accepted. After an injected SLVERR it must be high in the next
  cycle. After the last pass of a case it must still show that pass's
  errors. (Errors, Finishing a pass)
- Reset. From the first clock edge at which ``rst_n`` is low, ``map_ready``,
  ``map_done``, ``map_error``, ``m_axi_arvalid``, ``m_axi_rready``,
  ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` must be low, and
  no handshake counts. In the first cycle after reset ``map_ready`` must be
  high. Each run starts with a reset. (Reset)
- Pass-through. ``pt_in`` takes a new random value in each cycle, reset
  included, and ``pt_out`` must equal ``pt_in`` of two cycles earlier in
  each cycle from the third. By the end of the run each bit of ``pt_out``
  must have risen and fallen. (Pass-through bus)
- Case files. ``meta.hex`` must agree with the stream on the number of
  passes, the first ``src_base``, the first stripe width, the start of pass
  1, the number of output pixels and the lane count. A generator change
  that the testbench does not follow then fails instead of passing
  quietly.
- Watchdogs. A run fails when no handshake happens on any port for 5,000
  cycles, or when a case takes more than 20,000 cycles plus 8 cycles a
  stream beat.

The ``bad_schedule`` run adds two checks. Once ``map_error`` has risen in a
pass, no schedule read may be presented on the AR channel for the rest of that
pass (the loader stops reading the schedule). A request that first appears two
or more cycles after the rise fails, which leaves room for a request made in
the cycle of the failing beat. In the passes with SLVERR on a schedule beat,
the entries ahead of that beat must each be loaded by one tile burst, and no
later entry may be loaded. (Errors, Load schedule)

Runs
----

Unless stated, all ports are always ready, the read latency is 20 cycles and
the write response comes 4 cycles after the last W beat. The runs are the
same at both lane counts, with the cases generated for that lane count.
Cases whose name is not a folder of ``tests/cases`` (line_loads,
queue_edges, own_collisions) are built by the testbench (see Passes built
by the testbench).

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - what it adds
   * - ``workload``
     - workload
     - prints ``FIGURE pixels_per_kcycle``, ``FIGURE lanes`` and the times
       of the first and last write beat, and gives the activity for power.
       Fails below 970 output pixels per 1000 cycles and lane
   * - ``narrow``
     - narrow, twice
     - stripes of 64 and their seams, then the same pass without reset
       with six malformed beats inserted (see below)
   * - ``wide``
     - wide
     - stripes of 256
   * - ``backpressure``
     - narrow, three times
     - 30% random stalls on ``map_valid``, ``arready``, ``rvalid``,
       ``awready``, ``wready`` and ``bvalid``, read latency 8. Then the same
       pass without reset and with 90% stalls on ``awready`` and ``wready``
       only, so that the output buffer stays full and the fetcher waits on
       the drain position at every word of a line. Then narrow once more,
       with 20% stalls and ``address_after_data`` set, so that the address
       of each write burst is taken only with or after its data
   * - ``reset``
     - restart, twice
     - a 1-cycle reset between the PASS and DEST beats while the schedule
       burst returns, then a 3-cycle reset in the middle of the pixel data
       while a write burst is under way. Each time a beat is presented in
       the first cycle after reset, the rest of the stream follows, and the
       complete pass is checked with its tile reads against its schedule.
       Then ten more cuts and an idle cut (see below)
   * - ``errors``
     - narrow, twice
     - SLVERR on one tile beat, then SLVERR on the write response of the
       last line in a pass that follows without reset. The output is
       checked both times
   * - ``collision``
     - collision, own_collisions
     - a bank claimed at two words, ``map_error`` expected, loser masked.
       Then two passes with pairs that share a group at one lane count
       only
   * - ``late_load``
     - late_load, narrow, line_loads
     - read latency 150, so issue must stall for the late load, then narrow
       at latency 20 with the load of the first beat's slot moved to the
       end of the loads with ``after_lines`` 0, then the line period check
       (see below) without reset
   * - ``bad_schedule``
     - unsorted, schedule_error, narrow
     - a schedule that fails the loader's check, then SLVERR on a schedule
       beat in a pass that follows without reset, then SLVERR on the first
       beat of a schedule of two bursts. The schedule stop is checked in
       all three
   * - ``back_to_back``
     - back_to_back, queue_edges
     - three passes sent without a gap, with SLVERR on the first tile beat
       of pass 1, so that pass 0 is good, pass 1 fails and pass 2 must be
       good again. Then two passes of short lines that wait in the entry
       queue while DEST and PASS beats come up behind them
   * - ``split4k``
     - split4k
     - lines and schedule bursts across 4 KB, ``src_base`` not 4 KB aligned
   * - ``mirror``
     - identity, then mirror
     - a = b = 0 everywhere, then the mirrored 2:1 warp, without reset
       between them

The pixels-per-kilocycle figure is the number of output pixels times 1000,
divided by the cycles from the first write beat to the last, both included.
The workload run divides it by ``LANES`` and fails below 970, the throughput
target of "Pampero-LDC plan" (section "Targets"). At three lanes a line of the
workload stripes (128 pixels) takes 43 groups, which limits the rate to 992.

Passes built by the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three runs end with passes that the testbench builds, because the case
generator has no such streams. They read four tiles of random pixels,
bits [15:12] included, which the testbench writes at ``0x100000``, and all
pixel entries have a = b = 0. The output pixel is then the low 12 bits of
the reference pixel, and all expected words are known. Pixel x of a line
reads column ``(x + row) mod 16`` of one row, which keeps the quads of a
group on different banks. Some entries are fills with random bits below
the kind, which must still give 0, claim no bank and block nothing. On odd
rows the last pixel of the line is always a fill. At three lanes a fill
then stands alone in a last group (width 136) and in lane 1 of a last group
of two (widths 8 and 128).

The testbench works out bank claims by group of ``LANES`` pixels, following
"Pampero-LDC interface", section "Bank claims". The lowest lane keeps the
bank, and a later entry of the same group that claims it at another word
loses. The pixel of a losing entry is not checked, and its pass must end with
``map_error``.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - passes
   * - ``line_loads``
     - ``late_load``
     - one pass of three stripes whose widths cover ``width mod 3`` = 0, 2
       and 1, with a load in flight at every line end (see Line periods)
   * - ``queue_edges``
     - ``back_to_back``
     - two passes sent without a gap. The first has four stripes 8 pixels
       wide, of 1, 1, 2 and 1 lines, each behind a separate DEST beat. Line
       0 waits for the load of slot 0, and line 4 for a load of slot 1 that
       is due at line 4. At three lanes a whole line then sits in the entry
       queue while DEST and STRIPE beats come up behind it. Each line must
       go to the destination of its stripe. After the last line come a fill
       beat, a DEST and a STRIPE beat, which are outside the pass and must
       be dropped without error, and the next PASS beat, which must wait
       for ``map_done``. The second pass has stripes of 16 and 8 pixels
   * - ``own_collisions``
     - ``collision``
     - two passes of one stripe 24 pixels wide. In the first, pixels 0 and
       3 claim one bank at two words, which is a fault at four lanes only.
       In the second, pixels 3 and 5, 6 and 8, and 15 and 16 do the same.
       They are entries (3, 1), (2, 0) and (3, 0) of two consecutive beats
       and share a group at three lanes only. Each lane count thus sees one
       pass with faults and one without

Line periods
~~~~~~~~~~~~

The ``line_loads`` pass at the end of ``late_load`` has three stripes of 10
lines, 120, 128 and 136 pixels wide. Its pixel entries read slot 0, which is
loaded before line 0, and a quarter of them are fills. The schedule also
loads a tile into slot k with ``after_lines`` k for each line k from 1 to
29. A load is then in flight at each line end, while no group reads those
slots. The pixel beats are held back until 100 cycles after the last
schedule beat has been returned, so the whole schedule is accepted before
the first group issues.

From then on the issue rule does not hold a group back, the output buffer
drains faster than lines are issued, and ``awready`` is always high. Each line
but the first of its stripe must therefore follow the line before it by
``ceil(width / LANES)`` cycles, measured between the first AW handshakes of
the two lines. That is 30, 32 and 34 cycles at four lanes and 40, 43 and 46 at
three. The check fails on any other distance, for example::

   BENCH FAIL cycle 5984: case line_loads: line at 0000400400 took 31 cycles, expected 30 for width 120

The check assumes that a group issues as soon as the issue rule allows,
and that the AW request follows the last group by a fixed delay.

Malformed beats
~~~~~~~~~~~~~~~

The second pass of ``narrow`` carries one beat of each malformed kind listed
in "Pampero-LDC interface", section "Pass structure". They are placed between
lines of the first stripe, inside the open pass:

.. list-table::
   :header-rows: 1

   * - after line
     - beat
   * - 2
     - four kind 3 entries
   * - 3
     - one configuration entry and three pixel entries
   * - 4
     - a configuration beat with opcode 15
   * - 5
     - a copy of the PASS beat of the pass
   * - 6
     - a copy of the first STRIPE beat, with 26 lines of the stripe left
   * - 32, the end of the first stripe
     - a fill beat, with no stripe line left

All these beats must be dropped. The lines, their bursts and the data must
then match those of the clean pass, and ``map_error`` must be high at
``map_done``.

Reset cuts
~~~~~~~~~~

After the two cuts in the table, the ``reset`` run cuts the first pass of
``restart`` ten more times with a single reset cycle, each in a separate
phase. The cut is placed while beats are taken at the full rate, 1 to 10 beats
after the last beat of a line was taken. A line end then meets the reset in
each stage of the read pipeline. The full rate is ``width / 4`` beats in
``ceil(width / LANES)`` cycles, and the 8 cycles before the cut must have
taken that share (8 beats at four lanes, 5 at three for the stripes of 64
pixels). At three lanes the cuts also fall while groups that span two beats
are in the entry queue. Nothing of the cut pass may reach the output buffer or
the memory after reset. All write bursts must belong to the new pass, and
their data must be right.

The last cut stops the source after five lines, waits until those lines
have been written and answered, and resets for two cycles in the idle gap.
A line count kept through the reset would then stall or disturb the next
pass, which a cut after a multiple of eight lines (as in the earlier cuts)
can hide.

Results
-------

All 12 runs were made at both lane counts on the RTL that builds both. The
four-lane runs used a copy with the default set to 4 (the default before
commit ee7aa81), and the three-lane runs the design's default. The figures
come from the ``workload`` run and the line periods from ``late_load``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - runs passed
     - cycles, first to last write beat
     - pixels per 1000 cycles
     - per lane
     - line periods exact
   * - 4
     - 12 of 12
     - 8271
     - 3961
     - 990.2
     - 27 of 27
   * - 3
     - 12 of 12
     - 11083
     - 2956
     - 985.3
     - 27 of 27

At three lanes the short last group of a 128-pixel line limits the
workload to 992.2 pixels per 1000 cycles and lane, so the other losses come
to 0.7%, against 1.0% at four lanes.

Held write responses
--------------------

The bench ``ldc_write_hold_tb`` (``tests/bench/ldc_write_hold_tb.sv``) runs one
good case with write responses held back, so that the write master waits
with eight responses outstanding while complete lines queue behind it. It
uses ``ldc_axi_memory`` with a write latency of 400 cycles and
``ldc_axi_checker`` unchanged. The sign-off runs it as a second bench with
``+phase=0`` (``narrow``, all ports ready) and ``+phase=1`` (``split4k``,
20% stalls on every channel and on ``map_valid``). ``+seed=N`` and
``+write_latency=N`` override the defaults. We check the AXI4 rules on both
masters, among them that no W beat is presented before its burst's address,
that each AW burst is the next line burst of the stream, that each word
listed in ``expect.hex`` is written once and matches under ``mask.hex``,
that ``map_done`` pulses once after all bursts are answered, and that
``map_error`` stays low. A phase also fails with fewer than four holds
(eight responses outstanding and a line whose beats have all been
accepted), or when no handshake happens for 2,000 cycles plus the write
latency. A second bench counts for the mutants but not at a release.

What is not checked
-------------------

- The pixel data of the ``bad_schedule`` cases, and the tile reads of the
  pass whose schedule fails its check. After a failed schedule check or a
  schedule SLVERR the interface allows wrong pixels, and in the failed check
  which loads were accepted depends on timing. All lines must still be
  written, and ``map_done`` must come.
- The tile reads of the interrupted pass in ``reset``, which depend on
  where the reset falls. ``tile_reads.hex`` counts the whole case. The
  complete pass is checked against its schedule instead (one burst per
  entry), and ``tile_reads.hex`` must be at least that count.
- Internal timing that does not reach a port: the five-cycle read latency,
  the moment a PASS beat is acted upon and the schedule-first arbitration.
  Their effects are seen only through the data, the read counts and the
  figures. The issue rule's stall cycles are checked only in the line
  period pass. Stalls while the schedule is being accepted, or while a
  group waits for its load, are bounded only by the watchdogs and the
  workload's throughput floor.
- ``map_error`` timing for malformed beats and bank collisions, because the
  cycle in which a beat is processed is not visible at the ports. Only the
  value at ``map_done`` is checked for them.
- ``scan_out``, which is low only until scan insertion. The same testbench
  can then run on the netlists. ``scan_en`` and ``scan_in`` are held at 0.
- The cycle in which an accepted schedule entry starts to block its slot,
  which no port shows (see below).
- The AXI4 fields that are not ports, since the integration ties them.
- At three lanes, the entry queue, the idle lanes of a short group and the
  masked writes into the output buffer. They are seen only in the words
  that reach memory and in the line periods.
- The sign-off runs the testbench at the design default of three lanes
  only. ``make bench-lanes4`` makes the same runs at four lanes, in CI, and
  checks that they catch the listed four-lane faults. The sign-off's
  coverage and mutant draws read the design at three lanes, so the branches
  that only four lanes build (``g_beat_groups`` in the fetcher, for one)
  are neither counted for coverage nor drawn from for mutants. A fault
  there is caught only if the four-lane runs show it, and only the faults
  in ``tests/bench/lanes4_faults.toml`` are checked to be caught.

Surviving mutants
-----------------

The sign-off mutation run before the line period check caught 29 of 30 mutants
and 19 of 20 in control logic. We applied each of its two survivors by hand to
a copy of the RTL in the build folder and made all 12 runs on it and on the
clean copy. The ``head_valid`` mutant at three lanes, applied to the
line-ahead guess of the entry queue, also fails ``late_load`` (27 lines one
cycle long, 41 cycles for 40 at width 120).

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - result
   * - ``u_map_fetcher.head_valid`` stuck at 0 in ``line_ahead``
       (``rtl/ldc_map_fetcher.sv``)
     - the blocked vectors are not built one line ahead, and the first
       group of a line waits one cycle whenever a load is due at that line
     - killed by the line period check. ``late_load`` fails with 27 lines
       one cycle long, and the other runs pass. The workload falls from
       3961 to 3940 pixels per 1000 cycles, still above the floor
   * - ``u_slot_table.accept_due`` stuck at 0 in the blocked bit of the
       same slot (``rtl/ldc_slot_table.sv``)
     - an accepted entry blocks its slot one cycle later
     - survives. In that cycle the registered schedule check of the loader
       holds all groups of a line that the entry is due for. When the entry
       is due for the next line and the last group of the line did not
       issue, the line-end hold stops that group. No group can issue in
       that cycle with or without the mutant, and the port traces of all 12
       runs were identical in all cycles, at both lane counts

A sign-off mutation run with the new checks, on the RTL that builds both
lane counts, caught 29 of 30 mutants and 20 of 20 in control logic. The
``head_valid`` mutant is now drawn in ``group_ahead``, the new name of the
line-ahead guess in the fetcher, and ``late_load`` catches it. The only
survivor is the ``accept_due`` mutant.

The ``accept_due`` mutant can only be told apart when the loader accepts more
entries than ``sched_len``. That needs read bursts of another length than the
one requested, against the AXI4 rules. No test of the testbench can therefore
kill it.

A third survivor of an earlier run, an inverted bit of the registered drain
word in the fetcher, was caught once the second half of the
``backpressure`` run (90% write stalls) was added.

With the write order of release 1.5, the main testbench misses the
register ``u_output_buffer.read_first`` inverted (28 of 30 caught). It
shows only while a burst's address waits behind eight outstanding write
responses, which no run of the main testbench provokes. Phase 0 of
``ldc_write_hold_tb`` catches it, so the mutation run with both benches
leaves ``accept_due`` as the only survivor.

Four-lane faults
~~~~~~~~~~~~~~~~

Two one-line faults in the four-lane branch of the fetcher show only in
the four-lane runs, which the sign-off does not make. Both are listed in ``tests/bench/lanes4_faults.toml``, and ``make bench-lanes4``
fails unless the four-lane runs catch them. Verilator holds the net that
the second fault leaves undriven at 0.

.. list-table::
   :header-rows: 1

   * - fault
     - effect
     - result
   * - ``assign group_present = '1;`` made ``'0`` (``g_beat_groups``)
     - no lane of a four-lane group holds a pixel
     - caught by 11 of 12 runs, which find every output pixel 0;
       ``bad_schedule`` passes, as it does not check pixel data
   * - ``assign group_ahead = ...;`` removed (``g_beat_groups``)
     - the blocked vectors are never built ahead for the next line, so the
       last group of a line waits one cycle whenever a load whose
       ``after_lines`` is the next line is pending
     - caught by ``late_load`` alone: the line period check of
       ``line_loads`` finds lines of 31 cycles for 30 at width 120. The
       other 11 runs pass

A faults file with a changed comment and a line that the RTL does not hold
made the target fail on both (``runs/bench_lanes4.txt`` gives the runs).
