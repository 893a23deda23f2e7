Tile outline at 440 um
======================

The tile is as tall as one SRAM pair with its merge channel, so at the top
each pair stands level with its tile. The tile height was raised from
363.94 um to 440 um, which makes the channel 440 - 2 x 136.97 = 166.06 um.
The height is the one setting ``tile_height`` of the tile's floorplan
settings. The SRAM height is read from the macro's LEF, and the dose pins
are placed beside the channel from it. The width follows from the
synthesized area.

Width at 58 % of the die (tile-e)
---------------------------------

The first run took the width as (cell area + 14.5 um2 for each flop) /
(0.58 x 440 um), which gave 2,057.28 um. The core is smaller than the die,
though, because it holds 115 rows of 3.78 um (434.7 um) between the edge
margins. After the scan swap the core was 58.8 % full, and after the
repairs of detailed placement 61.3 %, which the floorplan check rejects::

    FAIL utilization: 61.3% of the core (547468 of 893465 um2), target 58 +/- 3

Width at 58 % of the core (tile-f)
----------------------------------

The width is now (cell area + 14.5 um2 for each flop) / (0.58 x row
height x rows), plus the two side margins of 0.96 um. For 475,650 um2 and
3,402 flops this gives 2,084.16 um. The core is 58.0 % full after the scan
swap and 60.5 % after detailed placement. Timing gained a little from the
wider rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Utilization after scan swap
     - Utilization placed
     - WNS (ns)
     - Hold (ns)
   * - tile-d
     - 2,487.36 x 363.94
     - 58.8 %
     - 61.6 %
     - +0.374
     - +0.281
   * - tile-e
     - 2,057.28 x 440.00
     - 58.8 %
     - 61.3 %
     - +0.674
     - +0.281
   * - tile-f
     - 2,084.16 x 440.00
     - 58.0 %
     - 60.5 %
     - +0.693
     - +0.280

The worst paths of tile-f run inside the edge units, from the stage-3 and
stage-5 registers into the first multiplies, at +0.69 ns. The routing
estimate of detailed placement finds the tile routable::

    The design will route. The tightest area, (446.4, 43.2) (475.2, 72.0) um,
    asks for 115% of what detailed routing fills with ease; 5% of the die
    asks for over 100%

Left open
---------

- The floorplan section of the specification still derives the width from
  the die height of 440 um, which gives the 2,057 um of tile-e.
- The timing views are again from the placed tile with ideal clocks.
