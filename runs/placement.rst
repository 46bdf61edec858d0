Placement runs
==============

Both runs are ``make place`` at 8 threads: Yosys synthesis at the slow
corner, the floorplan script at 48% starting utilization, and timing-driven
placement with repair_design. Timing is at the slow corner with 5% OCV on
cells and nets, 10% on the SRAMs, 25 ps setup uncertainty and ideal clocks.
Scan flops are not swapped in yet.

Run place-a
-----------

The first placement of the whole RTL missed setup by 267 ps, with 236
failing endpoints::

   -267.1  15  rst_n -> u_map_fetcher.word_q[2]_reg/D (7 levels)
   -151.3  99  u_map_fetcher.lines_left_q[2]_reg/QN -> u_tile_loader.u_slot_table.blocked_right[28]_reg/D (26 levels)
   -119.0  12  rst_n -> u_read_path.x_valid_reg/D (5 levels)
   -119.0  32  u_map_fetcher.read_ptr_q_reg/QN -> u_map_fetcher.line_base_q[35]_reg/D (29 levels)
    -96.7  24  u_tile_loader.queue_read_q[2]_reg/QN -> u_tile_loader.queue_read_q[5]_reg/D (22 levels)
    -39.7   3  u_read_path.u_pixel_select.corner[133]_reg/QN -> u_read_path.g_lane[2].u_interpolator.bottom[17]_reg/D (27 levels)

The reset port keeps only 445 ps inside the block and fed every control
register through a buffer tree. The slot table's blocked vectors, the
fetcher's line base and the loader's burst queue each had close to 30 levels
in one stage, and the interpolator's 7 x 18 product was mapped as a plain
array.

Fixes, all in the RTL:

- ``rst_n`` is registered once in the top, and the units reset from that
  copy. The registers that drive handshake ports also take the raw port, so
  they are still low from the first edge of reset.
- The interpolator computes ``64 I00 + a (I01 - I00)`` and the vertical
  step from signed differences, with its partial products written out.
- The fetcher, slot table and loader paths were split as their authors
  found them in the reports.

Run place-b
-----------

At commit 14ff913 every setup path meets: the worst is +25.6 ps, in the
interpolator's third stage::

   Startpoint: u_read_path.g_lane[3].u_interpolator.vertical_weight_2[2]_reg
   Endpoint: u_read_path.g_lane[3].u_interpolator.pixel[11]_reg
                              25.6   slack (MET)

Global routing of the placed design finds no overflow, with 17.8% of the
resources in use (M2 29.0%, M3 29.8%, M6 22.9%).

.. list-table::
   :header-rows: 1

   * - figure
     - place-a
     - place-b
   * - setup WNS (ps)
     - -267.1
     - +25.6
   * - setup TNS (ps)
     - -17,179
     - 0
   * - hold WNS, ideal clocks (ps)
     - -17.9
     - -19.2
   * - cells (without 5,350 taps)
     - 60,958
     - 56,217
   * - SLVT share
     - 6.8%
     - 5.2%
   * - utilization at the start / placed
     - 48.0% / 49.5%
     - 48.0% / 48.9%
   * - die
     - 153.52 x 183.33 um
     - 151.85 x 181.44 um
   * - global route overflow
     - 0
     - 0

Not checked in these runs: clock tree, hold repair, scan, routing and
anything after. The cell count is 15% over the plan's 49,000 estimate at
four lanes. The slot table (11,600 cells at synthesis in place-a) and the
schedule buffer (5,300) are the largest departures from the estimate.
