Top placement: nets across the tile column
==========================================

Once the west units stayed west (top-m), 48 pins were still over the
1.0 ns slew limit. All lay on nets that cross the 2,057 um tile column,
which has no rows, so the repair could buffer them only at its two sides::

    load_slew4855/A   1.00   2.20   -1.20 (VIOLATED)
      u_drain.output_index[7] at (3600, 1862) to a buffer at (744, 1862)

At the placement estimate of 2.07 ohm and 0.17 fF a micron, 2.8 mm of wire
alone takes the slew past 2 ns, whatever drives it. Two kinds of nets
crossed:

- The scan chains. Their outputs were on the north edge over the west
  half, so every chain that ends behind a tile ran back across the
  column: 33 of the 48 pins.
- The functional crossings: the table result from merge slice 0 to the
  bridge, the bank releases and the drained count from the drain, and the
  clear status of the slices.

Fix (top-n)
-----------

- Repeater rows. Rows run across the whole die in the 25 um channels
  between the tile rows and along the die edges above and below the tiles,
  2 um clear of the macros: 18 rows. The placement tool's row cutting
  leaves none there at the 8 um halo.
- The outputs of chains 0 to 31 are on the north edge over the east
  column, where their last flops sit. Chain 32, all in the west region,
  keeps its output over the west half.

With these no pin is over the limit. The repairs put about 140 buffers into
the repeater rows. The crossing paths are slower than before, because each
now has its repeaters, and the first setup repair started from -3.35 ns::

    0 | ... |   -3.350 |     -318.6 |    469 | u_bridge.stripe_count[30]$_DFF_PN0_/D

That path runs from the drain's ``stripe_drained`` register through a
dozen repeaters, about 3.8 ns in top-r, into the 32-bit stripe counter of
the bridge. The repair closed it, with about 4,000 buffers in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Crossing nets
     - Slew pins
     - WNS (ns)
     - Cells
   * - top-m
     - no rows, scan outputs west
     - 48
     - +0.555
     - 34,619
   * - top-n
     - repeater rows, scan outputs east
     - 0
     - +0.320
     - 38,658

Left open
---------

- The repeater rows have the core grid's Metal1 rails and stacks to
  TopMetal1. Their routing and their IR drop at the workload have not been
  looked at.
- The clock tree will cross the column in the same rows.
