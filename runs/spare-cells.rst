Spare cells (tile-sp1, top-sp1, scratch)
========================================

Both levels get spare cells, so that a later fix can be made in the metal
layers alone. Stage ``9_spares`` (``flow/spares/place.tcl``, settings in
``flow/settings/<level>/spares.tcl``) runs after the row clones and before
the clock tree. It places clusters of tied-off cells on a regular grid over
the level's rows, on sites that are free, so that no design cell moves.

The figures below come from scratch runs on release 1.3's placement: the
stage ran on copies of the ``8_row_clones`` databases of tile-rel13 and
top-rel13 (the same DEFs bit for bit), in a scratch folder outside the
checkout. The section on release 1.4 gives that layout's counts.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - tile-sp1
     - Tile: the spare stage, then the clock tree, both routing stages,
       the routed ECO stage and the final views, with the renumbered
       scripts
   * - tile-sp0
     - Tile: the clock tree stage alone on the same database, without
       spares
   * - top-sp1
     - Top: the spare stage, then the clock tree stage
   * - top-sp0
     - Top: the clock tree stage alone, without spares
   * - top-sp3
     - Top: as top-sp1 without the clusters over the tile column
   * - tile-sp2
     - Release 1.3's routed tile (``12_eco`` of tile-rel13) with its fill
       taken out and the spare stage run on it, its tie nets not routed

Release 1.4 (tile-t, top-am, tile-u, top-ao)
--------------------------------------------

The stage ran unchanged in release 1.4's layout (commit f4bf933) and gave
the same counts as the scratch runs: 792 spare cells in 24 clusters in the
tile (10,059 um2, 1.11 % of the rows) and 1,161 in 35 clusters at the top
(14,960 um2, 0.73 %), with no design cell moved. The tile's utilization on
its own cells is 60.5 % after the spare stage (64.0 % routed), against the
target of 58 % at placement, which the floorplan check reads on the stage
before the spares. Both whole runs pass structure, equiv, rtl, constrained,
clocks, lvs, drc, antenna and routing with the spares in and no entry for
them (tile-t SIGNOFF PASS, top-am fails only its record check). The
positions of every cluster stand in ``reports/9_spares.txt`` of each level.
Release 1.4's final layout (tile-u, top-ao, commit 5c9fd6e) gives the same
counts, and both of its whole runs give SIGNOFF PASS with the spares in.

Clock gate and diodes (tile-sp4, top-sp4)
-----------------------------------------

Two kinds were added to the clusters after review findings C10 and C11.
Every grid cluster, whose flops are meant for ``clk``, also holds one
``sg13g2_slgcp_1``, the scan clock gate that synthesis uses, so that a fix
can gate a new group of registers. Its ``CLK``, ``GATE`` and ``SCE`` go to
the cluster's tie-low cells like every other spare input, and ``GCLK``
stays open, so the gate never pulses and is on no clock net. The two unit
clusters get no gate, because no ``apb_clk`` register is gated. Every
cluster also holds two ``sg13g2_antennanp``, because a metal-only fix
cannot add the diode that a long new net may need. A diode's ``A`` sits on
a tie-low net of its cluster, and the fix moves it onto the long net in the
metal layers. We tie the diodes as the stage ties every other spare input,
so that its own check (every spare input on a spare tie net) holds as it
is, and the sign-off checks below accept them. Diodes left open were not
tried.

Both kinds are placed ``FIRM`` and held by ``dont_touch`` like the other
spares, and are named as above, for example ``spare_x03_y01_clk_slgcp_1_0``
and ``spare_x03_y01_antennanp_1``. In the level's settings,
``spare_clock_gate`` and ``spare_diode`` name the cells,
``spare_clock_gates`` gives a cluster's gates by the clock of its flops
(``clk 1``), and ``spare_diodes`` its diodes (2). A grid cluster now
holds 36 cells and a unit cluster 38. The 56 input pins of a grid cluster
fill its seven tie-low cells exactly, and the 63 of a unit cluster fit in
its eight, so no tie cell was added. The mix and count tables under *Plan*
and *Results* stay those of release 1.4.

The clock tree stage copies every ``sg13g2_slgcp_1`` it finds as a design
gate. A spare gate has no output net, and the stage as it was before this
change stopped on it (``invalid command name "NULL"``, run on tile-sp4's
``9_spares`` database). The copy loop now leaves out every cell whose name
starts with the block's ``spare_prefix``. Nothing else in the stage
changed.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - tile-sp4
     - Tile: ``make tile`` with both additions, from the checkout's
       ``8_row_clones``
   * - top-sp4
     - Top: ``make top`` after tile-sp4. The tile's views changed, so the
       top was synthesized and placed anew
   * - tile-sp4r, top-sp4r
     - Stages ``9_spares`` to ``13_eco`` with the spare and tree stages as
       they were before this change, on the same ``8_row_clones``
       databases as tile-sp4 and top-sp4. tile-sp4r repeats the
       checkout's tile build (the same ``13_eco`` report)

.. list-table::
   :header-rows: 1

   * - Cell
     - Tile cells
     - Tile area (um2)
     - Top cells
     - Top area (um2)
   * - ``sg13g2_slgcp_1``
     - 24
     - 740.3
     - 33
     - 1,017.9
   * - ``sg13g2_antennanp``
     - 48
     - 261.3
     - 70
     - 381.0
   * - All spares, tile-sp4r and top-sp4r
     - 792
     - 10,059.0
     - 1,161
     - 14,959.7
   * - All spares, tile-sp4 and top-sp4
     - 864
     - 11,060.6
     - 1,264
     - 16,358.6

The spares now take 1.22 % of the tile's rows (1.11 % before) and 0.80 %
of the top's (0.73 %). Their typical leakage rises from 0.131 to 0.141 uW
in the tile and from 0.194 to 0.208 uW at the top.

.. list-table::
   :header-rows: 1

   * - After the stage
     - tile-sp4r
     - tile-sp4
     - top-sp4r
     - top-sp4
   * - ``clock gates:`` in the netlist, after copies (``10_cts``)
     - 82, 537
     - 82, 537
     - 116, 868
     - 116, 868
   * - ``clk`` sinks, tree buffers (``10_cts``)
     - 3,402, 574
     - 3,402, 575
     - 7,858, 3,206
     - 7,858, 3,183
   * - Latest ``clk`` latency, slow (ns)
     - 1.477
     - 1.399
     - 2.893
     - 3.133
   * - Setup, hold slack (ns, ``13_eco``)
     - +0.413, +0.087
     - +0.422, +0.095
     - +0.424, +0.080
     - +0.147, +0.071
   * - ``route_drc``, ``antennas`` (``13_eco``)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

At both levels the spare stage moved no design cell (``moved 0``, total
displacement 0.0), and ``check_placement`` was clean in every stage from
``9_spares`` on. A query of the routed databases found every spare still
there, ``FIRM`` and ``dont_touch``, on its own nets alone, with no pin on
a clock net and no clock at the ``CLK`` of a spare gate::

    tile-sp4  spares 864 status FIRM 864 dont_touch 864 signal_pins_on_nets 1512 foreign 0
    top-sp4   spares 1264 status FIRM 1264 dont_touch 1264 signal_pins_on_nets 2221 foreign 0

The timer does not list a spare gate's ``CLK`` among the unclocked
register pins, so the constraint check still counts 48 and 74 spare clock
pins tied low.

top-sp4 ends with 0.28 ns less setup slack than top-sp4r on the same
placement. Its worst path runs from the port ``bmp_ready`` to ``u_drain.credit[3]``,
whose budget counts from the mean register clock arrival, and its latest
``clk`` register comes 0.24 ns later. The spares take sites that the tree
builder and repair would use, and the builder's result moves between
placements, as noted under *Clock tree and routing*. Both levels close
with positive slack.

On tile-sp4::

    signoff run signoff/raster_tile.toml --only structure,equiv,lvs,antenna -j 4 \
      --out build/signoff/helper_spares_tile
    PASS  structure    6 of 6 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 25 s
    PASS  equiv        5 of 5 items passed, 30 s
    PASS  lvs          8 of 8 items passed, 235 s
    SIGNOFF PARTIAL raster_tile (not signed off): 4 passed

Structure found no unlisted latch, constant output, unread input or
undriven net or pin, equiv proved 3,402 of 3,402 registers, and LVS
compared 80,467 instances, 41,420 nets and 243 ports. A first run of the
same command, while the top's layout ran beside it, stopped LVS with
``magic exited with -15`` after 183 s. ``make scan-check-tile`` and
``make scan-check-top`` pass (8 and 33 chains), and
``scripts/check_fanout.py`` finds at most 8 loads on a register output in
each level's final DEF.

Not run with the additions: a whole sign-off run of either level, any
sign-off check of the top, flat timing, the X check, the IR check, DRC, a
metal-only fix that uses a spare gate or diode, and diodes left open.

Plan
----

Mix
~~~

A metal-only fix is normally a handful of gates and a few flops near the
fault, so every cluster holds a small set of each kind of gate. The flop is
``sg13g2_sdfrbp_1``, which has both ``Q`` and ``Q_N``, so a fix can take
either polarity without an inverter.

.. list-table::
   :header-rows: 1

   * - Cell
     - Grid cluster
     - Unit cluster (top)
   * - ``sg13g2_sdfrbp_1``
     - 2 (``clk``)
     - 4 (``apb_clk``)
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 4 each
     - 4 each
   * - ``sg13g2_mux2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_2``
     - 2 each
     - 2 each
   * - ``sg13g2_buf_8``
     - 1
     - 1
   * - ``sg13g2_tiehi`` (a spare constant one, no load)
     - 1
     - 1
   * - ``sg13g2_tielo`` (ties the inputs, at most 8 pins each)
     - 7
     - 8
   * - Total
     - 33
     - 36

Count
~~~~~

One cluster serves a fix of up to two flops and some twenty gates, and two
neighbouring clusters one of four flops and 46 gates. The common rule of 1
to 3 % of the design's cells gives 385 to 1,155 spare cells for the tile
(38,503 cells) and 392 to 1,175 for the top (39,182 cells, its tiles aside).
A grid that puts every point of the tile within about 200 um of a cluster
needs 24 clusters, or 792 cells (2.1 %). The top's rows are spread over
6.8 mm2, and its grid of 33 clusters plus two in the APB units comes to
1,161 cells (3.0 %), the top of the range.

Release 1.3's functional ECO took 96 registers and 392 gates in one unit.
A change of that size is a functional ECO with placement, and no share of
spares would cover it in one place, so it does not size the spares.

Grid
~~~~

- Tile: eight columns and three rows, one cluster at the middle of each
  260.3 x 144.9 um cell of the 2,082 x 435 um core.
- Top: five columns, 720 um apart from x = 390 um (the middle of the west
  region, three over the tile column, one in the merge channels), and nine
  rows half a tile pitch (232.47 um) apart from y = 7.7 um. Every other row
  runs along a channel between tiles or the band above or below them. A
  grid point over a tile has no free row within its 110 um reach and gets
  no cluster (12 of the 45 points).
- Top, APB units: one cluster at the median place of the cells of
  ``u_regs`` and one at that of ``u_bridge``, both in the north-west
  corner, with the ``apb_clk`` flops.

A cluster starts at its anchor, the free place for its flop nearest the
grid point, and its cells fill the free sites nearest the anchor. Free
sites are those of the rows that no cell, placement blockage, macro or
macro halo (8 um, the floorplan's) covers.

Names
~~~~~

Every spare instance and tie net starts with ``spare_``, the setting
``spare_prefix``, followed by the cluster (``x03_y01`` for the grid,
``u_regs`` for a unit), for example ``spare_x03_y01_nand2_1_2``,
``spare_u_regs_apb_clk_sdfrbp_1_0`` and the net ``spare_x03_y01_low_4``. A
flop's name carries the clock it is meant for.

Tie-off
~~~~~~~

Every input is tied to a tie-low cell of its own cluster, the flops'
``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` included, and every output
stays open. We tie ``RESET_B`` low rather than to its inactive level
because the flop is then held in reset: its state is known from power-up,
it never switches, and neither simulation nor the sign-off proofs see an
unknown register. The fix rewires ``RESET_B`` anyway, to the reset tree of
its clock. With the clock pin tied low, no spare is on a clock net, a scan
chain or a reset tree.

Every spare is placed ``FIRM`` and held by ``dont_touch``, with its tie
nets, through ``keep_tree_cells``, so that repair neither sizes nor removes
a spare nor buffers a tie net. A ``dont_touch`` spare flop does not stop
the tree builder here: the clock tree stage on the tile gave the same DEF
with and without it on the flops.

Results
-------

Counts, area and leakage
~~~~~~~~~~~~~~~~~~~~~~~~

From ``reports/9_spares.txt`` of tile-sp1 and top-sp1. Leakage is the
typical library's state average (``cell_leakage_power``). With every input
low a NAND2 leaks 49 pW against its average of 81 pW, so the figures are on
the high side.

.. list-table::
   :header-rows: 1

   * - Cell
     - Tile cells
     - Tile area (um2)
     - Top cells
     - Top area (um2)
   * - ``sg13g2_sdfrbp_1``
     - 48
     - 3,309.5
     - 74
     - 5,102.1
   * - ``sg13g2_nand2_1``
     - 96
     - 696.7
     - 140
     - 1,016.1
   * - ``sg13g2_nor2_1``
     - 96
     - 696.7
     - 140
     - 1,016.1
   * - ``sg13g2_inv_1``
     - 96
     - 522.5
     - 140
     - 762.0
   * - ``sg13g2_mux2_1``
     - 48
     - 870.9
     - 70
     - 1,270.1
   * - ``sg13g2_and2_1``
     - 48
     - 435.5
     - 70
     - 635.0
   * - ``sg13g2_or2_1``
     - 48
     - 435.5
     - 70
     - 635.0
   * - ``sg13g2_xor2_1``
     - 48
     - 696.7
     - 70
     - 1,016.1
   * - ``sg13g2_buf_2``
     - 48
     - 435.5
     - 70
     - 635.0
   * - ``sg13g2_buf_8``
     - 24
     - 566.1
     - 35
     - 825.6
   * - ``sg13g2_tiehi``
     - 24
     - 174.2
     - 35
     - 254.0
   * - ``sg13g2_tielo``
     - 168
     - 1,219.3
     - 247
     - 1,792.6
   * - Total
     - 792
     - 10,059.0
     - 1,161
     - 14,959.7

.. list-table::
   :header-rows: 1

   * - Level
     - Design cells (um2, utilization)
     - Spares (um2, share of the rows)
     - Spare leakage, typical
   * - Tile (tile-sp1)
     - 38,503 (548,127, 60.6 %)
     - 792 (10,059, 1.11 %)
     - 0.131 uW, 1.8 % of the tile's 7.40 uW (tile-rel13)
   * - Top (top-sp1)
     - 39,182 (814,979, 39.6 %)
     - 1,161 (14,960, 0.73 %)
     - 0.194 uW, 1.5 % of the top's own 13.0 uW (top-rel13)

The tile's utilization stays counted on the design's own cells, 60.6 %
against the 58 % target. With the spares it would read 61.7 %.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Cells
     - Flops
     - Area (um2)
   * - Tile core
     - 24
     - 792
     - 48 (``clk``)
     - 10,059.0
   * - Top, west region (column x00)
     - 9
     - 297
     - 18 (``clk``)
     - 3,772.1
   * - Top, channels and bands over the tile column (x01 to x03)
     - 15
     - 495
     - 30 (``clk``)
     - 6,286.9
   * - Top, east column (x04, merge channels and bands)
     - 9
     - 297
     - 18 (``clk``)
     - 3,772.1
   * - Top, ``u_regs`` and ``u_bridge``
     - 2
     - 72
     - 8 (``apb_clk``)
     - 1,128.6

Sampled every 10 um along every row, the nearest cluster anchor lies at
most 226 um away in the tile (174 um for 95 % of the points) and at most
548 um at the top (438 um for 95 %), x and y added. The top's farthest
points are the short rows between the west edge and the queue SRAM. A
cluster spreads over 30 to 69 um by 23 to 91 um in the tile, over two rows
and 55 to 69 um in the top's channels, and up to 129 um wide and 83 um tall
in the nearly full merge channels. Each cluster's anchor and spread are in ``reports/9_spares.txt``,
and every spare's place in ``reports/9_spares.csv``.

Checks of the stage
~~~~~~~~~~~~~~~~~~~

At both levels the legalizer moved no design cell (``moved 0``, total
displacement 0.0), ``check_placement`` was clean, no spare lies in a
macro's halo, every spare input is on a spare tie net that no design pin
shares, and ``all_registers -clock`` finds no spare under any clock. After
the clock tree, routing and the routed ECO stage of tile-sp1, all 792
spares were still there, ``FIRM`` and ``dont_touch``, on their own nets
alone::

    status FIRM 792 dont_touch 792 signal_pins_on_nets 1392 foreign 0
    spare registers clocked: 0

The clock tree stage counts the same sinks with and without spares (3,402
in the tile, 7,948 at the top), and at the top it prints::

    constraints: every endpoint is constrained and every register clocked (26 unread inputs, 74 spare clock pins tied low)

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The spares change what the tree builder and repair do, through the sites
that they take, although no spare is a sink. tile-sp0 and top-sp0 equal the
clock tree stage of release 1.3's build, so the difference is the spares'.

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - tile-sp0
     - tile-sp1
     - top-sp0
     - top-sp1
     - top-sp3
   * - Design cells
     - 39,502
     - 39,956
     - 41,545
     - 42,233
     - 43,169
   * - Tree buffers
     - 608
     - 670
     - 3,149
     - 3,219
     - 3,219
   * - Latest ``clk`` latency, slow (ns)
     - 1.799
     - 1.827
     - 3.080
     - 3.252
     - 3.260
   * - Setup slack (ns)
     - +0.585
     - +0.557
     - +0.069
     - +0.246
     - +0.257
   * - Hold slack (ns)
     - +0.036
     - +0.029
     - +0.041
     - +0.050
     - +0.052

The top's latest register came 0.17 ns later. Without the clusters over
the tile column (top-sp3) it is the same, so the channel clusters do not
cause it. The builder's result is known to move between placements (up to
0.1 ns in the tile, ``signoff/pending``), and the release 1.4 run must be
read against the clock report's aims.

tile-sp1 routed with no router violation and no antenna fault, and ended
the routed ECO stage with setup slack +0.480 ns and hold slack +0.086 ns
(tile-rel13: +0.337 and +0.105 ns).

Sign-off
--------

On tile-sp2, with a copy of ``signoff/raster_tile.toml`` whose files are
tile-sp2's DEF and release 1.3's synthesized netlist and GDS::

    signoff run SCRATCH/so_tile.toml --only structure,equiv,constrained,clocks \
      --out SCRATCH/so_tile -j 4
    PASS  structure    6 of 6 items passed, 14 s
    PASS  equiv        5 of 5 items passed, 48 s
    PASS  constrained  19 of 19 items passed, 126 s
    PASS  clocks       10 of 10 items passed, 126 s
    SIGNOFF PARTIAL so_tile (not signed off): 4 passed

Its netlist held all 792 spares. Structure found ``0 unlisted constant
outputs``, ``0 unlisted unread inputs`` and ``0 unlisted undriven nets and
pins``, equiv proved 3,402 of 3,402 registers (the spare flops, which drive
nothing, are not among them), constrained reported ``0 register clock
pins have no clock`` and ``0 endpoints are unconstrained``, and clocks
counted 3,402 clock pins on the tree in each mode.

On tile-sp1's routed layout (``so_tile_routed.toml``, the same copy with
tile-sp1's final DEF and GDS), with fifteen checks, every one passed::

    PASS  placement    3 of 3 items passed, 9 s
    PASS  structure    6 of 6 items passed, 16 s
    PASS  antenna      1 of 1 items passed, 23 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  electrical   19 of 19 items passed, 94 s
    PASS  slack        39 of 39 items passed, 94 s
    PASS  equiv        5 of 5 items passed, 139 s
    PASS  lvs          8 of 8 items passed, 280 s
    PASS  routing      6 of 6 items passed, 326 s
    PASS  rtl          6 of 6 items passed, 364 s
    PASS  constrained  19 of 19 items passed, 370 s
    PASS  clocks       10 of 10 items passed, 370 s
    PASS  gatesim      8 of 8 items passed, 645 s
    PASS  power        3 of 3 items passed, 645 s
    PASS  drc          3 of 3 items passed, 844 s
    SIGNOFF PARTIAL so_tile_routed (not signed off): 15 passed

The worst fanout was 8 of 8 and belongs to a design net, so the tie nets
of 8 pins keep within the limit. LVS compared 80,577 instances and 41,656
nets. The other notes concern the design, not the spares (rtl rests 709
of 10,250 points on random cycles, drc did not check density). The power check read
20.68 mW with 7.6 uW of leakage, against 20.77 mW and 7.40 uW in
tile-rel13. The layouts differ beyond the spares, so this is no spare
figure.

The sign-off command therefore needs no ``[[allow]]`` or other entry for
the spares. A later metal-only fix can be held to its start with an entry
such as the one below, in the level's configuration. No spare moves and no
cell is added, so no ``except`` is needed. ``logic`` and ``netlist``
cannot be kept, because the fix changes them::

    # FROZEN
    # A metal-only fix rewires spare cells of stage 9_spares. No cell is
    # added, moved or removed, and the base layers stay the release's.
    [frozen]
    start = "<the release's routed DEF, kept apart from build/>"
    keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
    reason = "metal-only fix on the spare cells of release 1.4"

    [[goal]]
    figure = "cells_added"
    max = 0

Flow changes beside the stage
-----------------------------

``flow/common.tcl`` changes in two places:

- ``report_stage`` counts the cells whose names start with the prefix that
  the block's string property ``spare_prefix`` holds (the spare stage sets
  it) apart from the design's. ``cells``, ``cell_area`` and
  ``utilization`` are the design's own, and two lines follow
  ``utilization`` where there are spares::

      spare_cells  792
      spare_area   10059 (1.11 % of the rows)

  A new proc ``spare_prefix`` reads the property, and returns an empty
  prefix for a database without spares, whose report is unchanged.
- ``check_constraints`` leaves the spare flops' clock pins out of
  ``check_setup``'s unclocked register pins, as it leaves out unread
  inputs, and counts them in its last line. Without this the stage and
  every later one stopped on ``There are 48 unclocked register/latch
  pins`` (OpenSTA lists a clock pin held by a tie cell as unclocked, which
  the sign-off command does not).

The project's own checks meet the spares in ``scripts/check_floorplan.py``.
On the scratch DEFs it gives ``FAIL scan/stitched: 48 scan flops are on no
chain`` (tile) and ``74`` (top), and on the tile ``FAIL utilization: 61.7%
of the core``, because it counts every scan flop and every cell. The tile
check reads ``8_row_clones``, which has no spares, but ``floorplan-top``
reads the top's final DEF and will fail until the check leaves cells with
the spare prefix out. ``scripts/check_fanout.py`` passes (at most 8 loads).

Not run
-------

- The top beyond its clock tree: no route and no sign-off run of a top with
  spares.
- A metal-only fix that uses a spare.
- The scan shift and X checks, flat timing, the IR check and the DRC
  density check with spares.
- The release 1.4 runs, whose figures replace these.
