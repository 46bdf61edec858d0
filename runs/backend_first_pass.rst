Back end, first pass
====================

Run backend-1 takes the database of run place-a (RTL from before the
registered reset, not committed) through scan, the clock tree and routing,
to learn how the design behaves there. It is not a sign-off candidate: its
RTL has since changed, and its placement missed setup by 267 ps. The stages
are ``make scan cts route`` with ``FLOW_OUT=build/backend/run1`` at six
threads.

Scan
----

``flow/scan.py`` swapped 10,232 flip-flops to SDFHx1 and stitched 16 chains
of 640 by location, from ``scan_in[i]`` to ``scan_out[i]``. The chains'
order and inversion parity are written to ``scan_chains.json`` beside the
database. No shift simulation has run on them yet.

Clock tree
----------

The tool's own summary lines::

   tree built slow: setup WNS -567.4 TNS -78656.6, hold WNS -131.0 TNS -84173.7 ps
   setup repaired slow: setup WNS -195.1 TNS -8516.4, hold WNS -150.3 TNS -113779.0 ps
   hold repaired slow: setup WNS -195.1 TNS -8650.3, hold WNS 15.2 TNS 0.0 ps
   hold repaired fast: setup WNS 146.7 TNS 0.0, hold WNS 5.0 TNS 0.0 ps
   placed slow: setup WNS -195.9 TNS -9151.1, hold WNS 15.2 TNS 0.0 ps
   placed fast: setup WNS 146.7 TNS 0.0, hold WNS 0.5 TNS 0.0 ps
   cells 71975

The tree reaches the flops about 416 ps after the clock port, and the
reported setup skew is 261 ps (284 ps after repair). Hold repair needed
7,775 buffers, 14% of the cells. An earlier attempt stopped at the
resizer's buffer limit (RSZ-0060) after 13,911 hold buffers, with -81 ps
left on scan inputs. Most of the setup loss after the tree comes from the
skew, not from the logic: the worst path, in the schedule buffer, starts
416 ps late.

Global and detailed routing
---------------------------

Global routing finished with no overflow (26.6% of the resources, M2 39.2%,
M3 42.8%)::

   global route slow: setup WNS -241.0 TNS -19504.5, hold WNS -5.3 TNS -14.0 ps
   global route fast: setup WNS 129.0 TNS 0.0, hold WNS -26.2 TNS -1083.5 ps

The first pass of detailed routing ended after 66 minutes (six threads)
with 43,826 violations::

   [INFO DRT-0199]   Number of violations = 43826.
   [INFO DRT-0267] cpu time = 06:28:38, elapsed time = 01:06:31, memory = 24092.11 (MB), peak = 25204.97 (MB)

The later passes were still running when this record was written. A first
pass always leaves markers for the later ones, but this count is high for
a block of this size, and the cause (pin access at the SRAM channel ends,
the hold buffers packed there, or M2 and M3 crowding) has not been read out
of the violation report yet.

Run backend-2
-------------

A second pass took a placement of the current RTL (built in the back end's
own folder from the RTL of commit 5d1d492) through scan and the clock tree::

   tree built slow: setup WNS -135.3 TNS -3507.6, hold WNS -131.0 TNS -56225.0 ps
   hold repaired slow: setup WNS -31.3 TNS -125.7, hold WNS 6.8 TNS 0.0 ps
   placed slow: setup WNS -31.3 TNS -126.3, hold WNS 6.8 TNS 0.0 ps
   placed fast: setup WNS 161.0 TNS 0.0, hold WNS -5.1 TNS -5.1 ps
   cells 64846

Hold repair needed 2,362 buffers instead of 7,775, and setup after the tree
is within 4% of the period. The reported setup skew is still 231 ps, between
a fetcher register (410.8 ps source latency) and the L0 clock gate, and
between the output buffer and its line macro's read clock. A trial route of
one detailed-routing iteration was running when this record was written.

What follows
------------

- The tree must be balanced to the mean arrival with less insertion delay:
  the skew is ten times the 30 ps that the port registers allow, and it
  drives both the setup loss and the hold buffer count.
- The next pass starts from the placement of the committed RTL (runs
  place-c and place-d, +18 to +28 ps before the tree).
- Not run: finish, GDS, the sign-off command in full, IR drop, DRC, LVS,
  the scan shift simulation and a skew check of our own.
