Layout runs
===========

These are the runs of the flow in ``flow/`` up to detailed placement, on
the RTL and constraints as they stood at each run. Timing is at the slow
corner (``sg13g2_stdcell_slow_1p08V_125C``) in the ``func`` mode of the
constraints, with scan flops and clock gates in the netlist, 5 % derates,
0.2 ns setup uncertainty and ideal clocks. Hold before the clock tree is
given for information only. Runs named ``tile-*`` are of ``raster_tile``,
runs named ``top-*`` are of ``palmira_rast`` on the tile abstract of the
time.

The columns are read from ``build/<level>/reports/7_place_detail.txt`` and
the stage logs:

- Cells are the standard cells after detailed placement, buffers included.
- Area is their cell area in um2, utilization is that area over the row
  area (rows under and around macros are cut).
- Overflow is the global placer's final density overflow.
- DRC counts what ``check_placement`` finds. Routing has not been run, so
  there is no router count yet.
- Slew counts the pins over the 1.0 ns transition limit of the constraints.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Slew
     - Cells
     - Area (um2)
     - Util.
   * - tile-a
     - detailed placement
     - +0.592
     - 0
     - +0.194
     - 0.099
     - 0
     - 0
     - 38,188
     - 546,985
     - 61.0 %
   * - tile-b
     - detailed placement
     - -0.844
     - -0.844
     - +0.123
     - not read
     - 0
     - not read
     - 38,489
     - 547,085
     - 61.3 %
   * - tile-c
     - detailed placement
     - +0.626
     - 0
     - +0.193
     - not read
     - 0
     - 0
     - 38,637
     - 546,855
     - 61.3 %
   * - tile-d
     - tile abstract
     - +0.374
     - 0
     - +0.281
     - 0.098
     - 0
     - 0
     - 38,683
     - 549,553
     - 61.6 %
   * - top-a
     - detailed placement
     - -7.770
     - -204.8
     - -0.425
     - 0.099
     - 0
     - not read
     - 37,386
     - 775,190
     - 57.7 %
   * - top-b
     - detailed placement
     - -106.601
     - -50,622.7
     - -0.427
     - not read
     - 0
     - not read
     - 46,334
     - 946,698
     - 61.9 %
   * - top-c
     - detailed placement
     - -4.126
     - -10.160
     - -0.461
     - not read
     - 0
     - not read
     - 35,651
     - 755,493
     - 49.4 %
   * - top-d
     - detailed placement
     - -2.152
     - -24.290
     - -0.490
     - not read
     - 0
     - not read
     - 36,091
     - 760,473
     - 49.7 %
   * - top-e
     - detailed placement
     - +0.287
     - 0
     - -0.477
     - not read
     - 0
     - not read
     - 34,793
     - 743,601
     - 48.6 %
   * - top-f
     - detailed placement
     - -0.475
     - -3.364
     - -0.526
     - not read
     - 0
     - 398
     - 35,085
     - 748,010
     - 48.9 %
   * - top-g
     - detailed placement
     - +0.137
     - 0
     - -0.503
     - not read
     - 0
     - 380
     - 34,397
     - 737,897
     - 48.2 %
   * - top-h
     - detailed placement
     - +0.386
     - 0
     - -0.488
     - not read
     - 0
     - 212
     - 34,099
     - 731,510
     - 47.8 %
   * - top-i
     - detailed placement
     - +0.466
     - 0
     - -0.488
     - not read
     - 0
     - 185
     - 33,667
     - 728,607
     - 47.6 %
   * - top-j
     - detailed placement
     - +0.497
     - 0
     - -0.497
     - not read
     - 0
     - 103
     - 32,998
     - 717,399
     - 46.9 %
   * - top-k
     - detailed placement
     - +0.379
     - 0
     - -0.497
     - 0.034
     - 0
     - 51
     - 32,950
     - 713,529
     - 46.6 %

The tile's die was 2,498.40 x 363.94 um in tile-a and 2,487.36 x 363.94 um
from tile-b on, as the RTL changed. The top's die was 4,038.24 x 1,571.22 um
in top-a and 4,147.20 x 1,571.22 um from top-b on.

Final state
-----------

The last runs, tile-d and top-k, were made from an empty build folder with
``make all`` in 36 s of wall time at 8 threads. Synthesis took 7.5 s of CPU
for the tile and 5.3 s for the top. Global placement took 4 s (tile) and
2 s (top), detailed placement with its repairs 3 s and 6 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-d
     - top-k
   * - Die
     - 2,487.36 x 363.94 um
     - 4,147.20 x 1,571.22 um
   * - Cells after synthesis
     - 35,911 (3,402 flops)
     - 26,943 own (7,560 flops)
   * - Cells after placement
     - 38,683
     - 32,950 own
   * - Static IR drop, VDD and VSS
     - 0.79 %, 0.90 %
     - 0.75 %, 0.94 %
   * - Scan chains
     - 8 of 425 or 426 flops
     - 32 of 231 or 232 top flops, each through one tile chain, and 1
       of 150 apb_clk flops

The IR figures come from ``analyze_power_grid`` on the power that the
placement tool estimates with its default activity, fed from the top
supply straps of each level. The tile draws 120 mW in tile-d. At the top
each tile instance is given that figure, because its timing view carries
no power, and the top draws 588 mW in all. The sign-off workload will
give other figures.

Records
-------

- ``cell-counts.rst``: cells at the first synthesis against the plan and
  the sign-off limits, with the lane trials.
- ``tile-placement.rst``: the repair order (tile-a to tile-c) and the port
  buffers (tile-d).
- ``top-east-column.rst``: why the east column is 880 um wide and its SRAMs
  stand against the tiles (top-a to top-d).
- ``top-placement-guides.rst``: how merge slices and the drain were kept in
  the east column (top-e to top-j).
- ``top-scan-order.rst``: the order of the top's chains (top-k).
