Top placement: holding the west units
=====================================

In the new outline (top-l) the merge slices and the drain stayed in their
fences, but the placer settled part of the feeder east of the tiles. All
four copies of the feeder's output register for a field load from one
source register, so they were pulled together, and 66 of them ended on or
beyond the SRAM column, 2.8 mm from the command pins that they drive::

    u_feeder.g_tile[0].left_slope[9]$_DFF_P_ (sg13g2_sdfrbpq_1) at 3592 737
      -> u_tile0/row_left_slope[9] at 780 410

The bridge's table result registers went the same way. Their nets crossed
the tile column twice, and 110 pins broke the slew limit.

Guides for the west region
--------------------------

Only kept modules carry their instance names on every cell, and a fence
holds only the cells that it names. Three ways to fence the west
units were tried:

- Keeping every unit as a module and fencing the west ones (top-m, top-n)
  held them west, but the hierarchical synthesis is slower (worst slack
  -2.79 ns against -1.46 ns at synthesis). With the repeater rows the
  layout met by +0.320 ns (top-n), against +0.639 ns for the flat netlist
  below (top-p).
- Keeping only the feeder and the bridge (top-o) left the other west units
  unfenced and spread them over the west region, and setup missed by
  2.7 ns.
- With flat synthesis, every cell outside the merge and drain fences is
  fenced to the west region (top-p). This held the west units, but a
  synthesis buffer between the drain and the merge slices was fenced west
  too, so the FIFO control ran from the strip to the west region and back,
  -4.48 ns before the setup repair.

The flow keeps the third way and removes the synthesis buffers in the floorplan
stage, before the fences are made, so that every remaining cell belongs to
one unit.

A bug of the scan stitch (top-q)
--------------------------------

Without the synthesis buffers one tie cell held both ``scan_out[32]`` and
the constant data inputs of port A of the SRAMs. The stitch stage took the
tie off the port's net and drove that net from the last flop of chain 32,
so the flop drove the SRAMs' data inputs::

    Startpoint: u_regs.apb_pslverr$_DFFE_PP0P_ (... clocked by apb_clk)
    Endpoint: u_merge0.u_bank1.u_macro (... clocked by clk)
              -4.26   slack (VIOLATED)

The stitch stage now moves a port to a net of its own when its tie also
holds other pins, and leaves the tie with them (top-r).

.. list-table::
   :header-rows: 1

   * - Run
     - West units
     - WNS (ns)
     - Cells
   * - top-l
     - no fence
     - +0.163
     - 34,332
   * - top-m
     - all units kept, west fence
     - +0.555
     - 34,619
   * - top-o
     - feeder and bridge kept and fenced
     - -2.695
     - 47,204
   * - top-p
     - flat, all other cells fenced west
     - +0.639
     - 38,331
   * - top-q
     - as top-p, synthesis buffers removed
     - -4.260
     - 37,281
   * - top-r
     - as top-q, stitch mended
     - +0.601
     - 38,466

Runs top-n to top-r also have the repeater rows and the scan outputs of
``top-crossing-nets.rst``. The 4,000 cells that top-n has more than top-m
are mostly buffers of the first setup repair, which started there from
-3.35 ns on the stripe count's path from the drain across the tile column.

Left open
---------

- The chains of the top have not been flushed in simulation since the
  stitch changed.

Why the lower west region is empty
----------------------------------

The routed top (top-ad) shows the front units in a wedge against the tile
column, with the lower left of the west region empty. The west region is
780 um wide over the full height (about 1.46 mm2 of rows). The front units'
cells take a bit over a third of it. Global placement packs them to its
target density and pulls them towards what they connect to: the queue SRAM
and the record pins at the upper west edge, the APB pins on the north edge,
and the row pins of the four tiles along the column. Nothing pulls cells to
the lower west corner, so the wedge follows the feeder's fan-out down the
column and the lower left stays free.

That free area, about 0.5 mm2, would hold the front units a second time at
the same density. It is not needed now. The outline was frozen with the
RTL, so it cannot shrink here, and a wider spread of the same cells would
only lengthen their wires to the queue and the tile pins.
