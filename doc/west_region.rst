West region floorplan
=====================

The west region of the top is 780 um wide and holds everything but the
tiles, the merge slices and the drain: the record queue with its SRAM, the
decoder, the reciprocal unit, the feeder and the register block under the
APB pins. Records enter on the west edge (``rec_valid``, ``rec_data`` at
y = 1,490 to 1,567 um, ``rst_n`` at 1,428 um and ``clk`` at 1,359 um), the
APB pins and the top's ``scan_in`` pins lie on the north edge over the
region, and the feeder drives the row pins on the west edge of each tile,
spread over the tile's height.

Queue SRAM
----------

The queue's SRAM (702.83 x 136.97 um, every signal pin on one long edge, on
Metal2) stands upright near the west edge, in orientation R90, with its
pins facing east into the region:

- x from 52.32 um to 189.29 um, so that a TopMetal1 VDD stripe of the
  core grid (centres at 45.96 + 60k um) runs over the middle of the band
  that every one of its 40 ``VDD!`` ports crosses. Nearer the edge, at
  20.16 um, 32 of those ports lay beside the stripes and held no via
  (finding W1);
- y from 20.16 um, the foot of the tile column, to 722.99 um;
- the halo of 8 um that every macro has, with 52 um to the west die edge
  and 20 um to the south one, where no pin lies below y = 1,359 um;
- its top 636 um below the lowest west pin (``clk``). The floorplan reads
  that pin from the pin list and stops if the SRAM, its halo and a
  clearance of 20 um would reach it.

The repeater rows that run across the die below and between the tile rows
start east of the SRAM's halo. Its Metal4 supply pins run east and west
in this orientation, so a macro grid of its own joins them to the core
grid's TopMetal1 stripes by stacked vias, where the flat SRAMs have Metal5
stripes of their own. The grid stage stops if any supply port of an SRAM
holds no via of its net.

Release 1.7 laid the SRAM flat (R0) at x = 20.16 to 723.0 um, y = 1,578.4
to 1,715.3 um, between the register block and the decoder. It then spanned
703 of the region's 780 um, and every net between the north of the region
and its south had to pass one of its ends.

Channel demand
--------------

The nets that crossed the SRAM's south edge (y = 1,578.36 um) in the
routed release 1.7 tops were counted from the routed DEFs
(``scripts/line_crossings.py``, layouts top-r17 and top160-r17):

.. list-table::
   :header-rows: 1

   * - Passage
     - Width between macros or edge (um)
     - Nets crossing, 140 MHz
     - Nets crossing, 160 MHz
   * - East end to ``u_tile3``
     - 57.0
     - 185
     - 204
   * - West end to the die edge
     - 20.2
     - 48
     - 65

In the east gap these were the feeder's nets into the upper west pins of
``u_tile3`` (offsets, slopes, heights and the bank, at 1,753 to 1,847 um,
level with the register block), their repair buffers, the tile clock feed,
the top's ``scan_in`` nets from the pins at x = 765 to 795 um with their
repeaters, and the command nets between the register block and the units
below the SRAM.

Only Metal2 and Metal4 run north and south. At their pitch of 0.48 um a
57 um gap holds 118 tracks on each. The grid's rail stacks of release 1.7,
as wide as the two TopMetal1 stripes over the gap, took 20 of them on
each layer, and after the global route's layer adjustments (Metal2 0.65,
Metal4 0.15, kept as they are) the gap offered 34 + 83 = 117 tracks.
Against 185 to 204 nets that is 158 to 174%, and global route ended
2,450 (140 MHz) and 2,870 (160 MHz) tracks over capacity, most of it at
the SRAM's east end and corners. Routing every such net at the adjusted capacity would
need a gap of at least 204 / (117 / 57) = 99 um before the cells in the
gap take their share of Metal2. A flat SRAM at the die edge leaves at most
780 - 20.16 - 702.83 = 57 um, and the outline and pins are fixed, so the
gap cannot be widened.

Upright, the SRAM takes 137 um of the region's width over its height and
leaves 780 - 189.29 - 8 - 8 = 575 um of rows east of it, 1,197 tracks on
each vertical layer. The rail stacks, now four cuts wide, take about four
tracks a layer under each of the 19 stripes there, which leaves about
1,345 tracks after the adjustments. North of 731 um the whole width is
open. No net has to pass an end of the SRAM, and the upper west pins of
``u_tile3`` are reached from the feeder across open rows.

Record input
------------

The record inputs keep 3.2 ns of the period outside the macro. Less the
0.2 ns of clock uncertainty and the register's setup of 0.35 ns at the
slow corner, that leaves 3.39 ns at 140 MHz and 2.50 ns at 160 MHz from
the pins to the queue's input register (``input_record``, 64 flops).
The placement puts that register beside the pins, at x = 0 to 80 um and
y = 1,400 to 1,590 um in top-ar and top160-h, and ``rec_ready``'s register
330 to 420 um east of its pin, without a guide; the record inputs keep
+0.681 ns (140 MHz) and +0.738 ns (160 MHz) in top-r18 and top160-r18.
The SRAM is written from it in the two cycles after a record is taken, so
the 900 to 1,600 um from the register to the SRAM's data pins take a whole
period. The read data
go from the SRAM's east face to the read register beside it and on to the
decoder.

Feeder registers and grid
-------------------------

The feeder's output registers stand beside the row pins of their tile,
in a strip along the tile column's west edge, where the placement puts
them. Each drives one pin and loads from the feeder's datapath, so it
costs the same wire anywhere along its way. Two free sites on each side
of these registers keep the strip below the density at which its Metal2
overflowed.

The core grid joins each Metal1 rail to the TopMetal1 stripes above it
by a stack of vias four cuts wide. A stack as wide as the 5 um stripe
blocked ten Metal2 and ten Metal4 tracks under every stripe, one in every
30 um, in the densest logic of the region. The sign-off command's drop
analysis puts at most 48.5 uA on one via of Via1 to Via4 (160 MHz,
top160-r18), 12.1 uA a cut, which keeps within the technology LEF's limit
of 0.4 for these layers read per cut in mA as well as per square micron of
cut (14.4 uA a cut). The sign-off command does not judge current density,
so ``make via-current`` reads its drop analysis against that limit.

Tile views
----------

The top times the tiles on their timing views, one for each corner, and
both its modes read the same view. Each view is written from the routed
tile in a session of its own from the tile's func constraints, with the
wires that OpenROAD extracts from the tile's DEF with the kit's rules,
as sign-off does. The scan flops check ``SCD`` without a condition on
``SCE``, so every ``scan_in`` bit keeps its setup and hold and every
``scan_out`` bit its clock-to-output with ``scan_en`` at 0, and the top's
``shift`` mode times the chains across the tile boundary.
