Integration notes
=================

These notes are for the ISP top, which carries two instances of Pampero-LDC,
each serving six cameras. The ports, formats and the behaviour at the ports
are in "Pampero-LDC interface".

Clock and reset
---------------

- ``clk`` is the only clock, 1.125 GHz. Every port is synchronous to it, and
  the port budgets assume the top's registers are clocked from the same tree
  (400 ps outside on the map stream, 356 ps on AXI4, 444 ps on the
  pass-through bus, reset and scan). The budgets count from the mean clock
  arrival at the block's registers.
- ``rst_n`` is synchronous and active low. It is also the ARESETn of both
  AXI4 interfaces. The interconnect port that each instance's masters reach
  must take the same reset, because AXI4 resets both ends of an interface
  together: a read burst cut by reset on one side only would land in a new
  pass's cache slots, and a cut write burst would be completed with new
  data.
- The map source need not be reset with the block. After a reset the block
  accepts and drops every beat up to the next PASS beat.

AXI4 tie-offs
-------------

Both masters use one ID, INCR bursts of 16-byte beats and full strobes. The
fields that are not ports are tied at the interconnect as the interface
specification lists ("AXI4 fields that are not ports"). Every read burst is
at most 32 beats and never crosses a 4 KB boundary, and so is every write
burst.

Address rules for software
--------------------------

- ``src_base`` is 512-byte aligned, and ``sched_base`` and ``dst_base`` are
  16-byte aligned; the configuration encoding cannot express anything else.
- All passes of one instance should use buffers that do not overlap the
  other instance's, since each instance keeps no coherence with the other.

Pass-through bus
----------------

``pt_in`` enters on the west edge and ``pt_out`` leaves on the east edge at
the same height, bit for bit, so that the bus from the ISP front end to the
temporal noise reducer can cross the block in a straight channel. It has
exactly two register stages inside the block, no reset and no enable: the
top must count those two cycles in the noise reducer's alignment.

Scan
----

``scan_en`` is 0 in functional operation. In shift (5 ns) it is 1, and it
opens every clock gate. The block has 16 chains from ``scan_in[i]`` to
``scan_out[i]`` of about 640 flops each. SDFHx1 has only an inverted output,
so each chain inverts the data at every stage; the chain order and its
overall inversion are written with the scan-inserted netlist.

Power
-----

The supplies VDD and VSS are block pins on the M8 and M9 mesh. The sign-off
configuration feeds them at the crossings of that mesh on a 21.6 um pitch,
where the top's vias are expected to land. The static drop limit of 3% is
the whole budget of this level: a top that adds its own drop must share the
3% with the block.

Views
-----

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are built by
make once the block is routed. None has been built yet.
