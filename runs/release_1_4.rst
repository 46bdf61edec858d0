Release 1.4: a routed ECO stage that adds cells
===============================================

Release 1.3 (run closing-l, commit 6d33084) met every limit of the
specification but missed its own hold goal of 5 ps at FF (+0.09 ps): the
routed ECO could only swap Vt, and cells added after detailed route had
crashed the router (trial eco-e of release 1.0) or lost wires (closing-b).
This record gives why, the stage that now adds cells on the routed
database (``flow/eco_route.tcl``; Pampero-LDC plan, Routed ECO stage), its
trials on closing-l's routed database and the full run that signs off.

The RTL (freeze d30c0e8), outline, pins, macro placement, power grid and
the release 1.3 tree are unchanged; global route keeps its 13 ps hold
margin, and the threads stay at 8, 8 and 12.

Why cells could not be added after routing
------------------------------------------

Each trial below ran on a copy of closing-l's databases in a folder of its
own under the build cache, at 12 threads.

Trial eco-add-1 (20 HB1xp67 delay cells at the capture pins of the 20
worst hold endpoints at FF, on closing-l's ``5_3_eco.odb``, in one session):
a full ``global_route``, ``-start_incremental``, ``insert_buffer -load_pins``
at each pin, ``detailed_placement`` with every other cell LOCKED, the wires
of the 37 touched nets destroyed, ``-end_incremental``, ``detailed_route``.

- The full global route on the routed database routed no net and counted
  no demand::

     [INFO GRT-0001] Minimum degree: 2147483647
     [INFO GRT-0002] Maximum degree: 1
     [INFO GRT-0018] Total wirelength: 0 um
     [INFO GRT-0014] Routed nets: 0

  It skips every net that already has wires. The incremental session then
  gave guides to the 37 changed nets only (2 to 86 each).
- Legalization with the other cells LOCKED placed all 20 cells (largest
  move 1.6 um) and ``check_placement`` passed.
- The detailed router took every net into track assignment (299,374
  vertical and 220,708 horizontal wires, as many as the first route of
  closing-l), and its first iteration reached 1,051,470 violations at 30%
  and 30 GB; the trial was stopped there. The routed database keeps the
  global-route guides of all 61,460 routed nets (read back by
  ``openroad -python``), and the router rips up and reroutes every net that
  has one, over its old wires.

Trial eco-add-2 (eco-add-1's database before the detailed route, guides
removed from the 61,443 untouched nets, kept on the 37 touched ones): track
assignment took 153 and 153 wires, but the first iteration still reached
1,051,511 violations at 30% and 2,722,534 at its end, and then::

   Error: checkConnectivity break, net pt_in[154]

on 465 nets that no edit had touched, the failure of eco-e. Without a
guide the router cannot route such a net again once it has ripped it up.

Trial eco-add-3 (all guides kept, the iteration limit at 1): the same
breaks (``net8705``, ``_03348_``, ``pt_in[154]``) and 9,592 lines of
``pin not visited``.

Trial eco-add-4 read the router's own wires back. On closing-l's routed
database, untouched, ``drt::check_drc`` in a 20 um square (40 to 60 um by
70 to 90 um) gave 56 markers (37 Lef58EolKeepOut, 9 Lef58SpacingEndOfLine,
8 Metal Spacing, 2 Corner Spacing), the same with all guides removed and
with the wires read back from a DEF (``read_def -floorplan_initialize`` of
the nets; ``-incremental`` read no wire). The router had ended that route
with 0 violations. So a new session's router does not take its own wires
as clean, and starts its search over them.

Trial eco-add-5 (eco-add-1's database before the detailed route, every
signal wire destroyed, all guides kept: the untouched nets' guides of
closing-l's global route and the new guides of the 37 changed nets): the
detailed route ran as the first one did (first iteration 12,994 violations
at 80%), ended with ``Number of violations = 0`` and a routed design, in
about 23 minutes with other work beside it. Against the routed input, hold
at FF moved by +0.03 ps on average with a standard deviation of 0.82 ps
over 2,849 endpoints; the largest moves were -4.1 ps at the bank write
enables and -20.3 ps at ``u_output_buffer.m_axi_wvalid_reg/SI``, whose net
runs from the ``scan_in[3]`` port buffer and was not touched by the edits.
Setup at SS moved from +23.5 to +20.5 ps (the 20 cells had no setup check).

Diagnosis: the crash of eco-e and the break here are one fault of the
installed detailed router, not of the design: in a new session it routes
again every net that has a guide and cannot keep the wires of one that has
none. The stage therefore routes the whole block again on the kept guides
(eco-add-5). It costs a detailed route a round, and moves untouched
endpoints by about a picosecond, with single long nets further; the rounds
of the stage take those up.
