Clock and reset trees (tile-k, top-ad)
======================================

Up to tile-j and top-ac the tree builder ran with a buffer distance of
160 um and the clock gates as synthesized. Each pipeline stage gate of the
tile and each entry gate of the top clocks registers across the whole
block, so the builder hung a subtree of three or four levels behind one
gate cell, spanning up to 2 mm, and balanced every other branch to it. The
160 um distance strung repeaters every 160 um on the trunk. The top tree
then had to wait for the tiles' own 2.9 ns, and reached 7.16 ns in up to
55 levels.

The flow now copies every clock gate until a copy clocks at most four
registers that lie together (82 gates become 850 in the tile, 116 become
1,708 at the top), builds the tree with trunk buffers up to 600 um apart,
and gives the enable of each copied gate a tree of its own. Resets get
designed trees as well: the buffers and inverters that synthesis and repair
strung behind each reset source are replaced by clusters of eight under
strong buffers, with repeaters every 500 um and a strong root buffer.

Figures from ``make clock-report`` on the whole sign-off runs, slow corner,
``clk``, func mode (latency is the midpoint of early and late arrival):

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-j, top-ac
     - tile-k, top-ad
   * - Tile, port to registers: least, mean, most
     - 2.752, 2.795, 2.887 ns
     - 1.439, 1.499, 1.568 ns
   * - Tile skew, buffer levels
     - 0.135 ns, 22 to 26
     - 0.129 ns, 7 to 9
   * - Top, port to own registers: most
     - 6.950 ns
     - 2.479 ns
   * - Top clk port to tile clk pins
     - 4.02 to 4.05 ns, 33 levels
     - 1.01 to 1.08 ns, 8 levels
   * - Top clk port to any register, tiles included: least, mean, most
     - 6.743, 6.826, 6.950 ns
     - 2.291, 2.476, 2.631 ns
   * - Skew across the hierarchy, buffer levels
     - 0.207 ns, 53 to 59
     - 0.340 ns, 15 to 17
   * - ``apb_clk``, most
     - 0.468 ns, 3 levels
     - 0.422 ns, 3 levels
   * - Hold buffers in the final layout (tile, top)
     - 1,306, about 5,900
     - 309, 1,747
   * - ``rst_n`` in test mode, port to tile flops (flat)
     - 4.08 + 4.97 ns, -2.152 ns slack
     - +0.602 ns slack

The top meets its aim of 3.5 ns from ``clk`` to any register. The tile
misses its aim of 1.5 ns by 68 ps at the slowest register: five trunk
levels cross the 2,084 um tile, and a gate copy and up to two leaf cells
follow under the fanout limit of 8. That stays in ``signoff/pending``.

The tile's cells fall from 41,956 to 41,470, since far fewer hold buffers
are needed. Power on the workload rises, because each gate copy switches
its own clock load: from 19.2 to 23.4 mW for a tile and from 130.9 to
154.0 mW for the top with its tiles (sign-off power check, tile-k and
top-ad). Both whole runs give SIGNOFF PASS.
