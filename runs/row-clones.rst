Row-setup clones
================

The row setup fans out from the feeder's output registers at the top to
the four tiles, and inside each tile from the stage-1 input registers to
both edge units and every lane. The row clone stage (``8_row_clones``)
follows detailed placement at both levels. It reads the placed timing,
takes every register that matches the level's row-setup patterns, and
clones those whose worst slack is under 0.25 ns or that have more than 16
loads. A clone has the register's data, clock, reset and scan enable. The
register's buffer tree is removed, its loads are split at the median along
the wider side of their spread, and the clone stands at the middle of its
half and follows the register on its scan chain. The stage then legalizes,
buffers the new nets where they break a limit and times the level again.
It writes its record to ``raster_tile-row-clones.rst`` and
``palmira_rast-row-clones.rst``, whatever it cloned.

Results (tile-f, top-s)
-----------------------

No register needs a clone at the present slack. The RTL already registers
the height and edge fields once for each edge and once for the lanes, and
the detailed placement's repairs buffer every net to 8 loads.

.. list-table::
   :header-rows: 1

   * - Level
     - Pattern
     - Candidates
     - Loads
     - Least slack (ns)
     - Clones
   * - ``raster_tile``
     - ``stage1_*``
     - 194
     - 1 to 9
     - +0.708
     - 0
   * - ``palmira_rast``
     - ``u_feeder.g_tile*``
     - 704
     - 1 or 2
     - +4.720
     - 0

A feeder register at the top drives its tile's command pin alone, and the
buffer behind the pin inside the tile. The fanout rule holds on the placed
tile, whose registers drive at most 8 loads::

    PASS fanout: 3402 registers, at most 8 loads (u_right.stage3_near_shifted[21]$_DFF_P_/Q)

Trial at 0.80 ns (tile-g)
-------------------------

To see the stage clone, it ran on the tile-f placement in a scratch
folder with the slack threshold at 0.80 ns. It cloned 6 height registers.
Each clone's path gained slack, and the floorplan check (every flop on a
chain) and the fanout check passed on the result. The level's worst slack
fell from +0.693 ns to +0.652 ns on a path that the clones do not touch,
after the legalizer and the limit repair had moved and sized cells near
them.

.. list-table::
   :header-rows: 1

   * - Register
     - Loads before
     - Loads after
     - Slack before (ns)
     - Slack after (ns)
   * - ``stage1_left_height[0]``
     - 5
     - 2 + 3
     - 0.708
     - 0.739
   * - ``stage1_left_height[2]``
     - 4
     - 2 + 2
     - 0.711
     - 0.767
   * - ``stage1_right_height[2]``
     - 4
     - 2 + 2
     - 0.747
     - 0.808
   * - ``stage1_left_height[1]``
     - 7
     - 3 + 4
     - 0.756
     - 0.773
   * - ``stage1_right_height[1]``
     - 3
     - 1 + 2
     - 0.765
     - 0.789
   * - ``stage1_right_height[0]``
     - 8
     - 4 + 4
     - 0.794
     - 0.934

Left open
---------

- A netlist with clones did not prove equal to the RTL in one job of the
  equivalence checker: after 5 minutes it found no relation between the
  registers, because a clone may power up apart from its register. Before
  the stage clones in the flow, the proof needs the clones joined and a
  second job between the joined and the cloned netlist.
- The sign-off RTL check has not been run on a netlist with clones.
- Hold after cloning is not judged before the clock tree.

Routed runs
-----------

No row-setup register was cloned at placement in the routed runs either
(tile-j, top-ac), so the clone record has no routed slack to add. The
worst routed setup slack of each level is +0.612 ns (tile) and +0.266 ns
(top) at sign-off, which leaves the row-setup registers without a reason to
clone.
