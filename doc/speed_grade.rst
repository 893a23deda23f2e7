160 MHz speed grade
===================

A derivative of the writer runs the compute clock of its stripe channels at
160 MHz (6.25 ns). At 16 pixels a cycle a channel's pixel rate rises from
2.24 to 2.56 Gpixel/s. The block gets a 160 MHz grade beside the 140 MHz
grade, with the same function, tile latency, outline and top pins, so that
the chip's floorplan takes either grade. Both grades are laid out and signed
off from one ``rtl/``.

Only ``clk`` in ``func`` changes. The APB clock (20 ns), scan shift (40 ns),
the uncertainties (0.2 ns setup, 50 ps hold), the 5% derates and the port
budgets in ns are those of the 140 MHz grade.

Levels and files
----------------

.. list-table::
   :header-rows: 1

   * - Grade
     - Tile level
     - Top level
     - Constraints
     - Build folders
   * - 140 MHz
     - ``raster_tile``
     - ``palmira_rast``
     - ``constraints/raster_tile.func.sdc``, ``constraints/palmira_rast.{func,shift}.sdc``
     - ``build/raster_tile``, ``build/palmira_rast``, checks under ``build/``
   * - 160 MHz
     - ``raster_tile_160``
     - ``palmira_rast_160``
     - ``constraints/raster_tile_160.func.sdc``, ``constraints/palmira_rast_160.{func,shift}.sdc``
     - ``build/raster_tile_160``, ``build/palmira_rast_160``, checks under ``build/grade_160``

The modules keep their names (``raster_tile``, ``palmira_rast``) in both
grades. A grade's constraint file sets the period and reads the shared
mode files (``*.func_mode.sdc``, ``*.shift_mode.sdc``, ``*.common.sdc``).
The top's crossing bound is one functional ``clk`` period in both modes,
6.25 ns in the 160 MHz grade, which the locked limit of 6.25 ns on the
longest max delay holds. Each 160 MHz settings file in
``flow/settings/*_160`` reads the 140 MHz file and adds the grade's own
measures, so a change to the 140 MHz settings reaches both grades. The
design files ``designs/*_160.json`` are written by
``scripts/grade_designs.py``.

Budgets at 6.25 ns
------------------

The figures are for the slow corner. A scan flop's setup is about 0.32 ns and
its clock-to-output about 0.35 ns (``sg13g2_sdfrbpq``, top baseline path
reports).

.. list-table::
   :header-rows: 1

   * - Item
     - 140 MHz
     - 160 MHz
     - Basis
   * - Logic between registers
     - about 5.9 ns
     - about 5.0 ns
     - period less 0.2 ns uncertainty, clock-to-output and setup, then 5% derate
   * - SRAM read to register
     - 1.05 ns left
     - 0.16 ns left
     - 5.57 ns access with the derate (top baseline's worst path), 0.32 ns
       setup and 0.2 ns uncertainty, with the macro and its register
       clocked together
   * - Record input to first register
     - 3.74 ns
     - 2.85 ns
     - period less 3.2 ns and 0.2 ns uncertainty, from the mean clock arrival
   * - Register to bitmap output
     - 3.34 ns
     - 2.45 ns
     - period less 3.6 ns and 0.2 ns uncertainty, from the mean clock arrival
   * - ``bmp_ready`` to its first registers (stall count, drain credit)
     - 3.34 ns
     - 2.45 ns
     - period less 3.6 ns and 0.2 ns uncertainty, as the bitmap outputs
       (review finding G10)
   * - Register to ``rec_ready``
     - 3.74 ns
     - 2.85 ns
     - period less 3.2 ns and 0.2 ns uncertainty
   * - Tile input or output inside the tile
     - 2.66 ns
     - 2.30 ns
     - 40% of the period less uncertainty; the tile's ports are registered
   * - Feeder to tile input, at the top
     - 4.29 ns
     - 3.75 ns
     - 60% of the period outside the tile
   * - APB crossing bound
     - 7.142 ns
     - 6.25 ns
     - one ``clk`` period from the source register, clock latency ignored
   * - Reset in test mode
     - 3.2 + 3.0 ns
     - 3.2 + 3.0 ns
     - top share to the tile pin and tile share to its flops, within one
       period (6.2 of 6.25 ns)
   * - APB ports
     - 8 ns of 20 ns
     - 8 ns of 20 ns
     - unchanged

The SRAM read is the binding budget. The 0.16 ns left counts the clocks
as equal; the 5% derate on the parts of the tree that the macro and its
registers do not share takes about 0.14 ns more (review finding G1), so
the read has next to nothing left. Nothing but a register follows
``*_DOUT``, so the read can only gain by clocking the macro ahead of the
registers that take its data. The macro's input hold (up to 1.0 ns at the
slow corner) eases by the same amount, and its address and write data,
which had about 5 ns to spare at 140 MHz, lose it; only the read ports
whose data reach registers are moved, and by some 0.5 ns, well inside the
inputs' window (finding G2).

Power scales with the clock at equal energy per cycle, so the grade's aims
are release 1.6's energy per cycle plus 5%: 22.4 mW a tile and 151.5 mW for
the top with its four tiles. Static IR drop rises with the current. In
release 1.6 it was 0.066% of VDD in the tile and 0.065% at the top; the
0.130% that the first draft of this plan gave for the top is the sum of
the two levels (finding G8). At 160 MHz each level should stay under
0.08%, against 1.5% a level.

Targets
-------

The targets of the 160 MHz grade are those of the 140 MHz grade with
6.25 ns: SIGNOFF PASS for both levels, flat timing positive in both modes at
both corners, no tile register driving more than 16 loads after cloning
(the pins on the register's output net, a buffer counting as one, as
``scripts/check_fanout.py`` counts them; the clone record counts the pins
reached through buffers, finding G9),
static IR drop within 1.5% a level, clock latency at most 1.5 ns in the tile
and 3.5 ns to any register, skew across the hierarchy at most 0.256 ns, at
least 0.98 segments a cycle, and the outlines, top pins and tile LEF pins of
the 140 MHz grade. The top's global route has no aim of its own: release
1.6's route already ends with some 2,450 tracks over the layer
adjustments' reduced capacity beside the queue SRAM, and detailed routing
with no violation is the measure (finding G11).

The measures taken, with their figures before and after, are in
``runs/speed-grade.rst``.

Plan
----

- Lay out both levels with release 1.6's flow and only the period changed,
  and tabulate the worst paths by class at placement and at route.
- Close each class at its cause, judged at placement or global route:
  retiming that keeps the 14-cycle latency, clones from placed timing,
  placement guides, the clock tree's aims and skew, sizing, the merge path,
  and the long wires from the west region into the tiles and from the tiles
  to the east column.
- Change the RTL only for a path that a placed or routed report at 6.25 ns
  shows the layout cannot close. Such a change goes into both grades and
  keeps the latency and the interface.
- Keep the 140 MHz grade's layout unchanged: every measure of the 160 MHz
  grade is a setting of the 160 MHz levels, so that while ``rtl/`` is
  unchanged the 140 MHz grade's final DEFs equal release 1.6's.
