Layout runs
===========

These are the runs of the flow in ``flow/``, on the RTL and constraints as
they stood at each run. Up to the row clones, timing is at the slow corner
(``sg13g2_stdcell_slow_1p08V_125C``) in the ``func`` mode of the
constraints, with scan flops and clock gates in the netlist, 5 % derates,
0.2 ns setup uncertainty and ideal clocks, and hold is given for
information only. From the clock tree on, clocks are propagated, setup is
at the slow corner and hold at the slow and the fast corner together, and
from detailed routing on the wires are extracted. Runs named ``tile-*``
are of ``raster_tile``, runs named ``top-*`` are of ``palmira_rast`` on the
tile abstract of the time.

The columns are read from ``build/<level>/reports/<stage>.txt`` of the
last stage reached, and the stage logs:

- Cells are the standard cells, buffers included and fill cells left out.
- Area is their cell area in um2, utilization is that area over the row
  area (rows under and around macros are cut).
- Overflow is the global placer's final density overflow up to the row
  clones. For a routed run it is the global router's overflow in tracks.
  At the top it counts tracks over the reduced capacity of the layer
  adjustments, on gcell edges that all still have free tracks.
- DRC counts what ``check_placement`` finds, and for a routed run the
  router's violations after the last detailed route.
- Slew counts the pins over the 1.0 ns transition limit of the
  constraints, for a routed run as the sign-off command's electrical group
  reads them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Slew
     - Cells
     - Area (um2)
     - Util.
   * - tile-a
     - detailed placement
     - +0.592
     - 0
     - +0.194
     - 0.099
     - 0
     - 0
     - 38,188
     - 546,985
     - 61.0 %
   * - tile-b
     - detailed placement
     - -0.844
     - -0.844
     - +0.123
     - not read
     - 0
     - not read
     - 38,489
     - 547,085
     - 61.3 %
   * - tile-c
     - detailed placement
     - +0.626
     - 0
     - +0.193
     - not read
     - 0
     - 0
     - 38,637
     - 546,855
     - 61.3 %
   * - tile-d
     - tile abstract
     - +0.374
     - 0
     - +0.281
     - 0.098
     - 0
     - 0
     - 38,683
     - 549,553
     - 61.6 %
   * - tile-e
     - detailed placement
     - +0.674
     - 0
     - +0.281
     - 0.099
     - 0
     - 0
     - 38,708
     - 547,468
     - 61.3 %
   * - tile-f
     - row clones
     - +0.693
     - 0
     - +0.280
     - 0.099
     - 0
     - 0
     - 38,566
     - 547,531
     - 60.5 %
   * - tile-g
     - row clones (trial)
     - +0.652
     - 0
     - +0.280
     - 0.099
     - 0
     - 0
     - 38,588
     - 548,047
     - 60.5 %
   * - tile-h
     - routed ECO
     - +0.366
     - 0
     - +0.118
     - 0
     - 0
     - 34
     - 41,730
     - 581,463
     - 64.2 %
   * - tile-i
     - routed ECO
     - +0.434
     - 0
     - +0.118
     - 0
     - 0
     - 4
     - 41,955
     - 585,543
     - 64.7 %
   * - tile-j
     - routed ECO
     - +0.434
     - 0
     - +0.118
     - 0
     - 0
     - 0
     - 41,956
     - 585,559
     - 64.7 %
   * - top-a
     - detailed placement
     - -7.770
     - -204.8
     - -0.425
     - 0.099
     - 0
     - not read
     - 37,386
     - 775,190
     - 57.7 %
   * - top-b
     - detailed placement
     - -106.601
     - -50,622.7
     - -0.427
     - not read
     - 0
     - not read
     - 46,334
     - 946,698
     - 61.9 %
   * - top-c
     - detailed placement
     - -4.126
     - -10.160
     - -0.461
     - not read
     - 0
     - not read
     - 35,651
     - 755,493
     - 49.4 %
   * - top-d
     - detailed placement
     - -2.152
     - -24.290
     - -0.490
     - not read
     - 0
     - not read
     - 36,091
     - 760,473
     - 49.7 %
   * - top-e
     - detailed placement
     - +0.287
     - 0
     - -0.477
     - not read
     - 0
     - not read
     - 34,793
     - 743,601
     - 48.6 %
   * - top-f
     - detailed placement
     - -0.475
     - -3.364
     - -0.526
     - not read
     - 0
     - 398
     - 35,085
     - 748,010
     - 48.9 %
   * - top-g
     - detailed placement
     - +0.137
     - 0
     - -0.503
     - not read
     - 0
     - 380
     - 34,397
     - 737,897
     - 48.2 %
   * - top-h
     - detailed placement
     - +0.386
     - 0
     - -0.488
     - not read
     - 0
     - 212
     - 34,099
     - 731,510
     - 47.8 %
   * - top-i
     - detailed placement
     - +0.466
     - 0
     - -0.488
     - not read
     - 0
     - 185
     - 33,667
     - 728,607
     - 47.6 %
   * - top-j
     - detailed placement
     - +0.497
     - 0
     - -0.497
     - not read
     - 0
     - 103
     - 32,998
     - 717,399
     - 46.9 %
   * - top-k
     - detailed placement
     - +0.379
     - 0
     - -0.497
     - 0.034
     - 0
     - 51
     - 32,950
     - 713,529
     - 46.6 %
   * - top-l
     - detailed placement
     - +0.163
     - 0
     - -0.494
     - 0.029
     - 0
     - 110
     - 34,332
     - 747,491
     - 40.1 %
   * - top-m
     - detailed placement
     - +0.555
     - 0
     - -0.469
     - 0.030
     - 0
     - 48
     - 34,619
     - 754,186
     - 40.5 %
   * - top-n
     - detailed placement
     - +0.320
     - 0
     - -0.473
     - 0.030
     - 0
     - 0
     - 38,658
     - 801,994
     - 39.0 %
   * - top-o
     - detailed placement
     - -2.695
     - -669.3
     - -0.381
     - 0.039
     - 0
     - 0
     - 47,204
     - 926,193
     - 45.1 %
   * - top-p
     - detailed placement
     - +0.639
     - 0
     - -0.442
     - 0.029
     - 0
     - 0
     - 38,331
     - 799,951
     - 39.0 %
   * - top-q
     - detailed placement
     - -4.260
     - -750.6
     - -0.448
     - 0.029
     - 0
     - 0
     - 37,281
     - 790,545
     - 38.5 %
   * - top-r
     - detailed placement
     - +0.601
     - 0
     - -0.457
     - 0.029
     - 0
     - 0
     - 38,466
     - 800,132
     - 39.0 %
   * - top-s
     - row clones
     - +0.646
     - 0
     - -0.473
     - 0.029
     - 0
     - 0
     - 38,486
     - 800,597
     - 38.9 %
   * - top-t
     - detailed placement
     - +0.452
     - 0
     - -0.499
     - 0.029
     - 0
     - 0
     - 38,436
     - 800,825
     - 39.0 %
   * - top-u
     - clock tree (stopped)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - top-v
     - routed ECO
     - +0.125
     - 0
     - +0.114
     - 1,612
     - 0
     - not read
     - 46,288
     - 859,730
     - 41.8 %
   * - top-w
     - routed ECO (GDS stopped)
     - +0.068
     - 0
     - +0.100
     - 1,421
     - 0
     - not read
     - 46,380
     - 870,377
     - 42.3 %
   * - top-x
     - routed ECO
     - +0.047
     - 0
     - +0.111
     - 1,638
     - 0
     - 0
     - 44,374
     - 855,334
     - 41.6 %
   * - top-y
     - routed ECO
     - +0.163
     - 0
     - +0.103
     - 1,706
     - 0
     - 0
     - 46,175
     - 870,446
     - 42.3 %
   * - top-z
     - routed ECO
     - +0.163
     - 0
     - +0.103
     - 1,706
     - 0
     - 0
     - 46,175
     - 870,453
     - 42.3 %
   * - top-aa
     - routed ECO
     - +0.163
     - 0
     - +0.103
     - 1,706
     - 0
     - 0
     - 46,175
     - 870,453
     - 42.3 %
   * - top-ab
     - routed ECO
     - +0.134
     - 0
     - +0.116
     - 1,376
     - 0
     - 0
     - 45,621
     - 862,172
     - 41.9 %
   * - top-ac
     - routed ECO
     - +0.188
     - 0
     - +0.115
     - 2,019
     - 0
     - 0
     - 46,124
     - 863,838
     - 42.0 %
   * - tile-k
     - routed ECO
     - +0.457
     - 0
     - +0.133
     - 1
     - 0
     - 0
     - 41,470
     - 595,773
     - 65.8 %
   * - top-ad
     - routed ECO
     - +0.233
     - 0
     - +0.111
     - 1,614
     - 0
     - 0
     - 44,437
     - 881,936
     - 42.9 %
   * - tile-l
     - routed ECO
     - +0.457
     - 0
     - +0.133
     - 1
     - 0
     - 0
     - 41,470
     - 595,773
     - 65.8 %
   * - top-ae
     - routed ECO
     - +0.319
     - 0
     - +0.107
     - 1,592
     - 0
     - 0
     - 46,697
     - 905,765
     - 44.1 %
   * - tile-n
     - routed ECO
     - +0.363
     - 0
     - +0.136
     - 11
     - 0
     - 0
     - 40,531
     - 579,577
     - 64.0 %
   * - top-af
     - routed ECO
     - +0.481
     - 0
     - +0.100
     - 1,210
     - 0
     - 0
     - 45,998
     - 872,676
     - 42.5 %
   * - tile-o
     - routed ECO
     - +0.397
     - 0
     - +0.095
     - 10
     - 0
     - 0
     - 40,337
     - 579,011
     - 64.0 %
   * - top-ag
     - routed ECO
     - +0.240
     - 0
     - +0.066
     - 2,393
     - 0
     - 0
     - 43,159
     - 855,185
     - 41.6 %
   * - tile-p
     - routed ECO
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - 40,231
     - 576,965
     - not kept
   * - top-ah
     - routed ECO
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - 43,656
     - not kept
     - not kept
   * - tile-q
     - routed ECO
     - +0.337
     - 0
     - +0.105
     - 14
     - 0
     - 0
     - 40,257
     - 578,218
     - 63.9 %
   * - top-ai
     - routed ECO
     - +0.280
     - 0
     - +0.075
     - not kept
     - 0
     - 0
     - 44,972
     - 865,561
     - not kept
   * - top-aj
     - routed ECO
     - +0.193
     - 0
     - +0.052
     - 613
     - 0
     - 0
     - 43,900
     - 861,655
     - 41.9 %
   * - top-ak
     - routed ECO
     - +0.231
     - 0
     - +0.058
     - 990
     - 0
     - 0
     - 43,934
     - 862,323
     - 41.9 %
   * - top-al
     - functional ECO
     - +0.231
     - 0
     - +0.058
     - see below
     - 0
     - 0
     - 44,801
     - 885,868
     - 43.1 %
   * - top-ao
     - routed ECO
     - +0.276
     - 0
     - +0.080
     - 143
     - 0
     - 0
     - 43,835
     - 866,349
     - 42.1 %
   * - eco-a
     - metal-only ECO
     - +0.276
     - 0
     - +0.093
     - see below
     - 0
     - 0
     - 43,835
     - 866,349
     - 42.1 %
   * - tile-z
     - routed ECO
     - +0.348
     - 0
     - +0.056
     - 9
     - 0
     - 0
     - 40,035
     - 565,117
     - 62.4 %
   * - top-aq
     - routed ECO
     - +0.429
     - 0
     - +0.031
     - 2,450
     - 0
     - 0
     - 40,341
     - 828,333
     - 40.3 %
   * - tile160-base
     - routed ECO
     - +0.343
     - 0
     - +0.049
     - 1
     - 0
     - 17
     - 40,234
     - 571,844
     - 63.2 %
   * - top160-base
     - routed ECO
     - -0.055
     - -1.055
     - +0.038
     - 1,939
     - 0
     - 0
     - 40,998
     - 835,972
     - 40.7 %
   * - tile160-e
     - routed ECO
     - +0.350
     - 0
     - +0.032
     - 7
     - 0
     - 0
     - 40,096
     - 570,021
     - 63.0 %
   * - top160-g
     - routed ECO
     - +0.094
     - 0
     - +0.031
     - 2,674
     - 0
     - 0
     - 42,182
     - 853,091
     - 41.5 %
   * - top-ar
     - routed ECO
     - +0.517
     - 0
     - +0.074
     - 11
     - 0
     - 0
     - 40,777
     - 831,823
     - 40.5 %
   * - top160-h
     - routed ECO
     - +0.252
     - 0
     - +0.072
     - 1
     - 0
     - 0
     - 41,834
     - 848,121
     - 41.3 %

Tile160-* and top160-* are layouts of the 160 MHz grade, ``raster_tile_160``
and ``palmira_rast_160`` (``speed-grade.rst``), laid out with ``make all
GRADE=160 THREADS=14``. Tile160-base and top160-base are the baseline,
release 1.6's flow with only the period changed (commit ``d1a8490``, with
the tile's outline held and scan tracing through delay cells added); their
slew column is the sign-off electrical group's. Tile160-e and top160-g are
the layouts of release 1.7's 160 MHz grade; the whole sign-off runs of
release 1.7 on them are tile160-r17 and top160-r17, and on the 140 MHz
grade's layouts, rebuilt bit for bit as tile-z and top-aq, tile-r17 and
top-r17 (``release-1.7.rst``). The other runs of the grade, tile160-a to
tile160-d and top160-a to top160-f with the trials top160-b1 and
top160-b2, were judged at the stage named in ``speed-grade.rst`` and are
not kept; tile160-r17a and top160-r17a were whole sign-off runs of
tile160-c and top160-e. The top's overflow is the global route's before
its repair, against the reduced capacity; in the 160 MHz grade the route
accepts it, and the detailed route closed clean.

Top-ar and top160-h are the tops of release 1.8, with the queue SRAM
upright in the west region's south-west corner (``west-region.rst``), on
the tiles of release 1.7 (tile-z and tile160-e, final DEFs equal by
digest). Their overflow is the global route's at the end of the stage,
after the repair and a whole route of the repaired netlist. The trials
between them and release 1.7, fp-a to fp-k2, were judged at the stage
named in ``west-region.rst`` and are not kept. The whole sign-off runs of
release 1.8 on them are top-r18 and top160-r18, with tile-r18 and
tile160-r18 on the tiles (``release-1.8.rst``).

The tile's die was 2,498.40 x 363.94 um in tile-a, 2,487.36 x 363.94 um
in tile-b to tile-d, 2,057.28 x 440.00 um in tile-e and 2,084.16 x
440.00 um from tile-f on. The top's die was 4,038.24 x 1,571.22 um in
top-a, 4,147.20 x 1,571.22 um in top-b to top-k, 3,624.96 x 1,875.30 um in
top-l to top-r and 3,651.84 x 1,875.30 um from top-s on. Run tile-g is a
trial of the row clone stage at a clone threshold of 0.80 ns in a scratch
folder, made to see the stage clone. Its figures are not those of the
flow's settings. From tile-h and top-u on, both levels are built with the
platform's technology and cell LEFs (``top-routing.rst``), and each run
rebuilt its level from the floorplan.

Tile-k and top-ad are built on the designed clock and reset trees
(``clock-trees.rst``) and, at the top, on the packed arrays of the queue and
the reciprocal (``top-rtl-check.rst``).

Tile-l and top-ae are built from commit 8fd3264, with strong repeaters on
long output nets and the hold reserve at the top's ``clk`` outputs
(``flat-timing.rst``); tile-l is the same layout as tile-k. Trials in
scratch folders, whose figures are not those of the flow's settings:
tile-d900 (trunk buffers 900 um apart), tile-m16, tile-m20 and tile-lr12
(slew aims at the clock tree's leaves), all on the tile-k placement
(``clock-trees.rst``); top-ae1 (straight repeater chains, the layout of a
stopped sign-off run), top-ae3 (repeater chains around macros, no hold
reserve), top-ae4 and top-ae5 (a hold reserve of 0.1 and 0.3 ns with the
wrong sign) and top-ae6, the layout of top-ae (``flat-timing.rst``).

Tile-n to tile-q and top-af to top-aj redesign the clock gate copies, the
enable and reset trees, the scan order and the hold margins for power
(``clock-power.rst``). Tile-q and top-aj are the layouts of release 1.1.
Tile-p and top-ah were overwritten by the next run before their flow
reports were copied, so only their sign-off figures are kept. Trials in
scratch folders at the clock tree stage, whose figures are not those of
the flow's settings: tile-g8, tile-g16, tile-direct4, -6 and -8,
tile-trunk, tile-inv8, tile-inv4, tile-mix8 and tile-g8d900 on the tile-l
placement, tile-skew05 and tile-notiming on the tile-n placement, span
limits of 60 to 500 um on the tile-p placement, and the top without and
with a span limit or a leaf diameter on the top-ai placement
(``clock-power.rst``).

Top-ak rebuilds the top from the scan stitch with a buffer of its own for
each scan output and the tile pins on a chain's last flop split off behind
a second buffer (``top-scan-out.rst``). Its tile is tile-q, rebuilt bit for
bit by the same ``make all``. Tile-r is no layout run: it names the whole
sign-off run of the tile-q layout with the tile's testbench of release 1.2.
Top-ak and tile-r are the layouts and runs of release 1.2.

Top-al is release 1.2's routed top (top-ak, rebuilt bit for bit from
revision A) with revision B put in by the functional ECO stage
(``eco-bmp-stalls.rst``). Its global routes were incremental, so the
overflow column does not apply: the router printed 1,589 and 248 tracks
before its rerouting passes and not what was left after them, and the
detailed route closed clean. Tile-s is no layout run: it names the whole
sign-off run of the tile-q layout with the testbench of release 1.3, which
the tile shares with release 1.2. Top-al and tile-s are the layouts and
runs of release 1.3.

Tile-t and top-am are the layout of commit f4bf933, both levels from
``rtl/`` with the tile's clock pin at the middle of its north edge, the
top's tile clock feed and the spare-cell stage (``clock-entry.rst``). Tile-t
gives SIGNOFF PASS, and top-am passes every check but ``record``. Their
trials were tile-t1 (the reset synchronizer by the clock pin; shift-mode
reset setup and recovery missed by 0.83 and 0.32 ns), top-am0 (tile pins as
sinks of the tree builder; pins 1.641 to 1.977 ns), top-am1 (the builder's
own cell choice with spares; 3.0 to 3.14 ns at the tree stage) and top-am2
(strong buffers, feed aim from the estimates), each judged at the tree stage
or by a clock report on parasitics alone.

Tile-u is no layout run: it names the whole sign-off run of the tile-t
layout, which ``make all`` rebuilt bit for bit on commit 5c9fd6e. Top-an
and top-ao place the top's pins from release 1.3's list, let the tree
builder pick its cells, and trim each tile clock pin in the ECO stage.
Top-an is a whole sign-off run of the flow of commit 5c9fd6e with buf_16 in
the feed, made before that commit; the next layout overwrote its reports,
so only its sign-off figures are kept. Top-ao, of commit 5c9fd6e, feeds the
tiles through buf_8 repeaters. Its overflow is what the rerouting passes
of the global route stage left above the least that the routes held (143
tracks); the detailed route closed clean. Tile-u and top-ao give SIGNOFF
PASS and are the layouts and runs of release 1.4. Their trials, top-an0 to
top-an13, were judged at the tree stage, the ECO stage or by sign-off
parasitics with the clock report (``clock-entry.rst``).

Eco-a is release 1.4's routed top (top-ao, rebuilt bit for bit) with
revision C put in by the metal-only ECO stage ``14_metal_eco`` on one placed
spare (``eco-snapshot-reset.rst``); its figures are the stage's own check
after the splice, and the same cells in the same places as top-ao. Only
the four changed nets were routed, alone, so no global route and no
overflow apply; the check found 0 opens and 0 router violations. Tile-v is
no layout run: it names the whole sign-off run of release 1.4's tile with
the testbench of release 1.5. Eco-a and tile-v give SIGNOFF PASS and are
the runs of release 1.5. Eco-try1 was a sign-off run of the first ECO'd
top with revision C's RTL and release 1.4's bench, before the test patch
and with the frozen layers named the wrong way round; only its bench
figures are quoted. The first routing trials, without held wires, moved
168 and 175 neighbouring nets.

Tile-z and top-aq are the layouts and runs of release 1.6, both levels
from revision C in ``rtl/`` with clock gate copies of up to 48 registers,
hold padding only at ends that miss the margin, the tile's clock window
read by the top's feed, the feed and the scan outputs' nets routed first,
spare clock gates and diodes, and the early reset pins of the snapshot
race (``power-recovery.rst``, ``reset-race.rst``). Both give SIGNOFF PASS.
The top's overflow is what the global route left against the layer
adjustments, 2,450 tracks of which most lie in the two strips beside the
queue SRAM; top-ap, revision C on release 1.5's scripts, left 2,545 there,
and the detailed route closed clean in both. Top-ap is no layout kept: it
names the sign-off run of that layout, stopped in its DRC check after the
power check, whose layout copy gave the power baseline. Tile-x and tile-y
are whole sign-off runs of intermediate tile layouts (copies of 48 alone,
then with the hold repair and the spares); their layouts were overwritten,
so only their sign-off figures are kept (18.698 and 18.653 mW). Trials in
scratch folders, whose figures are estimates on the routed stage and not
those of the flow's settings: tile-w1 to tile-w12 on the tile and top-ap1
to top-ap7 at the top (``power-recovery.rst``), tile-sp4 and top-sp4 with
their references tile-sp4r and top-sp4r (``spare-cells.rst``), and
top-wedge1 and top-wedge2 (``power-recovery.rst``).

RTL freeze
----------

The RTL was frozen at commit 57474be. The one change after it packs ten
arrays of the record queue and the slope reciprocal, for the rtl check's
reading, and leaves the function as it was (``top-rtl-check.rst``). The first full pass to GDS and
sign-off at both levels (tile-h to tile-j, top-u to top-ac) called for no
RTL change: the faults that it found were in the flow
(``top-signoff.rst``). The outlines are frozen at 2,084.16 x 440.00 um for
the tile and 3,651.84 x 1,875.30 um for the top.

Routed state
------------

The table below compares tile-j with top-z, the first routed top. The
routed top of record is top-ac, whose whole sign-off run is in
``top-signoff.rst``. The last runs are tile-j and top-z, routed through the ECO stage, with the
final DEF and GDS of each level, the tile's abstract from its routed
database and the top built on it. The sign-off figures come from the quick
groups (slack, electrical, clocks, routing, antenna) of the sign-off
command on the final DEF, and the tile's DRC, LVS and IR drop from its
whole run (``tile-routing.rst``). A rebuild of both levels from the floorplan
with ``make all images`` took 1 min 43 s of wall time at 8 threads and
gave the same DEFs and tile views.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-j
     - top-z
   * - Cells, utilization
     - 41,956, 64.7 %
     - 46,175 own, 42.3 %
   * - Flow WNS, hold (ns)
     - +0.434, +0.118
     - +0.163, +0.103
   * - DRC, LVS, IR drop (sign-off)
     - clean, clean, 0.08 %
     - not run
   * - Sign-off setup, hold (ns)
     - +0.612, +0.135
     - +0.296, +0.117
   * - Clock latency at the slow corner (ns)
     - 2.80
     - 7.16
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0
   * - Sign-off quick groups
     - every item passes, but the pending rows
     - every item passes, but the pending rows
   * - Whole sign-off run
     - every item passes, but the pending rows and the record
     - not run

Placement state
---------------

The placed runs tile-f and top-s were made from an empty build folder with
``make all`` in 49 s of wall time at 8 threads, pictures included.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-f
     - top-s
   * - Die
     - 2,084.16 x 440.00 um (0.92 mm2)
     - 3,651.84 x 1,875.30 um (6.85 mm2), 1.95:1
   * - Cells after synthesis
     - 35,911 (3,402 flops)
     - 27,881 own (7,944 flops), of which 1,178 synthesis buffers are
       removed at the floorplan
   * - Utilization
     - 58.0 % after the scan swap, 60.5 % placed
     - 38.9 % placed, merge channels 74.5 % to 74.8 %
   * - Cells after placement
     - 38,566
     - 38,486 own
   * - Row clones
     - none of 194 candidates
     - none of 704 candidates
   * - Routing estimate
     - routable, tightest place 115 %
     - routable, tightest place 136 %, beside the queue SRAM
   * - Static IR drop, VDD and VSS
     - 0.87 %, 0.86 %
     - 0.84 %, 0.67 %
   * - Scan chains
     - 8 of 425 or 426 flops
     - 32 of 243 or 244 top flops, each through one tile chain, and 1
       of 150 apb_clk flops

The IR figures come from ``analyze_power_grid`` on the power that the
placement tool estimates with its default activity, fed from the top
supply straps of each level. The tile draws 141 mW in tile-f. At the top
each tile instance is given that figure, because its timing view carries
no power, and the top draws 655 mW in all. The sign-off workload will
give other figures.

The pictures of both levels are ``doc/images/raster_tile_placed.png`` and
``doc/images/palmira_rast_placed.png`` (``make images`` copies them from
the build). Each unit's registers have a colour of their own, the
repairs' buffers are magenta at the top, and the supply grid is hidden.
``raster_tile_routed.png`` and ``palmira_rast_routed.png`` show the signal
and clock wires of tile-j and top-z over the macros, without the cells.
``palmira_rast_congestion_r17.png`` and
``palmira_rast_160_congestion_r17.png`` map the top's gcells over capacity
after global route in top-r17 and top160-r17 (``make congestion-map`` on
the release 1.7 build). Their reports sum to 2,468 and 3,090 tracks, of
which 1,008 and 1,141 lie within x 700 to 800 um and y 1,550 to 1,650 um,
at the east end of the queue SRAM beside ``u_tile3``.
``palmira_rast_congestion.png`` and ``palmira_rast_160_congestion.png``
map the same after global route in top-ar and top160-h (top-r18 and
top160-r18): 11 and 1 tracks, single tracks in the feeder and in the band
above ``u_tile3``'s west end. The placed and routed pictures of the tops
show top-ar and top160-h.

Records
-------

- ``cell-counts.rst``: cells at the first synthesis against the plan and
  the sign-off limits, with the lane trials.
- ``tile-placement.rst``: the repair order (tile-a to tile-c) and the port
  buffers (tile-d).
- ``top-east-column.rst``: why the east column is 880 um wide and its SRAMs
  stand against the tiles (top-a to top-d).
- ``top-placement-guides.rst``: how merge slices and the drain were kept in
  the east column (top-e to top-j).
- ``top-scan-order.rst``: the order of the top's chains (top-k).
- ``tile-outline.rst``: the 440 um tile and its width at 58 % of the core
  (tile-e, tile-f).
- ``top-outline.rst``: the top at the 465 um pitch, the east column and
  the merge channels (top-s, top-t).
- ``top-west-region.rst``: fences for the west units, the synthesis
  buffers and a fault of the scan stitch (top-l to top-r).
- ``top-crossing-nets.rst``: repeater rows across the die and the scan
  outputs over the east column (top-m, top-n).
- ``row-clones.rst``: the row clone stage and its trial (tile-f, tile-g,
  top-s).
- ``tile-signoff.rst``: the tile's whole sign-off runs (tile-j, tile-k,
  tile-l).
- ``top-signoff.rst``: the top's whole sign-off runs and the faults they
  found (top-z to top-ae).
- ``flow-checks.rst``: the checks of the layout stages and the integration
  run.
- ``tile-routing.rst``: the tile's clock tree, routing and ECO, the scan
  enable slews and the port delay cell (tile-h to tile-j).
- ``top-routing.rst``: the top's clock tree, routing and ECO, the LEFs
  that the sign-off command reads, the port buffers and the slew margin
  (top-u to top-z).
- ``raster_tile-row-clones.rst``, ``palmira_rast-row-clones.rst``: the
  clone records that the row clone stage writes.
- ``release-1.0.rst``: the release runs of release 1.0 from a clean
  checkout (tile-rel, top-rel), the hand-off read-back and what was left
  out.
- ``flat-timing.rst``: both levels timed as one design from their sign-off
  runs, the joined scan output net, the reset bound in shift and the port
  repeaters with the hold reserve (tile-j to tile-l, top-aa to top-ae).
- ``clock-trees.rst``: the clock and reset trees of both levels, and what
  limits the tile's latency (tile-k, tile-l, top-ad, top-ae).
- ``raster_tile-row-clones-routed.rst``, ``palmira_rast-row-clones-routed.rst``:
  every row-setup candidate with its routed slack (tile-l, top-ae).
- ``clock-power.rst``: power by group, the gate copies, trees and scan
  order designed for power, the hold buffers at the top and what limits
  the tile's latency (tile-l to tile-q, top-ae to top-aj).
- ``release-1.1.rst``: the release runs of release 1.1 from a clean
  checkout (tile-rel11, top-rel11) and the hand-off read-back.
- ``release-1.3.rst``: the release runs of release 1.3 from a clean
  checkout (tile-rel13, top-rel13) and the hand-off read-back with the LEF
  pins against release 1.2.
- ``clock-entry.rst``: the tile's clock at the middle of its north edge and
  the top's tile clock feed with its trim on the routed top, before and
  after (tile-s, top-al against tile-u, top-ao), the trials top-an0 to
  top-an13 and the first layout top-am, with the aims met and missed.
- ``release-1.4.rst``: the release runs of release 1.4 from a clean
  checkout (tile-rel14, top-rel14) and the hand-off read-back with the LEF
  pins against release 1.3.
- ``spare-cells.rst``: the spare-cell plan, its count, grid and tie-off,
  and what the sign-off checks said of the spares.
- ``hold-buffers.rst``: the top's hold buffers by start unit, end unit and
  clock branch, the cause study on release 1.3's placement, top-am and
  top-ao.
- ``release-1.3.pins``: release 1.3's top pins, written by
  ``scripts/lef_pin_list.py`` from its hand-off LEF.
- ``eco-bmp-stalls.rst``: the functional ECO of revision B on release
  1.2's routed top: the netlist difference, the stage, the comparison with
  the start, timing and power before and after (top-al, tile-s).
- ``eco-snapshot-reset.rst``: the metal-only ECO of revision C on release
  1.4's routed top: the failing test on release 1.4, the fix, the spare and
  nets, wire by layer, the frozen figures, timing and power before and after
  (eco-a, tile-v).
- ``release-1.5.rst``: the release runs of release 1.5 from a clean
  checkout (tile-rel15, eco-rel15) and the hand-off read-back.
- ``power-recovery.rst``: release 1.6's power recovery: the power by group
  and cells by class before and after, the trials of each measure, the
  tile clock feed and the west region's wedge (tile-v, top-ap, tile-z,
  top-aq).
- ``reset-race.rst``: the check of the reset race of revision C and its
  results on release 1.5, top-ap and top-aq.
- ``release-1.6.rst``: the release runs of release 1.6 from a clean
  checkout (tile-rel16, top-rel16), the extra DRC rules and the hand-off
  read-back.
- ``speed-grade.rst``: the 160 MHz grade: the baseline path table by
  class at placement and at route, each measure with its figures before
  and after, what failed and what was not run (tile160-base to tile160-e,
  top160-base to top160-g).
- ``raster_tile_160-row-clones.rst``, ``palmira_rast_160-row-clones.rst``:
  the clone records of the 160 MHz grade, and
  ``raster_tile_160-row-clones-routed.rst``,
  ``palmira_rast_160-row-clones-routed.rst``: every row-setup candidate of
  the grade with its routed slack (tile160-r17, top160-r17; ``make
  clone-record GRADE=160``).
- ``release-1.7.rst``: the release runs of release 1.7 from a clean clone
  for both grades, the extra DRC rules and the hand-off read-back of both
  grades.
- ``west-region.rst``: release 1.8's west region: the queue SRAM's wall,
  each trial with its overflow and outcome, and the figures of both grades
  before and after (top-r17, top160-r17, top-r18, top160-r18).
- ``tile-views.rst``: the scan arcs of the tile's timing views (finding
  C7), their extraction, and the top's scan paths in ``shift`` against
  flat timing (top-r18, top160-r18).
- ``release-1.8.rst``: the release runs of release 1.8 from a clean clone
  for both grades, the extra DRC rules on both tops and the hand-off
  read-back.

make signoff
------------

``make signoff`` ran once at the end of the first full pass, on commit
d2dd31c with the build of tile-j and top-ac, in 20 minutes 18 seconds at 8
threads. Its verdicts (``build/flat/checks/verdicts.txt``)::

    signoff-tile     exit 0   SIGNOFF PASS raster_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    signoff-top      exit 0   SIGNOFF OPEN palmira_rast (not signed off): 30 passed; open: rtl; not applicable: frozen, rebuilt, faults
    flat-timing      exit 2   FAIL
    dft-checks       exit 0   PASS
    floorplan-tile   exit 0   PASS
    floorplan-top    exit 0   PASS
    fanout-tile      exit 0   PASS
    fanout-top       exit 0   PASS
    ir-sum           exit 0   PASS

The top is open on its rtl check and the flat timing fails in shift mode at
the slow corner on the reset path into the tiles. Both stand in
``signoff/pending`` with their figures (``top-signoff.rst``,
``flat-timing.rst``).

For release 1.0, ``make signoff SIGNOFF_FLAGS=--release THREADS=14`` ran
from a clean checkout of commit f01ca40 with an empty build folder, in
21 minutes 4 seconds: both release runs (tile-rel, top-rel) give SIGNOFF
PASS with the figures of tile-l and top-ae, and every project check
passes but the clock report, on the tile's 1.5 ns aim
(``release-1.0.rst``).
