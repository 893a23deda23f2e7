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

Trees of the release layouts (tile-l, top-ae)
---------------------------------------------

The tile's tree of tile-l is that of tile-k. The top's tree changed with
the port repeaters of commit 8fd3264 (``runs/flat-timing.rst``). From
``make clock-report`` on the whole runs tile-l and top-ae:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow corner
     - fast corner
   * - Tile, port to registers: least, mean, most
     - 1.439, 1.499, 1.568 ns
     - 0.654, 0.682, 0.708 ns
   * - Top, port to own registers: least, mean, most
     - 2.687, 2.792, 2.904 ns
     - 1.190, 1.221, 1.252 ns
   * - Top clk port to tile clk pins
     - 1.369 to 1.393 ns, 10 levels
     - 0.621 to 0.639 ns
   * - Top clk port to any register, tiles included: least, mean, most
     - 2.687, 2.836, 2.942 ns
     - 1.190, 1.274, 1.339 ns
   * - Skew across the hierarchy, buffer levels
     - 0.256 ns, 17 to 19
     - 0.149 ns
   * - ``apb_clk``: least, most
     - 0.461, 0.469 ns, 3 levels
     - 0.195, 0.203 ns
   * - Hold buffers in the final layout (tile, top)
     - 309, 1,853
     -

Against top-ad the top's tree is 0.31 ns later at the slow corner
(2.942 against 2.631 ns to the slowest register) in two more levels. The
clock path to a bitmap output register shows where: the root has one more
single-fanout ``sg13g2_buf_16`` on the way from the pin, and the branch to
the east column passes ``sg13g2_buf_4`` and ``sg13g2_buf_2`` cells in the
middle of the tree, which balance it to the later tile pins (the builder's
own latency 1.459 to 2.948 ns against 1.163 to 2.636 ns with straight
repeater chains, trials top-ae3 and top-ae1). The repeater chains now run
10 um beside the tiles' west edges and in the channels between them, where
the trunk to the tile clock pins runs too; that they displace the trunk is
a likely cause, not shown. The top still meets its 3.5 ns aim with
2.942 ns.

What limits the tile's latency
------------------------------

The tile's clock pin stands on its west edge, level with the row commands,
and the tile is 2,084 um long. The builder roots its tree at the middle of
the registers' spread, so the clock first crosses 1,069 um to the middle in
two single-fanout trunk buffers (``sg13g2_buf_16`` at 10 um and 523 um),
and then spreads back out over up to 1,042 um in three branching levels.
Two leaf levels, the gate copy and the buffer that the builder puts behind
each copy for the leaves' slew aim follow (the slowest register of tile-k:
0.16 ns a trunk level, 0.17 and 0.18 ns at the leaves, 0.18 ns in the gate
copy and 0.18 ns behind it). Three changes to the tree were tried on
scratch copies of the tile-k placement, each judged at the tree stage by the
builder's own latency (late arrival, placement wires) and the first also
after routing, by ``scripts/clock_latency.tcl`` on a nominal extraction of
the routed scratch tile, against tile-k read the same way:

.. list-table::
   :header-rows: 1

   * - Trial
     - Why
     - Result
   * - Gate copies of at most 4 registers, trunk buffers 600 um apart
       (tile-k)
     - a gate's subtree spanned the tile, and the 160 um distance strung
       repeaters on the trunk
     - 2.887 to 1.568 ns at the slowest register (sign-off extraction);
       kept
   * - Trunk buffers 900 um apart (trial tile-d900; 1,200 and 1,600 um
       gave the same tree)
     - by its RC, a wire of 900 um on Metal4 costs some 20 ps against
       160 ps for a buffer
     - one level less (7 to 8), but the routed tile read 1.308 / 1.364 /
       1.459 ns (least / mean / most) against 1.307 / 1.366 / 1.423 ns for
       tile-k, skew 0.151 against 0.116 ns, and setup slack in the flow fell
       from +0.457 to +0.265 ns; not kept
   * - Slew aims at the leaves of 0.16 and 0.2 ns, and a load ratio of
       1.2 (trials tile-m16, tile-m20, tile-lr12; with 900 um also 0.8 and
       1.0)
     - a gate copy could then drive its four registers without the buffer
       behind it
     - 335 to 836 buffers in place of 996, and the builder's latest
       register at 1.577 to 1.712 ns against 1.681 ns. tile-lr12, the only
       gain, was routed: 1.136 / 1.250 / 1.406 ns against 1.307 / 1.366 /
       1.423 ns, so the slowest register gains 17 ps, while the skew rises
       from 0.116 to 0.270 ns and setup slack in the flow falls from
       +0.457 to +0.328 ns; not kept

What sets the figure is the way from the west-edge pin to the middle and
back out. A clock pin at the middle of the tile's north edge would take
about 1,000 um and two trunk levels off the tile's tree, and the top's
trunk would then have to carry the clock the same distance along the
channel between two tiles to reach it: the latency from the top's ``clk``
to the tile registers, which meets its 3.5 ns aim with 2.631 ns, would stay
about the same. That move changes the tile's pin map and both floorplans
and was not made. The tile's 1.5 ns aim stays open in ``signoff/pending``
at 1.568 ns.

Release 1.1 replaces the copies of four with copies of eight and redesigns
the enable and reset trees around them; its trees, their power and the
trials on the tile's latency are in ``clock-power.rst``.
