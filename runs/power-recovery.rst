Power recovery (release 1.6: tile-z, top-aq)
============================================

Release 1.6 lays out revision C from ``rtl/`` at both levels and uses the
new layout to recover the power that release 1.5's layouts spend beyond
need. The aims were at most 19.6 mW a tile and 132.0 mW for the top with
its four tiles, on the sustained workload at the typical corner, with every
target of release 1.5 still met. Both are met: the sign-off power check
gives 18.653 mW a tile and 126.269 mW for the top (runs tile-z and top-aq),
against 20.673 and 138.67 mW in release 1.5. ``make power-groups`` on the
same runs sums 18.653 and 126.128 mW (the tables below), against 20.673
and 138.667 mW on the baseline.

Nearly all of it comes from the clock network. A clock gate's copy and
every tree buffer ahead of the copies switch on every cycle, while the
subtree behind a copy switches only while its gate is open. Release 1.5
copied each gate until a copy clocked at most eight registers, so most of
the tree sat ahead of the copies. Copies of up to 48 registers move the
buffers behind the gates.

Baseline
--------

The tile of release 1.5's scripts is release 1.4's tile bit for bit (same
RTL and scripts, final DEF md5 ``d10a2e93``), so its baseline is tile-v.
The top of revision C laid out with release 1.5's scripts is top-ap. Its
sign-off run was stopped in its DRC check after the power check had run,
and ``make power-groups`` read its layout copy, parasitics and activity.
Top-ap lies within 0.01 % of eco-a (138.667 against 138.67 mW). Figures in
mW, typical corner, workload ``test=workload``. The top's column is its own
logic, with its four tiles and nine SRAMs under macros.

.. list-table::
   :header-rows: 1

   * - Group
     - Tile, tile-v
     - Tile, tile-z
     - Top, top-ap
     - Top, top-aq
   * - Total
     - 20.673
     - 18.653
     - 138.667
     - 126.128
   * - Clock network
     - 10.908
     - 9.036
     - 24.086
     - 19.836
   * - Tree buffers ahead of every gate
     - 2.342
     - 1.475
     - 8.978
     - 6.312
   * - Tree buffers behind a gate
     - 1.467
     - 1.857
     - 3.636
     - 4.045
   * - Clock gates
     - 0.198
     - 0.201
     - 0.329
     - 0.370
   * - Gate copies
     - 1.722
     - 0.331
     - 2.252
     - 0.209
   * - Registers' clock pins
     - 5.180
     - 5.172
     - 8.892
     - 8.900
   * - Other sequential power
     - 3.254
     - 3.263
     - 8.921
     - 8.889
   * - Logic
     - 6.510
     - 6.354
     - 2.091
     - 1.913
   * - of it setup-repair buffers
     - 1.201
     - 1.232
     - 0.395
     - 0.349
   * - of it design-rule repair buffers
     - 0.284
     - 0.297
     - 0.571
     - 0.619
   * - of it port buffers
     - 0.695
     - 0.719
     - 0.047
     - 0.064
   * - of it synthesized logic
     - 3.977
     - 4.002
     - 0.724
     - 0.721
   * - of it enable trees
     - 0.231
     - 0.089
     - 0.109
     - 0.018
   * - of it hold buffers
     - 0.121
     - 0.016
     - 0.245
     - 0.142
   * - Macros (tiles, SRAMs)
     - 0.000
     - 0.000
     - 103.568
     - 95.491
   * - Gates and copies
     - 82 + 455
     - 82 + 82
     - 116 + 752
     - 116 + 63
   * - Tree buffers (ahead of the gates)
     - 574 (122)
     - 716 (61)
     - 3,189 (508)
     - 1,607 (425)
   * - Hold buffers
     - 242
     - 28
     - 1,528
     - 669
   * - Clock levels
     - 7 to 7
     - 6 to 8
     - 3 to 16
     - 3 to 14

Measures
--------

Each measure was judged on routed trial layouts in scratch copies of the
flow, by ``make power-estimate`` and ``make tree-estimate`` on the routed
stage, before it went into the flow. The estimate reads placement
parasitics and the activity of the last sign-off run, and read 20.829 mW on
tile-v's layout against the sign-off 20.673 mW. Latency is at the slow
corner from the placement (least, mean, most).

**Clock gate copies.** The tile copied its 82 gates into 455 copies of at
most eight registers within 200 um. At the top each of the 752 copies of
eight got a buffer and two leaves of four, because the top's leaves took six
sinks to leave room for the SRAM clock pins: 2,681 of the top's 3,189 tree
buffers stood behind the gates.

.. list-table::
   :header-rows: 1

   * - Trial
     - Copies (registers, span)
     - Gates after copies
     - Estimate (mW)
     - Latency (ns)
   * - tile-v layout
     - 8, 200 um
     - 537
     - 20.829
     - 1.286, 1.335, 1.377
   * - tile-w5
     - 16, 400 um
     - 307
     - 20.100
     - 1.369, 1.434, 1.499
   * - tile-w7
     - 24, 500 um
     - 228
     - 19.680
     - 1.273, 1.328, 1.395
   * - tile-w6
     - 32, 600 um
     - 207
     - 19.616
     - 1.319, 1.365, 1.416
   * - tile-w12 (kept)
     - 48, 700 um
     - 164
     - 18.885
     - 1.331, 1.379, 1.411
   * - tile-w8
     - 64, 800 um
     - 138
     - 18.845
     - 1.356, 1.393, 1.456
   * - tile-w10
     - 128, 1,200 um
     - 99
     - 18.498
     - 1.383, 1.455, 1.507

Copies of 16 within 200 um (tile-w4) were held by their span to 423 gates
and saved only 0.12 mW. From 48 registers on the saving flattens while the
latency rises, so we kept 48 within 700 um at both levels, with leaves of
eight at the top. At the top (trial top-ap2, release 1.5's tile) the tree
fell from 3,189 to 1,553 buffers and the estimate from 139.48 to 135.34 mW.
Leaves of eight with copies of eight alone (top-ap1) gave 138.58 mW. The
SRAM clock pins still find leaves with room.

**Hold.** Release 1.5's hold repair also padded ends that already met the
margin. The tile's 242 hold buffers of tile-v sat between its row inputs
and their first registers (191, ``row_left_offset``, ``row_left_inverse``
and ``row_left_slope``), on ``scan_in`` (17) and before outputs (20),
``make hold-table HOLD_TABLE_NETLIST=build/raster_tile/final.v``. The
top's sat ahead of the SRAM inputs, whose hold at the slow corner needs up
to 1.0 ns, on ``bmp_data`` and before merge-slice registers. The repair now
pads only the ends that miss the margin (``tools/hooks/hold_repair.tcl``),
at every stage, with the slow and fast corners loaded together. It times
``func`` alone, where the constraints hold ``scan_en`` at 0, so ``shift``
is not repaired by mode, and the sign-off run judges it. The tile needs
28 hold buffers and the top 669 (1,528 in top-ap), and
sign-off hold is +0.073 ns in the tile and +0.099 ns at the top (fast
corner, against +0.118 and +0.089 ns), and +0.041 ns in flat timing
(against +0.066 ns), from the feeder into ``u_tile3``'s first registers,
which the tile no longer pads beyond their own budget.

The tile's hold buffers by the kind of end they serve, from ``make
hold-table HOLD_TABLE_NETLIST=build/raster_tile/final.v`` (buffers, and
ends served). In both layouts every padded end is a gated register or an
output port.

.. list-table::
   :header-rows: 1

   * - End
     - tile-v
     - tile-z
   * - Register data inputs
     - 199 (73 ends), 191 of them from the ports ``row_left_offset``,
       ``row_left_inverse`` and ``row_left_slope``
     - 26 (15 ends), all from ``row_left_offset`` and ``row_left_slope``
   * - Scan inputs
     - 23 (13 ends)
     - 2 (1 end), from ``scan_in``
   * - Output ports (``dose_data``, ``scan_out`` and others)
     - 20 (22 ends)
     - 0

The row inputs come from the top's feeder with a hold budget of 0 ns at
the tile's pins, which the tile met with 0.03 ns of repair margin and more
in hand. Padding only the ends that miss the margin leaves 28 buffers, and
the rest of those paths rely on the budget alone.

**Sizing and repair buffers (not kept).** Three trials on the tile left
the logic as it was:

- setup repair on failing paths only, with power recovery at global route
  (tile-w1): 21.065 mW estimated, more than the base, because the flow's
  repair before routing sizes every cell for slack and area together;
- power recovery of all spare slack at global route and on the routed
  wires (tile-w2): 20.775 mW, 0.05 mW saved, with setup slack down to
  +0.021 ns, under the 0.05 ns margin;
- slack given for area and power in placement (tile-w3): 20.947 mW.

The logic is mostly ``buf_1`` and ``inv_1`` already, and its power is in
the wires that the data toggle. The repair buffers that no limit needs are
not told apart from the others by any of these runs.

**Tile clock feed.** The top's feed aimed with a window of the tile's
register latency taken from flat timing of an earlier trial (1.098 to
1.196 ns) and scaled by a ratio of two extractions measured on another
layout (1.07). Now the routed tile writes its window from its clock pin on
this flow's own extraction, behind a ``buf_8`` (``13_eco_clock_window.txt``,
1.053 to 1.167 ns in tile-z), and the tree stage and the trim read it from
the same build, so both sides scale alike at sign-off and no ratio is
needed. The review (P2, P3) found three faults of the first trials:

- the window counted the driver's own delay, which the top already times;
- the trim could end a pin's feed with a ``buf_2``, behind which the tile's
  registers lie about 0.07 ns later than behind a ``buf_8``;
- with copies of 48 the top's tree got faster and the ``buf_8`` feed took
  1.07 ns from the port, so it was tapped at the port and came 0.085 ns
  late (top-ap5).

The window now counts from the pin's first load, the trim uses ``buf_16``
and ``buf_8`` only, and the feed's repeaters are ``buf_16``. In the next
trial (top-ap6) ``u_tile2`` and ``u_tile3`` still came 0.09 ns late: the
last leg to ``u_tile3`` climbs beside the queue SRAM through a gap of
49 um that the feeder's nets fill, and the router took it round the SRAM's
west end, 1.5 mm out of its way (0.33 ns at the slow corner, ``tile_feed_
node_1_1_net``). The feed's nets now route first, within a quarter of their
shortest length (``priority_nets``), and so do the nets of the scan
outputs' own buffers, which repair may not touch: in a first build of
top-aq the one beside the queue SRAM went round it as well and reached
1.03 ns of slew at sign-off. In top-aq every tile pin came 0.11 ns early
and one ``buf_8`` brought each to within 0.025 ns of its aim of 1.188 ns
(1.163 to 1.194 ns). The tree stage's feed is still tapped at the root,
0.146 ns short of its early aim, so the routed top's margin for a trim is
what the routes leave. The clock report reads the tile pins at 1.241 to
1.293 ns on the sign-off extraction and the skew across the hierarchy at
0.233 ns (slow), under the 0.256 ns aim.

**West region wedge.** The column of cells along the tile column's west
edge holds the feeder's output registers for ``u_tile0`` and ``u_tile1``
(152 and 37 of them below y = 600 um) and the repair buffers on their nets.
Each register drives one row pin on its tile's west edge and loads from
sources near y = 951 um, so it costs the same wire anywhere along its way,
and placement puts it in the free rows beside its pin. The region's guide
covers the whole west region and is taken away after global placement, and
the row clone stage cloned none of these registers. The south-west stays
empty because no pin of the top below y = 1,400 um pulls cells there but
``clk``. The nets between the feeder and the row pins take 318 of 2,320 mm
of routed signal wire, 13 % above their shortest length, and switch
0.154 mW. Two fixes were tried and taken back: routability-driven placement
(top-wedge1) removed the wedge but took 16 % more wire and 2.8 mW more clock
power, and per-tile register strips (top-wedge2) moved the wire to the
registers' other side and left +0.101 ns of setup. The wedge costs no
measurable power, so it stays.

Cells by class
--------------

From ``make power-groups`` (count and cell area in um2; physical cells are
fill, decap and antenna diodes).

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, tile-v
     - Tile, tile-z
     - Top, top-ap
     - Top, top-aq
   * - Tree buffers ahead of the gates
     - 122, 2,221
     - 61, 1,762
     - 508, 10,999
     - 425, 8,901
   * - Tree buffers behind a gate
     - 452, 7,455
     - 655, 8,158
     - 2,681, 26,169
     - 1,182, 21,441
   * - Clock gates
     - 82, 2,529
     - 82, 2,529
     - 116, 3,578
     - 116, 3,578
   * - Gate copies
     - 455, 14,034
     - 82, 2,529
     - 752, 23,195
     - 63, 1,943
   * - Registers
     - 3,450, 219,628
     - 3,450, 219,580
     - 8,114, 516,119
     - 8,114, 515,961
   * - Enable-tree buffers
     - 83, 2,241
     - 26, 653
     - 154, 2,972
     - 30, 261
   * - Hold buffers
     - 242, 1,756
     - 28, 203
     - 1,528, 19,429
     - 669, 9,985
   * - Setup-repair buffers
     - 3,234, 22,246
     - 3,249, 22,428
     - 2,649, 20,336
     - 2,109, 16,286
   * - Design-rule repair buffers
     - 983, 7,577
     - 927, 7,071
     - 3,846, 31,542
     - 4,102, 33,757
   * - Port buffers
     - 230, 1,920
     - 230, 2,302
     - 321, 4,077
     - 321, 3,968
   * - Reset-tree cells
     - 150, 2,566
     - 150, 2,566
     - 135, 3,830
     - 133, 3,740
   * - Spare cells (without spare flops)
     - 744, 6,750
     - 816, 7,751
     - 1,087, 9,858
     - 1,190, 11,256
   * - Tie cells
     - 2, 14
     - 2, 14
     - 3,269, 23,725
     - 3,266, 23,703
   * - Synthesized logic
     - 31,022, 298,578
     - 31,134, 298,592
     - 19,254, 188,297
     - 18,917, 184,642
   * - Physical cells
     - 39,214, 315,635
     - 40,441, 329,011
     - 93,296, 1,171,486
     - 98,915, 1,216,187
   * - Standard cells without physical cells
     - 41,251, 589,515
     - 40,892, 576,139
     - 44,414, 884,124
     - 40,637, 839,423

Targets
-------

Every target of release 1.5 still holds, with no limit, uncertainty,
derate or port budget changed (``constraints/`` and ``signoff/`` hold the
same figures), on the runs of record tile-z and top-aq and the project's
checks on them.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.5 (tile-v, eco-a)
     - Release 1.6 (tile-z, top-aq)
   * - Power, tile and top with its tiles (aims 19.6 and 132.0 mW)
     - 20.673, 138.67 mW
     - 18.653, 126.269 mW
   * - Setup slack, tile and top, worst mode and corner
     - +0.208, +0.272 ns
     - +0.307, +0.523 ns
   * - Hold slack, tile and top
     - +0.118, +0.089 ns
     - +0.073, +0.099 ns
   * - Flat timing, setup and hold
     - +0.075, +0.066 ns
     - +0.340, +0.041 ns
   * - Slew, capacitance and fanout limits
     - met
     - met (electrical group, ``make`` fanout checks)
   * - Clock latency, tile and every register (aims 1.5 and 3.5 ns)
     - 1.278, 2.735 ns
     - 1.348, 2.559 ns
   * - Skew across the hierarchy, slow (aim 0.256 ns)
     - 0.204 ns
     - 0.233 ns
   * - Static IR drop, both levels, VDD
     - 0.140 %
     - 0.130 %
   * - Outline and top pins
     - 3,651.84 x 1,875.30 um, release 1.3's pins
     - the same (``make lef-pins``)
   * - Hold buffers, tile and top
     - 242, 952
     - 28, 669
   * - Standard cell area without fill, tile and top (sign-off)
     - 589,537, 881,309 um2 (top: top-ao)
     - 576,177, 844,692 um2

The timed endpoints fell from 16,642 to 15,896 in the tile, two checked
pins for each of the 373 gate copies that the tile no longer has.

Not run or not met
------------------

- The sizing measures of the issue's kind (power recovery of positive
  slack, removal of repair buffers that no limit needs) saved nothing that
  counts and were not kept. No trial told the repair buffers that a limit
  needs from the others.
- The trials were judged by estimates on placement parasitics. Only tile-x
  (copies alone), tile-y (with the hold repair and the spares), tile-z and
  top-aq had whole sign-off runs. Top-ap's run was stopped in DRC.
- Inferred clock gates for the top's 1,400 registers with an enable were
  not tried: they change the netlist against the RTL in every check and the
  scan paths through their gates.
