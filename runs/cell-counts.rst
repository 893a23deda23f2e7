Cell counts at the first synthesis
==================================

The specification first planned 16,000 cells for each tile and 14,000 for
the top's own logic. The sign-off limits plan 32,000 and 28,000, and the
cells check allows 1.5 times that on the synthesized netlist, buffers and
ties aside (48,000 and 42,000). Both
levels were counted at their first synthesis of the real RTL, with scan
flops not yet swapped in, and the tile again at three lane counts through
a synthesis-time override of ``LANES`` (``make lanes``, scratch folders
under ``build/flow/lanes<N>``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Flops
     - Cell area (um2)
     - Against the plan
   * - ``raster_tile``, LANES = 3
     - 34,013
     - 3,187
     - 448,885
     - 2.13 x 16,000
   * - ``raster_tile``, LANES = 4
     - 35,911
     - 3,402
     - 475,506
     - 2.24 x 16,000
   * - ``raster_tile``, LANES = 5
     - 37,665
     - 3,617
     - 500,423
     - 2.35 x 16,000
   * - ``palmira_rast``, own logic
     - 26,943
     - 7,560
     - 551,523
     - 1.92 x 14,000

Each lane adds about 1,830 cells and 215 flops, so about 28,600 cells of
the tile do not depend on the lane count. In the synthesis estimate of the
tile, the 16 split edge products (23 x 13, 24 x 12, 23 x 12 and 24 x 11
bits, in radix-4 digits) take about 155,000 um2, and the 3,402 flops
167,000 um2 before the scan swap.

Placement adds the repair and fanout buffers. After detailed placement
(runs tile-d and top-k) the tile has 38,683 cells and the top 32,950 of its
own. The cells check counts the synthesized netlist, not the placed one,
and both levels are within it: the top's whole run (top-ac) counted 26,490
cells against at most 42,000, and the tile's (tile-j) is likewise under
48,000. Both levels are over the first plan of 16,000 and 14,000 only.

Consequences for the floorplan
------------------------------

The tile width follows from the cell area and the flop count, so it grew
with them. At LANES = 4 the tile is 2,487.36 um wide at the 363.94 um pair
pitch, and the top is 4,147.20 x 1,571.22 um instead of about
3.1 x 1.6 mm.

Not settled here
----------------

Whether the plan or the RTL changes is not a layout decision. The figures
above come from a synthesis that keeps every register of the text under
its own name (about 5 % more cells than one that may join equal
registers); the settings are in ``tools/``.
