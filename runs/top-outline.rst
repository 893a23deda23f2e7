Top outline at the 465 um tile pitch
====================================

With 440 um tiles 25 um apart, the tile pitch is 465 um and the die
1,875.30 um tall. Each SRAM pair stands level with its tile, bank 1 (N) on
top and bank 0 (FS) below, so that merge slice k and its drain FIFO sit in
the 166.06 um channel between them. The east column is therefore no
longer widened for the slices. It is the two 8 um halos, the SRAM width
of 702.83 um, one more halo and a 60 um strip beside the east edge, which
holds the drain control at its middle and the buffers towards the bitmap
pins: 787.79 um in all.

.. list-table::
   :header-rows: 1

   * - Part
     - Width (um)
   * - West region
     - 780.00
   * - Tile column (tile-f)
     - 2,084.16
   * - East column
     - 787.79
   * - Die, snapped to the 0.48 um grid
     - 3,651.84

The die is 3,651.84 x 1,875.30 um, 6.85 mm2 and 1.95:1. In top-k it was
4,147.20 x 1,571.22 um and 2.64:1.

Merge channels (top-s)
----------------------

Each merge slice with its 15-word FIFO has 773 flops and about 64,000 um2
of cells. The channel holds 39 rows of 702.83 um after the halos, 103,611
um2. After the repairs it is 75 % full::

    channel_0    74.5 % (77195 of 103611 um2)
    channel_1    74.8 % (77544 of 103611 um2)
    channel_2    74.7 % (77391 of 103611 um2)
    channel_3    74.7 % (77379 of 103611 um2)

The estimate of about 50 % counted the whole 166 x 703 um of the channel
and the slice alone. The halos take 19 um of its height, and the repairs
add about 13,000 um2 to the slice.

In top-t the merge fences also took the strip east of each pair, away from
the drain. The channels then held 66 % to 73 %. The worst slack fell from
+0.646 ns to +0.452 ns, on a feeder path in the west region that the fences
do not touch, so the strip bought nothing that shows before routing. The
flow keeps the fences on the channels alone and leave the strip to the drain and
the bitmap buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Merge fences
     - Channel utilization
     - WNS (ns)
   * - top-s
     - channel
     - 74.5 % to 74.8 %
     - +0.646
   * - top-t
     - channel and strip
     - 66.3 % to 72.6 %
     - +0.452

Routing estimate
----------------

A global route of a copy of the top-s placement finds it routable, with
one crowded place::

    The design will route. A first detailed routing leaves 220 violations
    among 39108 nets ... The tightest area, (777.6, 1569.6) (806.4, 1598.4)
    um, asks for 136% of what detailed routing fills with ease; 0% of the
    die asks for over 100%

The place lies between the east end of the record-queue SRAM (x = 723 um)
and tile 3, where 41 um of rows carry the feeder's registers for tile 3
and its command nets.

Left open
---------

- The channels have not been routed, and at 75 % both SRAMs' pin edges
  face a full channel.
- The gap beside the queue SRAM is the most crowded place of the top. A
  wider west region or a queue SRAM further from the tiles would relieve
  it.
