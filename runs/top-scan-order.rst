Top scan chains: crossing the tile column once
==============================================

Chains 0 to 31 of the top shift on ``clk`` and chain 8k+i passes through
chain i of tile k. Their ports are on the north edge, west half. The top's
own flops are cut into 32 bands by height, one band for each chain, and
chain 32 takes the 150 ``apb_clk`` flops.

Finding (top-j)
---------------

The first order ran each band from east to west and then into the tile.
A chain then crossed the tile column three times: from its input port to
the band's flops in the east column, from there to the west region, and
from the tile's east edge back to its output port. Of the 103 pins over
the slew limit in top-j, 33 lay on nets whose first load was a feeder
register at the tiles' west edges, where these chains landed, and 21 on
nets into ``scan_out`` ports.

Fix (top-k)
-----------

A chain that passes through a tile now takes its band's flops west of the
tile first, then the tile's chain, then the band's flops east of the tile,
whose last flop drives the output port through a buffer. Each chain crosses
the column once, inside its tile, and once more on its way back to the
north edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Order
     - Slew pins
     - WNS (ns)
   * - top-j
     - band east to west, then the tile
     - 103
     - +0.497
   * - top-k
     - west flops, tile, east flops
     - 51
     - +0.379

The stitch stage traces every chain from its input port through buffers,
scan inputs and tile chains, and stops if one does not reach its own
output port. In top-k each of chains 0 to 31 holds 231 or 232 top flops and
one tile chain, and chain 32 holds 150 flops
(``build/palmira_rast/reports/6_scan_stitch_chains.txt``). No chain ends on
a synchronizer's first stage (``*.meta$*``), and each holds flops of one
clock only.

Left open
---------

Shift-mode timing has not been looked at. The ``func`` constraints hold
``scan_en`` at 0, so the scan paths are only partly timed at this stage.
The chains have not been flushed in simulation.
