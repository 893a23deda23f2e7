Cell counts at the first synthesis
==================================

The specification plans 16,000 cells for each tile and 14,000 for the
top's own logic, and the sign-off limits allow 32,000 and 28,000. We
counted both levels at their first synthesis of the real RTL, with scan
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
own, so both levels are over their sign-off cell limits, not only over the
plan.

Consequences for the floorplan
------------------------------

The tile width follows from the cell area and the flop count, so it grew
with them. At LANES = 4 the tile is 2,487.36 um wide at the 363.94 um pair
pitch, and the top is 4,147.20 x 1,571.22 um instead of about
3.1 x 1.6 mm.

Not settled here
----------------

Whether the plan or the RTL changes is not a layout decision. The figures
above come from a netlist with ``set_register_policy keep`` and
``set_keep_registers``, which keep every register of the text (about 5 %
more cells than a free policy).
