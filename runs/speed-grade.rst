160 MHz speed grade (release 1.7)
=================================

Release 1.7 adds a 160 MHz grade (``raster_tile_160``, ``palmira_rast_160``)
beside the 140 MHz grade, from one ``rtl/``. The plan and its budgets at
6.25 ns are ``doc/speed_grade.rst``. This record gives the baseline, each
measure with its figures before and after, what failed and what was not
run. Runs named ``tile160-*`` are of ``raster_tile_160`` and runs named
``top160-*`` of ``palmira_rast_160`` on the tile of the same build. Unless a
row says otherwise, slacks are the sign-off command's ``timing`` group
(``signoff run ... --only timing``, all modes and corners, extracted
parasitics), and the flat and clock figures are ``make flat-timing`` and
``make clock-report`` with ``GRADE=160`` on those runs.

Baseline
--------

The baseline is commit ``d1a8490``, release 1.6's flow with only the
period of ``clk`` in ``func`` changed, laid out with ``make all GRADE=160
THREADS=14``. Two changes of commit ``3ce2350`` had to be added to its
checkout for the layout to reach the end, and nothing else:

- the tile's outline held at release 1.6's 2,084.16 um (``tile_width``).
  Synthesized at 6.25 ns the tile grows, its outline came out 2,087.04 um
  wide, and the top's floorplan stopped, since release 1.3's pin list is
  for a die of 3,651.84 um and not 3,654.72 um;
- scan tracing through delay cells (``reached`` in ``flow/common.tcl``):
  repair had taken a ``dlygate`` as a slew buffer on a scan chain, and the
  clock tree stage stopped on ``scan: chain from scan_in[26] does not reach
  scan_out[26]``. This is a fault of the flow's check, not of the layout.

Figures of the baseline (tile160-base, top160-base):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``raster_tile_160``
     - ``palmira_rast_160``
   * - Placed (row clones), WNS, ideal clocks
     - +0.516 ns
     - -0.355 ns (TNS -8.673 ns)
   * - Routed (ECO stage's own extraction), WNS
     - +0.343 ns
     - -0.055 ns
   * - Sign-off setup, worst
     - -0.091 ns in ``shift``: ``rst_n`` to a clock gate's enable
       (``g_hold_gate[3].u_gate.u_cell_copy2/GATE``), 3 endpoints
     - -0.077 ns in ``func``: ``u_merge2.u_bank0.u_macro/A_DOUT[21]`` to
       ``u_merge2.g_stored[0].word[21]``, 45 endpoints, 1.939 ns in all
   * - Sign-off hold, worst
     - +0.067 ns
     - +0.084 ns
   * - Electrical
     - FAIL: slew over 1.0 ns at 17 pins, worst
       ``u_right.stage4_height_fraction[26]$_DFF_P_/RESET_B`` at 1.33 ns
       (the buffer tree that placement built on the tie-high net)
     - PASS
   * - Skew across the hierarchy, slow
     - the tile alone: 0.080 ns (1.209 to 1.289 ns)
     - 0.222 ns (``u_merge3.lookup_data[0]`` at 2.382 ns to
       ``u_merge1.history1_data[17]`` at 2.605 ns)
   * - Utilization, placed
     - 61.2 %
     - 40.1 %

The worst setup path of each pair of start and end unit (``make
path-classes``' script, ``scripts/path_classes.tcl``, on the baseline's
placed DEFs and on its sign-off runs' layouts and slow parasitics; ``func``
mode, slow corner; the twelve worst classes). Depth is the logic cells on
the path, wire the share of its delay in wires, skew the capture clock's
arrival less the launch clock's.

Tile, placed (tile160-base, ``8_row_clones``, estimated wires, ideal
clocks)::

    Start unit         End unit            Slack ns  Depth  Wire %  Skew ns  Worst endpoint
    ----------------------------------------------------------------------------------------------------
    row_tag            top                    0.615      3    13.9    0.000  stage1_tag[2]$_DFF_P_/D
    u_right            u_right                0.682     33     0.3    0.000  u_right.u_far.stage5_height[17]$_DFF_P_/D
    u_left             u_left                 0.717     28     0.3    0.000  u_left.u_near.stage6_high_product[34]$_DFF_P_/D
    row_kind           top                    0.724      3    17.1    0.000  stage1_kind[1]$_DFF_P_/D
    u_right            g_lane[1]              0.729     25     0.5    0.000  g_lane[1].u_lane.stage8_coverage[27]$_DFF_P_/D
    row_addr           top                    0.730      3    16.5    0.000  stage1_addr[3]$_DFF_P_/D
    row_bank           top                    0.736      3    16.7    0.000  stage1_bank$_DFF_P_/D
    u_right            g_lane[0]              0.783     24     0.7    0.000  g_lane[0].u_lane.stage8_coverage[24]$_DFF_P_/D
    row_table_data     top                    0.789      3    17.0    0.000  stage1_table_data[7]$_DFF_P_/D
    top                u_left                 0.796     28     0.6    0.000  u_left.stage2_bottom_offset[25]$_DFF_P_/D
    u_left             g_lane[3]              0.805     27     0.6    0.000  g_lane[3].u_lane.stage8_coverage[27]$_DFF_P_/D
    u_left             g_lane[2]              0.834     27     0.4    0.000  g_lane[2].u_lane.stage8_coverage[27]$_DFF_P_/D

Tile, routed (tile160-base, sign-off layout and parasitics)::

    Start unit         End unit            Slack ns  Depth  Wire %  Skew ns  Worst endpoint
    ----------------------------------------------------------------------------------------------------
    row_valid          g_stage_gate[1]        0.420      5    23.7    0.000  g_stage_gate[1].u_gate.u_cell_copy7/GATE
    u_left             u_left                 0.567     30     0.5   -0.111  u_left.u_far.stage6_high_product[24]$_DFF_P_/D
    row_bank           top                    0.591      3     8.4    0.000  stage1_bank$_DFF_P_/D
    u_right            u_right                0.593     27     0.4   -0.094  u_right.u_far.stage6_high_product[24]$_DFF_P_/D
    row_height         top                    0.604      3     8.0    0.000  stage1_height[3]$_DFF_P_/D
    row_valid          top                    0.644      5     8.4    0.000  stage_valid[1]$_DFF_PP0_/D
    u_right            g_lane[1]              0.647     27     0.6   -0.093  g_lane[1].u_lane.stage8_coverage[27]$_DFF_P_/D
    u_left             g_lane[2]              0.696     28     0.7   -0.141  g_lane[2].u_lane.stage8_coverage[27]$_DFF_P_/D
    top                u_left                 0.706     27     0.4   -0.135  u_left.stage2_bottom_offset[26]$_DFF_P_/D
    u_left             g_lane[0]              0.724     25     0.9   -0.148  g_lane[0].u_lane.stage8_coverage[24]$_DFF_P_/D
    top                u_right                0.724     26     0.4   -0.112  u_right.stage2_bottom_offset[26]$_DFF_P_/D
    row_table_data     top                    0.737      1    28.8    0.000  stage1_table_data[1]$_DFF_P_/D

Top, placed (top160-base)::

    Start unit         End unit            Slack ns  Depth  Wire %  Skew ns  Worst endpoint
    ----------------------------------------------------------------------------------------------------
    bmp_ready          u_bridge              -0.311     14    21.0    0.000  u_bridge.bmp_stall_count[26]$_DFFE_PP0P_/D
    bmp_ready          u_drain                0.082     14     0.3    0.000  u_drain.credit[3]$_DFF_PN1_/D
    u_feeder           u_feeder               0.090     30     0.6    0.000  u_feeder.held_mask[2]$_DFFE_PP0P_/D
    u_merge2           u_merge2               0.116      0     0.1    0.000  u_merge2.g_stored[0].word[31]$_DFF_P_/D
    u_merge3           u_merge3               0.120      0     0.1    0.000  u_merge3.g_stored[1].word[31]$_DFF_P_/D
    u_merge1           u_merge1               0.122      0     0.1    0.000  u_merge1.g_stored[0].word[31]$_DFF_P_/D
    u_merge0           u_merge0               0.125      0     0.1    0.000  u_merge0.g_stored[1].word[31]$_DFF_P_/D
    u_queue            u_queue                0.128      0     0.1    0.000  u_queue.read_word[0]$_DFF_P_/D
    u_fifo             u_feeder               0.149     37     0.4    0.000  u_feeder.setup_left_final[24]$_DFF_P_/D
    u_reciprocal       u_reciprocal           0.279     33     0.3    0.000  u_reciprocal.g_divide[5].held_remainder[14]$_DFF_P_/D
    rec_valid          u_queue                0.428     12     1.4    0.000  u_queue.used[7]$_DFF_PP0_/D
    u_queue            u_decoder              0.451     32     0.4    0.000  u_decoder.trap_data[63]$_DFFE_PP_/D

Top, routed (top160-base)::

    Start unit         End unit            Slack ns  Depth  Wire %  Skew ns  Worst endpoint
    ----------------------------------------------------------------------------------------------------
    u_merge2           u_merge2              -0.079      0     0.0   -0.305  u_merge2.g_stored[0].word[31]$_DFF_P_/D
    u_queue            u_queue               -0.048      0     0.0   -0.345  u_queue.read_word[15]$_DFF_P_/D
    u_merge3           u_merge3               0.038      0     0.0   -0.285  u_merge3.g_stored[1].word[26]$_DFF_P_/D
    bmp_ready          u_bridge               0.048     12    15.1    0.000  u_bridge.bmp_stall_count[17]$_DFFE_PP0P_/D
    u_merge0           u_merge0               0.071      0     0.0   -0.251  u_merge0.g_stored[0].word[22]$_DFF_P_/D
    bmp_ready          u_drain                0.131     11     0.3    0.000  u_drain.credit[1]$_DFF_PN1_/D
    u_reciprocal       u_reciprocal           0.222     33     0.4   -0.271  u_reciprocal.g_divide[1].held_remainder[15]$_DFF_P_/D
    u_fifo             u_feeder               0.225     26     0.7   -0.181  u_feeder.setup_left_high[20]$_DFF_P_/D
    bmp_ready          u_merge3               0.257      6     3.6    0.000  u_merge3.u_fifo.u_output_gate.u_cell/GATE
    u_feeder           u_feeder               0.277     32     0.6   -0.254  u_feeder.held_mask[1]$_DFFE_PP0P_/D
    rec_valid          u_queue                0.297     12     1.0    0.000  u_queue.used[7]$_DFF_PP0_/D
    bmp_ready          u_merge2               0.300      6     2.3    0.000  u_merge2.u_fifo.u_output_gate.u_cell/GATE

The classes that miss or come near at route are four:

- the SRAM read into its registers at the top (``u_merge*``, ``u_queue``:
  no logic, no wire, and the capture clock 0.25 to 0.35 ns *before* the
  macro's clock, because the SRAM clock pins hang on the nearest leaf
  while their registers sit on other leaves);
- the test-mode reset in the tile (``rst_n`` to the clock gates' enables,
  3.0 ns share; only in ``shift``, so not in these ``func`` tables);
- ``bmp_ready`` into the stall count and the drain (+0.048 ns routed, the
  port's budget);
- the feeder's own paths and ``u_fifo`` into the feeder at the top, which
  flat timing reads into the tiles (+0.225 ns at the top alone).

The tile's arithmetic (``u_left``, ``u_right``, the lanes) keeps +0.57 ns
and more at route, and its port classes +0.59 ns and more: at 6.25 ns the
tile's data paths need no change, only its reset tree and ties.

Measures
--------

Each measure was judged on the layout named, at placement, global route
or the stage's own timing, before it went into the flow. The 160 MHz
grade's measures are settings of its own levels (``flow/settings/*_160``),
or flow code that acts only where those settings ask for it, so the 140 MHz
grade's final DEFs stay equal to release 1.6's (``make release-defs``).

.. list-table::
   :header-rows: 1

   * - Measure
     - Cause it answers
     - Before
     - After
   * - Tile outline held (``tile_width`` 2,084.16 um)
     - synthesis at 6.25 ns grows the tile, and the top's floorplan needs
       release 1.3's outline
     - 2,087.04 um wide, top floorplan stopped
     - 2,084.16 um; utilization 61.0 % placed, 63.1 % final (tile160-c),
       60.8 % and 63.0 % in tile160-e, against the 140 MHz grade's 58 %
       aim
   * - A tie cell for each tied input, merged again by place in clusters
       of up to 8 pins (``flow/place/global.tcl``), first within 80 um,
       then within 320 um
     - one tie-high net for all unused reset pins, which placement
       buffered into a tree with slow ends
     - 17 pins over 1.0 ns, worst 1.33 ns (tile160-base)
     - electrical PASS at both modes and corners (tile160-c). At 80 um the
       clusters were halved down to 4, 2 and 1 pins: 447 ties for 2,483
       pins, and the placed tile took 61.02% of its core, over the
       floorplan check's 58 +/- 3% (record run tile160-r17a). At 320 um
       308 of 313 ties drive 8 pins, and the placed tile takes 60.8%
       (tile160-d). A tie has no timing arc, so the span costs only wire
   * - Row inputs repaired to 0.1 ns more hold than their budget
       (``input_hold_reserve``)
     - the budget counts from the tile's mean clock arrival, while at the
       fast corner the top clocks the feeder 0.1 to 0.3 ns ahead of the
       tiles' registers; the top's repair on the tile's views held these
       ends to its own margin only
     - flat ``func`` fast hold -0.035 ns, the feeder into ``u_tile2``'s
       first registers, 294 tile inputs under +0.06 ns (top160-f on
       tile160-d)
     - flat hold +0.016 ns at the fast corner, inside the top
       (``u_merge2``), no tile input among the worst (top160-g on
       tile160-e); flat setup into those registers keeps over 0.6 ns
   * - Setup repaired once more with ``test_mode`` lifted
       (``lifted_setup_ports``), first to 0.15 ns, then to 0.30 ns
     - ``rst_n`` in ``shift`` through the reset tree and an
       ``o21ai_1`` to the clock gates' enables, where the ECO's extraction
       reads the path faster than sign-off
     - -0.091 ns (tile160-base)
     - -0.003 ns at 0.15 ns (tile160-b, three gates sized); +0.112 ns at
       0.30 ns (tile160-c, six gates sized)
   * - The tile's signal pins placed from release 1.6's tile
       (``tile_pin_list``)
     - the pin placer moved dose pins of the synthesized 6.25 ns tile
     - tile LEF pins differing from release 1.6's
     - ``make tile-lef-pins GRADE=160`` PASS
   * - SRAM read clocked ahead of its registers: a clock buffer for each
       read port whose data reach registers, from the net three stages
       above those registers' leaf (``macro_clock_lift``,
       ``macro_clock_buffer``, ``flow/cts/tree.tcl``)
     - nothing but a register follows ``*_DOUT``; the read can only gain
       by clocking the macro earlier
     - -0.077 ns (top160-base)
     - see the table of top trials below: +0.127 ns (top160-e)
   * - Global route accepts overflow over the reduced capacity
       (``global_route_options``)
     - at the queue SRAM's corners and in the 49 um gap to ``u_tile3``
       the layer adjustments leave fewer tracks than the nets that must
       pass (GRT-1285: 363 nets, 216 tracks); the 140 MHz grade's route
       ends there with 2,468 tracks over, and this grade's repair on the
       routes (1,100 to 1,400 buffers against 283) tipped the rerouting over
     - GRT-0232 after repair (top160-b, 2,875 tracks; 2,842 without the
       SRAM clock lift, top160-b1)
     - routed, 0 violations after detailed routing and after the ECO
       (top160-c)
   * - The top's ECO repairs setup to 0.12 ns (``eco_setup_margin``)
     - flat timing on the sign-off extraction read the feeder into
       ``u_tile3``'s row registers at -0.033 ns, where the ECO's own
       extraction gave the top no path under +0.03 ns
     - flat ``func`` slow -0.033 ns (top160-a)
     - flat ``func`` slow +0.054 ns (top160-e and top160-g); the measure
       was not run apart from the others

Top trials of the SRAM clock (tile of the same build; sign-off ``timing``
group, then flat timing and the clock report):

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock
     - Top setup
     - Flat ``func`` slow
     - Skew across the hierarchy
   * - top160-base
     - nearest leaf
     - -0.077 ns
     - not run
     - 0.222 ns
   * - top160-a
     - pin hung on the net two buffers above its leaf, no buffer (commit
       ``3ce2350``)
     - +0.041 ns (queue SRAM ``B_DOUT``)
     - -0.033 ns
     - 0.295 ns
   * - top160-d
     - buffer from three stages above the capture leaf, placed at the SRAM
       pin
     - +0.095 ns
     - +0.032 ns
     - 0.337 ns: the queue SRAM's buffer hung 155 um of wire on a
       ``buf_1``'s net, and the 24 registers behind it, ``u_bridge``'s
       among them, came last at 2.767 ns
   * - top160-e
     - the same buffer placed beside the lifted net's driver
     - +0.127 ns
     - +0.054 ns
     - 0.251 ns (``u_bridge`` at 2.674 ns)
   * - top160-f
     - as top160-e, on tile160-d (ties within 320 um)
     - +0.195 ns
     - +0.049 ns; hold at the fast corner -0.035 ns into ``u_tile2``
     - 0.215 ns
   * - top160-g
     - as top160-e, on tile160-e (and the row inputs' hold reserve)
     - +0.277 ns
     - +0.054 ns; hold +0.016 ns
     - 0.200 ns

Top160-a comes from an earlier build of commit ``3ce2350`` whose files were
not kept; its figures stand as then read, as do tile160-a's (the same
build's tile, pins from its own synthesis, ties within 80 um and the
lifted repair at 0.15 ns): a whole sign-off run that passed every check
but the record, 21.296 mW, 0.055% IR drop, hold +0.079 ns. Tile160-b places
the pins from release 1.6's tile, tile160-c repairs with ``test_mode``
lifted to 0.30 ns, tile160-d clusters the ties within 320 um and tile160-e
adds the row inputs' hold reserve. Top160-b is the build with the
buffers at the SRAM pins on tile160-b, which stopped in global route.
Top160-b1 (no SRAM clock lift), top160-b2 (a region adjustment, below) and
top160-c (the route accepting overflow) were runs of the clock tree and
route stages on top160-b's placement in scratch folders, with only the
settings named changed. Top160-d and top160-e are whole builds on
tile160-c.

What failed
-----------

- The global route's repair to a setup margin of 0.12 ns at the top: it
  added 200 buffers and the router stopped on 2,798 tracks of overflow
  beside the queue SRAM (GRT-0232). The margin went to the ECO stage
  instead.
- A region adjustment around the queue SRAM (Metal2 0.4 and Metal3 0.25
  in x 0 to 800 um, y 1,540 um to the top edge): the router takes a region
  adjustment as a further reduction, not as the share held back there, so
  the gap counted 198 tracks instead of 216 and the route stopped on
  3,592 tracks (trial top160-b2). It was not kept.
- The SRAM clock buffers at the SRAM pins (top160-d), above.
- The first whole sign-off runs of the grade (tile160-r17a and
  top160-r17a, the layouts tile160-c and top160-e) gave SIGNOFF PASS at
  both levels, and every project check passed but the tile's floorplan
  check (utilization 61.02%), which led to the ties within 320 um. The
  top laid out again on that tile (top160-f) missed flat hold at the fast
  corner, which led to the row inputs' hold reserve.

Not run
-------

- Retiming, placement guides and RTL changes: no placed or routed report
  at 6.25 ns showed a path that the layout could not close. ``rtl/`` is
  release 1.6's.
- Cloning: the row clone stage ran in both levels of the grade from placed
  timing and cloned nothing (0 of 194 candidates in the tile, 0 of 704 at
  the top), since no candidate had less than 0.25 ns of slack or more than
  16 loads (``runs/raster_tile_160-row-clones.rst``,
  ``runs/palmira_rast_160-row-clones.rst``). At route none has less than
  the threshold either: the least routed slack is +0.418 ns in the tile
  and +1.550 ns at the top (``make clone-record GRADE=160`` on tile160-r17
  and top160-r17).
- Sizing and the merge path beyond the flow's own repair: the merge
  slice's compare and forward keep +0.66 ns (review, below), and only the
  SRAM read missed.
- The long wires from the west region into the tiles and from the tiles to
  the east column: flat timing into the tiles is +0.054 ns and no class
  of tile port paths came within 0.59 ns at the tile.

Result
------

The grade's layouts are tile160-e and top160-g, and their whole sign-off
runs of record tile160-r17 and top160-r17 (``make signoff
SIGNOFF_FLAGS=--record THREADS=14``): SIGNOFF PASS at both levels and
every project check of the grade passes (``runs/release-1.7.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (tile160-base, top160-base)
     - Release 1.7 (tile160-r17, top160-r17)
     - 140 MHz grade (tile-r17, top-r17)
   * - Tile setup, worst (``shift``)
     - -0.091 ns
     - +0.090 ns (``rst_n`` to ``g_hold_gate[2].u_gate.u_cell_copy2``)
     - +0.307 ns
   * - Tile setup, ``func``
     - +0.420 ns (path classes, routed)
     - +0.510 ns
     - +0.631 ns
   * - Tile hold, fast
     - +0.067 ns
     - +0.073 ns
     - +0.073 ns
   * - Tile electrical
     - 17 slews over 1.0 ns
     - PASS
     - PASS
   * - Top setup
     - -0.077 ns (``u_merge2`` read)
     - +0.277 ns (queue SRAM read into ``u_queue.read_word[29]``)
     - +0.523 ns
   * - Top hold, fast
     - +0.084 ns
     - +0.042 ns
     - +0.099 ns
   * - Flat setup, ``func`` slow
     - not run
     - +0.054 ns (``bmp_ready`` to ``u_bridge.bmp_stall_count[22]``)
     - +0.340 ns
   * - Flat hold, fast
     - not run
     - +0.016 ns (``u_merge2.fetch_addr[7]`` to ``history2_addr[5]/SCD``)
     - +0.041 ns
   * - Flat reset in ``shift``, slow
     - not run
     - +0.887 ns
     - +1.518 ns
   * - Clock: tile most, top most, skew across the hierarchy (slow)
     - 1.289, 2.605, 0.222 ns
     - 1.351, 2.632, 0.200 ns
     - 1.348, 2.559, 0.233 ns
   * - Power, sustained workload, typical
     - not run
     - 21.81 mW a tile, 146.68 mW the top with its tiles (aims 22.4 and
       151.5 mW)
     - 18.65 and 126.27 mW
   * - Energy per workload (the same 13,668 cycles a tile)
     - not run
     - 1,862.8 nJ a tile, 9,354.8 nJ the top
     - 1,820.8 and 9,087.6 nJ
   * - Static IR drop, VDD (tile, top)
     - not run
     - 0.060%, 0.075%
     - 0.066%, 0.065%
   * - Cells after synthesis (tile, top's own)
     - not counted
     - 36,068, 28,963
     - 35,911, 28,202
   * - Utilization (tile, placed / final)
     - 61.2% / 63.2%
     - 60.8% / 63.0%
     - 60.5% / 62.4%
   * - Fanout, most loads on a register
     - not run
     - 8 (tile), 8 (top)
     - 8
   * - Segments per cycle
     - not run
     - 0.9874
     - 0.9874

Against the 140 MHz grade the tile's energy per cycle rose by 2.3% (the
same 13,668 cycles), and the top's workload energy by 2.9% over 10,204
cycles against 10,077, since the APB side of the bench keeps its time in
ns: 1.7% per cycle. Both lie inside the aims' 5%. Cells by class and their area in
the final DEFs (``make cell-classes``; count / um2)::

    Class                              raster_tile       raster_tile_160          palmira_rast      palmira_rast_160
    ----------------------------------------------------------------------------------------------------------------
    registers                      3,402 / 216,271       3,402 / 216,523       8,040 / 510,859       8,040 / 511,115
    clock gates                        164 / 5,059           165 / 5,089           179 / 5,521           179 / 5,521
    buffers and inverters           7,635 / 58,054        6,946 / 56,825      12,207 / 122,677      13,225 / 137,330
    logic                         28,825 / 285,681      29,253 / 289,219      15,681 / 160,304      16,507 / 170,174
    tie cells                               2 / 15           313 / 2,272        3,266 / 23,703        3,263 / 23,682
    antenna diodes                          7 / 38               17 / 93           968 / 5,269           968 / 5,269
    spare cells                       864 / 11,061          864 / 11,061        1,264 / 16,359        1,264 / 16,359
    fill                          40,434 / 328,972      39,642 / 324,068    97,947 / 1,210,918    95,390 / 1,186,160
    macros                                   0 / 0                 0 / 0        13 / 4,534,521        13 / 4,534,521
    standard cells                40,899 / 576,177      40,960 / 581,082      41,605 / 844,692      43,446 / 869,450

The worst path of each class at route on the grade's sign-off runs
(``make path-classes GRADE=160``), against the baseline's tables above.
The SRAM reads into their registers, -0.079 to +0.071 ns with the capture
clock 0.25 to 0.35 ns ahead of the macro in the baseline, now lie at
+0.276 ns (queue) and +0.48 ns and more (merge slices), with the macro
clocked 0.08 to 0.28 ns ahead of its registers in the classes listed.
Every class outside the table has at least +0.527 ns, so no SRAM input
path lies below +0.276 ns.

Tile, routed (tile160-r17)::

    Start unit         End unit            Slack ns  Depth  Wire %  Skew ns  Worst endpoint
    ----------------------------------------------------------------------------------------------------
    row_height         top                    0.510      3    10.5    0.000  stage1_height[5]$_DFF_P_/D
    row_valid          g_stage_gate[1]        0.533      4    31.9    0.000  g_stage_gate[1].u_gate.u_cell/GATE
    row_valid          top                    0.582      6     7.2    0.000  stage_valid[1]$_DFF_PP0_/D
    u_right            u_right                0.600     24     0.4   -0.145  u_right.u_far.stage6_high_product[24]$_DFF_P_/D
    u_left             u_left                 0.649     28     0.5   -0.115  u_left.u_far.stage6_high_product[32]$_DFF_P_/D
    u_right            g_lane[3]              0.665     28     1.1   -0.110  g_lane[3].u_lane.stage8_coverage[27]$_DFF_P_/D
    row_addr           top                    0.673      3    10.1    0.000  stage1_addr[4]$_DFF_P_/D
    u_right            g_lane[2]              0.682     33     0.8   -0.152  g_lane[2].u_lane.stage8_coverage[25]$_DFF_P_/D
    top                u_left                 0.708     22     0.3   -0.108  u_left.stage2_bottom_offset[18]$_DFF_P_/D
    u_right            g_lane[1]              0.727     27     0.7   -0.149  g_lane[1].u_lane.stage8_coverage[27]$_DFF_P_/D
    u_right            g_lane[0]              0.730     27     0.6   -0.155  g_lane[0].u_lane.stage8_coverage[26]$_DFF_P_/D
    top                u_right                0.750     26     0.4   -0.127  u_right.stage2_bottom_offset[26]$_DFF_P_/D

Top, routed (top160-r17)::

    Start unit         End unit            Slack ns  Depth  Wire %  Skew ns  Worst endpoint
    ----------------------------------------------------------------------------------------------------
    u_queue            u_queue                0.276      2     0.2    0.076  u_queue.read_word[29]$_DFF_P_/D
    u_fifo             u_feeder               0.277     35     1.0   -0.248  u_feeder.setup_right_final[24]$_DFF_P_/D
    bmp_ready          u_drain                0.292     13     0.9    0.000  u_drain.output_index[7]$_DFF_PN0_/D
    bmp_ready          u_bridge               0.337     14    14.5    0.000  u_bridge.bmp_stall_count[21]$_DFFE_PP0P_/D
    u_feeder           u_feeder               0.374     27     0.8   -0.219  u_feeder.held_mask[3]$_DFFE_PP0P_/D
    rec_valid          u_queue                0.399     11     1.1    0.000  u_queue.input_record[52]$_DFFE_PP_/D
    u_reciprocal       u_reciprocal           0.448     30     0.4   -0.247  u_reciprocal.g_divide[3].held_remainder[15]$_DFF_P_/D
    u_merge0           u_bridge               0.452     16     2.8   -0.268  u_bridge.table_response[3]$_DFFE_PP_/D
    u_merge3           u_merge3               0.483      0     0.0    0.213  u_merge3.g_stored[0].word[31]$_DFF_P_/D
    u_merge0           u_merge0               0.516      0     0.0    0.279  u_merge0.g_stored[0].word[31]$_DFF_P_/D
    u_queue            u_decoder              0.518     34     0.9   -0.260  u_decoder.trap_data[89]$_DFFE_PP_/D
    bmp_ready          u_merge0               0.527      7     6.3    0.000  u_merge0.u_fifo.u_output_gate.u_cell/GATE

Placed, for the same layouts (tile160-e, top160-g; estimated wires, ideal
clocks)::

    Start unit         End unit            Slack ns  Depth  Wire %  Skew ns  Worst endpoint
    ----------------------------------------------------------------------------------------------------
    row_addr           top                    0.591      3    14.1    0.000  stage1_addr[5]$_DFF_P_/D
    u_left             u_left                 0.627     26     0.4    0.000  u_left.u_far.stage4_high_product[34]$_DFF_P_/D
    u_right            u_right                0.632     27     0.4    0.000  u_right.u_near.stage4_low_product[23]$_DFF_P_/D
    u_right            g_lane[3]              0.663     26     0.4    0.000  g_lane[3].u_lane.stage8_coverage[21]$_DFF_P_/D
    u_right            g_lane[1]              0.679     28     0.5    0.000  g_lane[1].u_lane.stage8_coverage[24]$_DFF_P_/D
    u_right            g_lane[2]              0.682     29     2.2    0.000  g_lane[2].u_lane.stage8_coverage[27]$_DFF_P_/D
    top                u_right                0.686     25     0.4    0.000  u_right.stage2_bottom_offset[25]$_DFF_P_/D
    u_right            g_lane[0]              0.713     23     2.2    0.000  g_lane[0].u_lane.stage8_coverage[24]$_DFF_P_/D
    top                u_left                 0.741     23     0.3    0.000  u_left.stage2_bottom_offset[26]$_DFF_P_/D
    g_lane[3]          g_lane[3]              0.835     25     0.2    0.000  g_lane[3].u_lane.stage9_sum[17]$_DFF_P_/D
    g_lane[2]          g_lane[2]              0.946     23     0.2    0.000  g_lane[2].u_lane.stage9_sum[15]$_DFF_P_/D
    row_height         top                    0.953      2    14.9    0.000  stage1_height[4]$_DFF_P_/D

    Start unit         End unit            Slack ns  Depth  Wire %  Skew ns  Worst endpoint
    ----------------------------------------------------------------------------------------------------
    bmp_ready          u_bridge              -0.180     15    14.2    0.000  u_bridge.bmp_stall_count[31]$_DFFE_PP0P_/D
    u_queue            u_queue               -0.066      1     0.1    0.000  u_queue.read_word[31]$_DFF_P_/D
    u_fifo             u_feeder              -0.037     39     0.4    0.000  u_feeder.setup_right_final[24]$_DFF_P_/D
    u_merge0           u_merge0               0.089      0     0.1    0.000  u_merge0.g_stored[1].word[31]$_DFF_P_/D
    u_merge3           u_merge3               0.106      0     0.1    0.000  u_merge3.g_stored[1].word[31]$_DFF_P_/D
    u_merge2           u_merge2               0.132      0     0.1    0.000  u_merge2.g_stored[1].word[31]$_DFF_P_/D
    u_merge1           u_merge1               0.133      0     0.1    0.000  u_merge1.g_stored[1].word[30]$_DFF_P_/D
    bmp_ready          u_drain                0.153     14     0.3    0.000  u_drain.credit[3]$_DFF_PN1_/D
    u_drain            u_bridge               0.158     29     5.5    0.000  u_bridge.stripe_count[31]$_DFF_PP0_/D
    u_feeder           u_feeder               0.353     30     0.3    0.000  u_feeder.held_mask[3]$_DFFE_PP0P_/D
    rec_valid          u_queue                0.361     14     1.7    0.000  u_queue.used[7]$_DFF_PP0_/D
    u_reciprocal       u_reciprocal           0.426     33     0.2    0.000  u_reciprocal.g_divide[1].held_remainder[11]$_DFF_P_/D

At placement, with ideal clocks and estimated wires, three of the top's
classes still read below zero (``bmp_ready`` into the stall count
-0.180 ns, the queue's read -0.066 ns, ``u_fifo`` into the feeder
-0.037 ns). The SRAM clock buffers come with the clock tree, and the
repair of the later stages closes the rest.

