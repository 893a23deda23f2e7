Top placement: keeping the merge slices east
============================================

After the east column was widened (``top-east-column.rst``), the top's
global placement still put part of each merge slice west of the tile
column, 1,200 um or more from its tile and SRAMs. Four changes brought
every merge cell and the drain into the east column.

Findings
--------

- At a target density of 0.60 the east column was over target, and the
  placer moved merge cells across the tiles into the empty west region.
  At 0.75 they stayed east (top-e, +0.287 ns).
- Timing-driven placement left 303 cells on the tiles, against 51 without
  it, in a trial from ``4_grid.odb``. Its trial buffers sat on the tiles and
  dragged the dose registers of the merge slices with them.
- The legalizer moved each cell that the placer left on a macro or in its
  halo to the nearest free row, which could be on the far side of a tile::

      1405.583 u_merge1.lookup_data[0]$_DFF_P_  2038 773 -> 3275 604
      1227.526 u_merge0.lookup_addr[3]$_DFF_P_  1981 226 ->  754 226

- A few nets cross the tile column, such as the slices' status towards the
  register bridge. Through them the placer settled some slices' lookup
  stage with its clock gate west of the tiles (``u_merge1.u_lookup_gate``
  at x = 441 um), also with the clock and scan-enable nets disconnected.

Fix
---

- Target density 0.75 at the top.
- Timing-driven placement off at the top, and the placer runs on to 3 %
  overflow. The repairs of the detailed placement stage take care of
  timing.
- After global placement, a cell left on a macro or in its 8 um halo is
  moved just past the edge that faces the pins it connects to.
- The merge slices and the drain are kept as modules in synthesis, so that
  all their cells carry the instance name. The floorplan fences each merge
  slice to its channel and its part of the east strip, and the drain to the
  middle of the strip, and global placement removes the fences once it has
  run, so that repair buffers may go anywhere.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - Slew pins
     - Largest legalizer move
   * - top-e
     - density 0.75
     - +0.287
     - not read
     - 1,332 um
   * - top-f
     - new RTL, tile views and repair order
     - -0.475
     - 398
     - 1,356 um
   * - top-g
     - drain fenced, tile port buffers
     - +0.137
     - 380
     - 1,378 um
   * - top-h
     - timing-driven placement off, 3 % overflow
     - +0.386
     - 212
     - 1,262 um
   * - top-i
     - cells moved off macros and halos
     - +0.466
     - 185
     - 1,401 um
   * - top-j
     - merge and drain fences during global placement
     - +0.497
     - 103
     - 159 um

In top-j nineteen in twenty of the merge slices' named cells lie between
x = 3,362 and 4,109 um, and of the drain's between x = 3,995 and 4,073 um,
at the height of the handshake pins.

Left open
---------

Slews over the limit remain (51 pins in top-k), on nets that cross the tile
column with no rows under them. The clock tree will cross the column the
same way.
