Slot protocol models
====================

The slot protocol couples the map fetcher, the tile loader and the slot table
of the pixel cache (Pampero-LDC interface, section "Cache slots and the issue
rule"). We checked it with two Murphi models before the fetcher and loader RTL
existed. Both are run with rumur, which visits all reachable states of a small
configuration. Both take the lane count as a constant, and each is run for
LANES = 4 and LANES = 3.

Message model
-------------

``model/slot_messages.m`` has three agents and no clock.

- The loader accepts schedule entries in order and starts each load once
  ``lines_read`` has reached its ``after_lines``. Accept and load start are
  register writes into the slot table, so the table takes them at once.
- Quad writes and the pending clear reach the table through a write channel
  of two places. Reads of line y go from the fetcher to the table through a
  read channel of one place. Either channel can hold its messages for any
  number of steps.
- The table keeps a mode for each slot (empty, valid, accepted, loading).
  A message that the mode does not expect is an error. The errors are an
  accept into a pending slot, a load start or quad write for another entry,
  a quad out of order, a pending clear before the last quad write, and a
  read of a slot that holds no tile or is pending for the line of the
  read.
- ``lines_read`` counts a line when its last read is taken by the table.

This model checks the ordering rules alone. Any delay between the agents is
allowed, and the result does not depend on cycle counts. The channels are
short, though, and several reads in flight at once are not covered.

Pipeline model
--------------

``model/slot_pipeline.m`` fires one rule per clock cycle. All registers of
the cycle are updated from the values of the previous cycle.

.. list-table::
   :header-rows: 1

   * - register
     - contents
   * - slot table
     - per slot: pending bit, ``after_lines`` of the pending load, current
       and pending right neighbour
   * - schedule buffer
     - two entries, filled by schedule bursts of one beat (two entries)
   * - read bursts
     - up to two outstanding, schedule and tile, returned in order
   * - write register
     - one tile beat, written into the cache in the next cycle
   * - L0
     - issue group waiting for the issue rule
   * - A
     - issue group whose read is at the cache memory in this cycle
   * - M
     - line-end flag only, counted into ``lines_read``

The cycle behaves as follows.

- The issue rule is checked at L0 in the same cycle in which the right
  neighbour slot is resolved from the current table. A group that has left
  L0 does not stall.
- ``lines_read`` includes a line from the cycle in which its last group is
  in M, that is as soon as the group has passed the address stage.
- The loader can raise a tile read address as early as the cycle in which
  ``lines_read`` reaches the load's ``after_lines``. The handshake is the
  load start, and the pending right neighbour becomes the current one at
  that edge.
- A tile beat is taken into the write register and written one cycle later.
  The pending bit is low from the cycle after the last write.
- A schedule read is requested when the address channel is idle and the
  buffer has room for a burst. It goes ahead of a tile read that is due in
  the same cycle.
- The loader checks the entry at the head of the schedule buffer before the
  entry waits for its slot. A failing entry sets the error, and nothing more
  is accepted or read from the schedule.
- Each cycle the model chooses ``arready``, whether a read beat returns, and
  whether the output buffer has drained. An undrained buffer stalls L0.

With LANES = 3 a line of four entries issues as a group of three and a group
of one. A group does not hold entries of two lines, its issue rule is
checked for the line of its entries, and the last group of a line carries
the line end.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - design
   * - slots
     - 3
     - 32
   * - lines in the pass
     - 3
     - ``pass_lines``
   * - quads of a tile
     - 2, one per tile beat
     - 64, two per beat
   * - schedule entries
     - 1 to 4
     - ``sched_len``
   * - map entries in a line
     - 4, one beat
     - ``width``
   * - lanes
     - 4 and 3
     - 4
   * - schedule buffer
     - 2 entries
     - not stated
   * - read bursts outstanding (pipeline)
     - 2
     - not stated
   * - read channel, write channel (messages)
     - 1, 2
     - none

Each run starts from all schedules of one to four entries. Slots are
numbered in order of first mention, which removes schedules that differ
only by slot names. 3,639 schedules are sorted and in range, and 2,266
have a valid start followed by one failing entry (``after_lines`` equal to
``pass_lines``, or one less than the previous entry). Nothing after the
failing entry is accepted, and it ends the schedule.

Each issue group holds at most one pixel entry that reads, and the others are
fill. The reading entry has a nonzero weight a. At quad 0 it reads both
quads of its slot, and at quad 1 it reads quad 1 of its slot and quad 0 of
the right neighbour. The map reads only slots that hold a tile at its line,
as the map compiler guarantees.

Properties
----------

The expected tile of each read is taken from the schedule. Slot s holds, at
line y, the tile of the last entry for s with ``after_lines <= y``, and its
right neighbour is the slot that this entry names. Each entry counts as a
different tile, which is stricter than needed when one tile is loaded twice.

- Ownership. A quad is written only into the slot of the entry that was last
  accepted for it.
- Data. Each quad read equals the expected tile for its slot and line. No
  read returns a stale or half-loaded tile.
- One word. No quad is read in A while the write register writes it. In the
  message model this is a read of a loading slot.
- Order. A load starts only after it was accepted and its lines were read,
  and the loader counters stay in order. ``lines_read`` does not decrease
  and does not pass the lines issued.
- Deadlock freedom. Each pass finishes, after a failed schedule check too.
- Cover statements show that reads wait for pending slots, reads of reloaded
  slots occur, a right quad is read while its slot waits to reload with
  another neighbour, two tile bursts and a schedule burst behind a tile burst
  are in flight, and a failed check leaves loads still to start. rumur fails
  a run in which a cover is not hit.

Data and one word are not checked once a schedule check has failed,
because the interface leaves the read data undefined then.

For deadlock freedom, a finished pass opens the next one, and rumur's
deadlock detection is left on. Each rule firing that changes the state
advances a counter, raises a request or moves a group or a beat forward.
Apart from the next pass, the state graph then has no cycles other than
self-loops. A pass that cannot finish therefore ends in a state whose only
successor is itself or that has none, and rumur reports it. We tried rumur's
``liveness`` property first. On an early, larger version of the pipeline
model (9.7 million states) its proof step managed about 1,000 states a
second, and we stopped it after ten minutes.

Results
-------

The runs below were made with ``make -f mk/model.mk model`` (rumur 2025.02.02,
4 threads) on a machine shared with other jobs. The limit is 300 s per run.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - messages, LANES = 4
     - 11,479,608
     - 31,656,932
     - 54 s
   * - messages, LANES = 3
     - 20,525,561
     - 59,294,389
     - 105 s
   * - pipeline, LANES = 4
     - 3,082,321
     - 12,602,222
     - 53 s
   * - pipeline, LANES = 3
     - 6,342,322
     - 41,678,632
     - 128 s

No error was found in these four runs. ``make -f mk/model.mk model-mutants``
runs the mutations below on one thread to give the shortest trace for
each.

Mutations
---------

Each mutation is a value of the constant ``MUTATION`` (0 by default). The
``model-mutants`` target checks that each mutant ends as the table shows.
The states are those visited up to the error.

.. list-table::
   :header-rows: 1

   * - model
     - mutation
     - result
     - states, time
   * - pipeline
     - 1, pending low already in the cycle of the last write
     - no error
     - 2,992,229, 169 s
   * - pipeline
     - 2, pending low in the cycle in which the last tile beat arrives
     - read and write of one word in one cycle
     - 115,500, 3 s
   * - pipeline
     - 3, neighbours switch at accept
     - stale read
     - 681,621, 27 s
   * - pipeline, LANES = 3
     - 4, groups run on across line ends
     - stale read
     - 53,350, 2 s
   * - pipeline
     - 5, schedule check made only once the head's slot is free
     - deadlock
     - 50,810, 2 s
   * - pipeline
     - 6, entry accepted into a pending slot
     - slot written by a load that does not own it
     - 79,318, 3 s
   * - messages
     - 1, loader clears pending as it sends the last quad
     - pending clear before the last quad write
     - 57,869, 1 s
   * - messages
     - 2, neighbours switch at accept
     - read of a slot that holds no tile
     - 3,409,517, 58 s
   * - messages
     - 3, ``lines_read`` counts a line when its last group issues
     - read of a slot that is pending for its line
     - 2,876,849, 47 s

Pipeline 1 finds nothing, because a read issued at L0 reaches the memory one
cycle later. The pending rule of the interface thus has one cycle of margin
in this pipeline. The margin is lost if the RTL drives the cache address from
L0 without a register, and pipeline 2 shows the failure one cycle earlier.
The traces follow, in cycles for the pipeline model.

Pipeline 2. The schedule has one entry, for slot 0 with ``after_lines`` 0.

#. The schedule beat returns and the entry is accepted, and its tile read
   is accepted (load start).
#. The fill group of line 0 issues as tile beat 0 arrives. The group of line
   1, which reads both quads of slot 0, enters L0.
#. Tile beat 1, the last, arrives, and the mutation reads the pending bit
   as low. The group of line 1 therefore issues while quad 0 is written.
#. The group reads quad 1 in A in the cycle in which the write register
   writes it.

Pipeline 3 is the early neighbour switch at a small size. The schedule loads
A into slot 0 with right neighbour slot 1 and X into slot 1, both with
``after_lines`` 0, then B into slot 0 with ``after_lines`` 1 and right
neighbour slot 2.

#. The group of line 0 reads quad 1 of slot 0 and its right corner. It waits
   at L0 for A and X.
#. A is accepted, X is accepted and A's load starts. A's quads are written
   and its pending bit clears. X's load has not started.
#. B is accepted, and the mutation makes slot 2 the right neighbour of slot 0
   at once.
#. The group resolves its right neighbour to slot 2, which is not pending,
   and issues. It reads quad 0 of slot 2, which holds no tile, where X was
   expected.

Pipeline 4 runs with LANES = 3. The schedule has one entry, for slot 0 with
``after_lines`` 1.

#. The first group of line 0 (entries 0 to 2, fill) issues.
#. The next group holds entry 3 of line 0 and entries 0 and 1 of line 1.
   One line 1 entry reads slot 0. The group is checked for line 0, and
   slot 0, pending for line 1, does not block it.
#. The read reaches slot 0 before its load can start, since that load waits
   for this very group to pass the address stage.

Pipeline 5. The unsorted schedule holds slot 0 with ``after_lines`` 1, then
slot 0 with ``after_lines`` 0.

#. Both entries arrive. The first is accepted, and slot 0 is pending for
   line 1.
#. The second waits for slot 0 before it is checked. Line 0 waits for it
   because its ``after_lines`` is 0, and the load of slot 0 waits for line 0.
   Nothing can move.

Pipeline 6. The schedule holds slot 0 twice, both with ``after_lines`` 0.
The second entry is accepted while the first load is under way, and the
first load's quad 0 is then written into a slot owned by the second.

Messages 1. The schedule has one entry, for slot 0. The loader sends both
quads and clears the pending bit while the quads are still in the write
channel. The table takes the clear before the last write.

Messages 2. The schedule is that of pipeline 3. A loads and B is accepted,
which switches the neighbour of slot 0. The line 0 read of quad 1 of slot 0
takes its right quad from slot 2, which holds no tile.

Messages 3. The schedule holds slot 0 with ``after_lines`` 0, then slot 0
with ``after_lines`` 1. The read of line 0 issues and counts the line. The
second entry is accepted and its load starts while the read is still in the
read channel, so the read reaches a loading slot.

Decisions
---------

The models take the points below as listed, and each has a testbench case.

.. list-table::
   :header-rows: 1

   * - decision
     - testbench case
   * - The cache is read in A. The pending rule then has one cycle of margin
       (pipeline 1), and none if the address comes straight from L0.
     - Reload a slot with ``rvalid`` high every cycle while a beat that reads
       quad 63 of the slot waits. The beat must read the new tile.
   * - ``lines_read`` includes a line once its last group is in M, the
       earliest count the interface allows.
     - A load with ``after_lines`` K must not put its address on
       ``m_axi_araddr`` before the last beat of line K-1 has been taken on
       the map stream.
   * - The schedule check is made on the entry at the head of the schedule
       buffer, before it waits for its slot. A check made only once the slot
       is free deadlocks (pipeline 5).
     - Schedule with slot 0 at ``after_lines`` 1, then slot 0 at 0. The pass
       must end with ``map_error`` and ``map_done``.
   * - After a failed check nothing more is accepted. Valid entries ahead
       of the failing one reach the head first and are accepted as usual.
     - A failing entry in the second half of a schedule word after a valid
       one. The valid entry's tile is read, and the pass ends.
   * - The fetcher knows that all entries with ``after_lines <= y`` were
       accepted from the oldest entry not yet accepted. With the buffer
       empty and entries still to read, it waits.
     - Hold ``rvalid`` low on the schedule burst. No pixel beat of line 0
       issues before the entry with ``after_lines`` 0 has arrived.
   * - A tile read address, once raised, is held until ``arready``, even if
       a schedule read becomes due. Schedule reads go first only when the
       channel is idle.
     - Hold ``arready`` low for many cycles while the schedule buffer
       drains. ``m_axi_araddr`` must stay stable while ``m_axi_arvalid`` is
       high.
   * - At most two read bursts are outstanding. More were not checked.
     - Long read latency with several loads due at once. Data must stay in
       order.
   * - The loader accepts one entry a cycle, and an entry whose slot clears
       in a cycle is accepted in the next.
     - Two entries for one slot with the same ``after_lines``. The second
       tile must be the one read (also covers pipeline 6).
   * - The neighbour fields of a slot that has not held a tile are undefined
       and need no reset. Only a read after a failed check can use them.
     - Failed check followed by reads of empty slots. The pass must end.
   * - With LANES = 3, a group holds entries of one line only, and a short
       group ends each line whose entry count is not a multiple of three.
     - LANES = 3, width 8, and a slot reloaded with ``after_lines`` y+1 that
       the first entries of line y+1 read (also covers pipeline 4).
   * - A schedule beat with ``m_axi_rresp`` not OKAY fails at its first entry,
       as a failed check. It is not modelled apart from that.
     - Error response on the second schedule beat. The pass must end.

The remaining counterexamples have these testbench cases.

- Pipeline 2 and messages 1. The reload case of the first decision, checked
  also with ``rvalid`` gaps before the last beat.
- Pipeline 3 and messages 2. Slot 3 holds A with its right neighbour in slot
  4, and B loads into slot 3 with ``after_lines`` 16 and right neighbour 9.
  Beats of lines up to 15 that read A at x = 15 must take their right quads
  from slot 4. The schedule must let the entry of B be accepted well before
  line 15 is read, because an early switch breaks that case.
- Messages 3. The load start of the second decision, with the map stream
  running at full rate up to line K-1.

Left out
--------

- The lower and lower-right neighbours. They use the same table fields, the
  same switch at load start and the same issue check as the right one.
- Bank claims, the output buffer and the write master. The drained output
  buffer is modelled only as a stall at L0.
- The fetcher's input buffer and map back-pressure, which only delay the
  groups that reach L0, as the stall does.
- Groups with more than one reading entry. Each entry of a group meets the
  same rule and the same timing, so one reading entry covers them.
- In the message model, schedule reads. Entries arrive in order at any
  time, without the read address channel that they share with tile reads.
- Reset in mid-pass, and more than one pass (a finished pass restarts the
  model).
- Tile beats with ``m_axi_rresp`` not OKAY. They are written as returned and
  do not touch the protocol.
- Lines of more than one beat, and the real sizes (32 slots, 64 quads, long
  schedules and bursts of up to 16 schedule beats). Nothing in the protocol
  counts beats within a line or slots, but we have not checked this.
