Clock network power, latency and hold buffers (tile-l to tile-q, top-ae to top-ai)
====================================================================================

Release 1.0 reached its clock latency with copies of every clock gate that
clock at most four registers each. This record measures where the power of
that tree goes, redesigns the copies and the trees at both levels for power
with the latency as the bound, and removes the causes of most hold buffers
at the top.

Power by group
--------------

``make power-groups`` splits the workload's power of each routed level into
groups (``scripts/power_groups.tcl``). It reads the routed DEF, the typical
parasitics and the pin activity of the level's last whole sign-off run and
the typical Liberty that the sign-off power check reads, and counts each
tile of the top at the power of the tile's own run. The clock network is
the tree's buffers (split into those ahead of every clock gate, which
switch on every cycle, and those behind a gate), the clock gates and their
copies, and the registers' clock pins. A register's clock-pin power is what
it stops drawing when its clock pin is held still and every other pin keeps
its activity. Enable-tree buffers are the buffers on the way back from a
gate's enable, and hold buffers those that repair named so. On the
release-1.0 layouts its totals are those of the sign-off power check
within 0.1 % (23.412 against 23.412 mW, 153.964 against 154.078 mW; the
top's difference is 334 pins whose names the script does not find in the
DEF). It stops on a line of the activity that it does not understand:
``make power-groups-bad`` cuts one line short and sees it stop. ``make
power-estimate`` gives the same split for a placed stage, with the
activity of the last sign-off run on every pin that still exists and the
clock pins left to the timer; on the clock tree stage of release 1.0 it
read 23.465 mW against the routed 23.412 mW.

``make tree-estimate`` adds the slow-corner latency of every register from
the stage's placement (``scripts/tree_latency.tcl``). It read 1.660 ns at
the slowest register of the release-1.0 tile, which the routed tile reads
as 1.568 ns, and the offset stayed within 0.09 to 0.12 ns in the runs
below. It stops on a clock that reaches no register (``make
tree-estimate-bad``) and on a missing input.

Where the power of release 1.0 goes
-----------------------------------

From ``make power-groups`` on the whole runs tile-l and top-ae (mW, typical
corner, the sustained workload). The top's column is its own logic; its
macros hold the nine SRAMs (21.4 mW) and the four tiles at 23.412 mW each.

.. list-table::
   :header-rows: 1

   * - Group
     - Tile (tile-l)
     - Top (top-ae)
   * - Tree buffers ahead of every gate
     - 3.884 (153 cells)
     - 11.364 (606 cells)
   * - Tree buffers behind a gate
     - 1.694 (843 cells)
     - 2.715 (1,679 cells)
   * - Clock gates and their copies
     - 0.197 + 2.712 (82 + 768)
     - 0.330 + 4.797 (116 + 1,592)
   * - Registers' clock pins
     - 5.176
     - 8.987
   * - Clock network
     - 13.663
     - 28.193
   * - Other sequential power
     - 3.255
     - 8.440
   * - Logic (enable trees, hold buffers)
     - 6.494 (0.250, 0.079)
     - 2.278 (0.138, 0.233)
   * - Macros
     - 0
     - 115.053
   * - Total
     - 23.412
     - 153.964

The tile's gates open for 34 % of the cycles of this workload (the stage
gates), 2.2 % (the hold gates) and 0.2 % (the dose-table entries), from the
activity of their outputs against the clock's. A copy's own clock pin
switches on every cycle whether its gate is open or not, and so does every
buffer ahead of the copies, so with copies of four the ungated part of the
tree had twice the sinks that copies of eight need. That is where the 4.2 mW
that the copies added to each tile went; the registers' own clock pins
follow the gating and did not change.

Trials at the tree stage
------------------------

Each trial is a scratch copy of the flow, run from the release-1.0 tile
placement through the clock tree stage and judged by ``make
tree-estimate``: latency at the slow corner from the placement (least,
mean, most) and the power estimate. Its figures are not those of any
routed run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latency (ns)
     - Power (mW)
   * - tile-l tree
     - release 1.0: copies of 4, builder's buffer behind each
     - 1.542, 1.589, 1.660
     - 23.465
   * - tile-g8
     - copies of 8
     - 1.562, 1.630, 1.667
     - 20.918
   * - tile-g16
     - copies of 16
     - 2.008, 2.087, 2.145
     - 19.835
   * - tile-direct4, -direct6, -direct8
     - copies of 4, 6, 8 that drive their registers, no buffer behind
     - 1.441, 1.522, 1.602; 1.775, 1.855, 1.927; 1.794, 1.858, 1.928
     - 22.865; 21.286; 20.864
   * - tile-trunk
     - copies of 8 under a trunk of the flow's own from the port, fanning
       out 2 then 4 (then 2 then 8), the builder below the taps
     - 1.216, 1.557, 1.891 (1.194, 1.559, 1.915)
     - 21.263 (21.333)
   * - tile-inv8, tile-inv4, tile-mix8
     - inverters only (copies of 8; copies of 4 without buffer), and
       inverters with buffers
     - 1.580, 1.621, 1.654; 1.476, 1.530, 1.633; 1.677, 1.727, 1.776
     - 22.342; 24.002; 21.074
   * - tile-g8d900
     - copies of 8, trunk buffers 900 um apart (1,200 um gave the same)
     - 1.571, 1.633, 1.678
     - 21.001

Copies of eight recover more than the power aim asks and cost 7 ps at the
slowest register, so they were kept. The trunk of the flow's own spent one
level fewer on the way to the far end of the tile, but the builder builds
each tap's tree alone and balances none against another, so the spread
rose to 0.7 ns. Copies that drive four registers without a buffer gained
58 ps at 22.9 mW, over the power aim; with six or eight registers a copy's
single drive is too slow. Inverter trees took more cells and no less time.
On the tile-n placement two more trials changed nothing useful: a skew
limit of 0.05 ns (1.827 ns at the slowest register, 22.5 mW) and a tree
built without timing (the same tree).

Routed runs
-----------

Each run is a whole sign-off run of both levels from the commit named,
with ``make clock-report``, ``make power-groups`` and ``make hold-buffers``
on its layouts. Latency is at the slow corner, the midpoint of early and
late arrival; the hierarchy figure is from the top's ``clk`` port to every
register, tile registers included. Slack is the worst of every mode and
corner. Power is the sign-off power check's.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-l
     - tile-n
     - tile-o
     - tile-p
     - tile-q
   * - Power (mW)
     - 23.412
     - 20.860
     - 20.742
     - 20.696
     - 20.763
   * - Clock network (mW)
     - 13.663
     - 11.138
     - 11.022
     - 11.104
     - 11.053
   * - Latency least, mean, most (ns)
     - 1.439, 1.499, 1.568
     - 1.424, 1.510, 1.576
     - 1.404, 1.488, 1.527
     - 1.495, 1.560, 1.597
     - 1.417, 1.483, 1.543
   * - Skew (ns), buffer levels
     - 0.129, 7 to 9
     - 0.151, 6 to 8
     - 0.123, 6 to 8
     - 0.102, 6 to 8
     - 0.126, 8 to 9
   * - Tree buffers (ahead of gates)
     - 996 (153)
     - 561 (107)
     - 560 (106)
     - 561 (105)
     - 608 (154)
   * - Gates and copies
     - 82 + 768
     - 82 + 350
     - 82 + 350
     - 82 + 350
     - 82 + 451
   * - Enable-tree buffers
     - 129
     - 71
     - 69
     - 71
     - 85
   * - Hold buffers
     - 309
     - 415
     - 68
     - 16
     - 64
   * - Setup, hold slack (ns)
     - +0.121, +0.140
     - -0.152, +0.132
     - -0.019, +0.105
     - +0.304, +0.120
     - +0.090, +0.132

.. list-table::
   :header-rows: 1

   * - Figure
     - top-ae
     - top-af
     - top-ag
     - top-ah
     - top-ai
     - top-aj
   * - Power with the tiles (mW)
     - 154.078
     - 139.133
     - 139.331
     - 139.280
     - 139.033
     - 138.900
   * - Clock network of the top's own (mW)
     - 28.193
     - 23.519
     - 24.321
     - 24.370
     - 23.749
     - 23.693
   * - Top's registers: least, mean, most (ns)
     - 2.687, 2.792, 2.904
     - 2.765, 2.882, 2.983
     - 2.599, 2.714, 2.824
     - 2.709, 2.785, 2.909
     - 3.359, 3.458, 3.551
     - 2.693, 2.762, 2.889
   * - Tile clk pins (ns)
     - 1.369 to 1.393
     - 1.514 to 1.538
     - 1.333 to 1.362
     - 1.453 to 1.469
     - 1.967 to 1.989
     - 1.342 to 1.343
   * - Hierarchy: most (ns), skew (ns)
     - 2.942, 0.256
     - 3.002, 0.237
     - 2.878, 0.279
     - 2.947, 0.238
     - 3.551, 0.193
     - 2.889, 0.195
   * - Buffer levels to the top's registers
     - 17 to 19
     - 16 to 19
     - 17 to 19
     - 16 to 20
     - 18 to 21
     - 17 to 19
   * - Tree buffers (ahead of gates)
     - 2,285 (606)
     - 3,222 (595)
     - 3,269 (598)
     - 3,211 (514)
     - 3,188 (584)
     - 3,176 (498)
   * - Gates and copies
     - 116 + 1,592
     - 116 + 752
     - 116 + 752
     - 116 + 752
     - 116 + 827
     - 116 + 752
   * - Enable-tree buffers
     - 298
     - 154
     - 164
     - 157
     - 178
     - 156
   * - Hold buffers
     - 1,853
     - 3,473
     - 1,275
     - 1,538
     - 1,815
     - 1,429
   * - Setup, hold slack (ns)
     - +0.305, +0.098
     - +0.043, +0.125
     - -0.191, +0.104
     - +0.147, +0.102
     - +0.430, +0.095
     - +0.334, +0.086

The runs, each with the commit whose flow built it:

- tile-n, top-af: copies of eight with the enable trees of release 1.0
  (settings of 147e4e0 without its enable-tree change). Power met both
  aims. The tile's test-mode reset path missed its 3.0 ns share by
  0.152 ns, through an enable tree whose bottom buf_4 now drove eight
  copies spread over some 64 registers::

      -0.152 ns  shift/slow  [path delay]  rst_n -> g_hold_gate[3].u_gate.u_cell
        ... reset_tree_1_inverted_25/X (sg13g2_buf_4) 2.247
        ... g_hold_gate[3].u_gate.u_cell_enable_1/X (sg13g2_buf_4) 2.908, 110 fF

- tile-o, top-ag (999d2f9): the enable trees start at buf_8, the chains
  are regrouped by clock net, and hold is padded to 0.03 ns except into the
  SRAMs. Hold buffers fell to 68 and 1,275. The tile's reset path still
  missed by 19 ps: the inverter of the tile's inverted reset tree hung on
  the reset mux itself, whose long wire repair had buffered three times
  (0.5 ns). At the top the tiles' rst_n pins sat in clusters of flops
  behind a buf_4 and its repeaters (4.12 ns against 3.92 ns with the
  view's setup). Flat shift timing failed by 0.095 ns the same way.
- tile-p, top-ah (d216752): the inverter and the block pins hang on the
  strong buffer beside the source. The reset paths passed (+0.304 ns in
  the tile), but the root buffer then drove nine loads, and one register
  of the top saw a 196 ps clock edge at the typical corner where the
  router had led its leaf wire round a crowded place.
- tile-q, top-ai (baccabb): a second buffer beside the source for the block
  pins and the inverter, a 200 um span limit on the copies at both levels,
  and a clock buffer at any register whose edge reads slower than 0.17 ns
  after routing (none was needed in these runs). The top's 943 copies took
  its tree 0.6 ns later, and the hierarchy missed its 3.5 ns aim with
  3.551 ns.
- top-aj (5d2abad), with tile-q: the top without the span limit. On the
  top-ai placement its tree stage read 2.767, 2.820, 3.040 ns (least,
  mean, most) against 3.334, 3.408, 3.479 ns with the limit. Both whole
  runs give SIGNOFF PASS (made with ``--record``).

Five worst paths of tile-q and top-aj (``make worst-paths``)::

    raster_tile setup
      +0.090 ns  shift/slow  [path delay]  rst_n -> g_hold_gate[3].u_gate.u_cell_copy8
      +0.092 ns  shift/slow  [path delay]  rst_n -> g_hold_gate[1].u_gate.u_cell_copy5
      +0.093 ns  shift/slow  [path delay]  rst_n -> g_hold_gate[1].u_gate.u_cell
      +0.094 ns  shift/slow  [path delay]  rst_n -> g_hold_gate[3].u_gate.u_cell_copy6
      +0.094 ns  shift/slow  [path delay]  rst_n -> g_hold_gate[1].u_gate.u_cell_copy6
    raster_tile hold
      +0.132 ns  func/fast  [clk]  g_lane[3].u_lane.g_held[2].sum[10] -> g_lane[3].u_lane.g_held[3].sum[8]
      +0.132 ns  func/fast  [clk]  row_height[5] -> stage1_left_height[5]
      +0.134 ns  func/fast  [clk]  stage_valid[14] -> dose_valid
      +0.135 ns  func/fast  [clk]  u_left.stage3_fraction_complement[12] -> u_left.stage4_fraction_complement[12]
      +0.137 ns  func/fast  [clk]  row_right_offset[18] -> stage1_right_offset[18]
    palmira_rast setup
      +0.334 ns  func/slow  [clk]  rec_valid -> u_queue.input_record[28]
      +0.352 ns  func/slow  [clk]  rec_valid -> u_queue.input_record[55]
      +0.356 ns  func/slow  [clk]  rec_valid -> u_queue.input_record[63]
      +0.357 ns  func/slow  [clk]  rec_valid -> u_queue.input_record[60]
      +0.380 ns  func/slow  [clk]  rec_valid -> u_queue.input_record[0]
    palmira_rast hold
      +0.086 ns  func/fast  [clk]  u_merge2.history1_data[8] -> u_merge2.result_valid
      +0.089 ns  func/fast  [clk]  u_merge2.fetch_kind[1] -> u_merge2.merge_valid
      +0.098 ns  func/fast  [clk]  u_merge2.lookup_data[10] -> u_merge2.lookup_valid
      +0.099 ns  func/fast  [clk]  u_merge3.u_fifo.g_entry[2].value[31] -> u_merge3.u_fifo.g_entry[3].value[1]
      +0.101 ns  func/fast  [clk]  u_merge3.u_fifo.g_entry[14].value[31] -> u_merge3.u_fifo.g_entry[0].value[20]

Against the aims: workload power 20.763 mW a tile (aim 21.3) and 138.900 mW
for the top with its tiles (aim 142.5), so 15.2 of the 23.2 mW that the
copies cost are recovered; 2.889 ns from ``clk`` to any register (aim
3.5); hierarchy skew 0.195 ns (aim 0.256). The tile's 1.5 ns aim is
missed with 1.543 ns (below).

Hold buffers at the top
-----------------------

``make hold-buffers`` (``scripts/hold_buffers.py``) counts each hold buffer
once, at the first pin past the hold buffers, other buffers and delay cells
that its output reaches, and gives their area from the cell LEF. It stops on
a netlist that it cannot read whole (``make hold-buffers-bad`` cuts the
tile's netlist short). Scan inputs are timed only in shift mode; every other
kind is a functional path. Hold binds at the fast corner except into the
SRAMs, whose hold requirement of up to 1.0 ns binds at the slow corner.
Start units and clock branches were not tabulated for each buffer.

.. list-table::
   :header-rows: 1

   * - Pin served
     - top-ae
     - top-af
     - top-ag
     - top-aj
   * - Scan input of the next flop on a chain
     - 560
     - 1,760
     - 135
     - 83
   * - SRAM input
     - 482
     - 532
     - 462
     - 442
   * - Register input
     - 356
     - 684
     - 286
     - 459
   * - Output port (bmp_data)
     - 278 (273)
     - 308 (302)
     - 258 (255)
     - 217 (211)
   * - Logic
     - 177
     - 189
     - 134
     - 227
   * - Tile input
     - 0
     - 0
     - 0
     - 1
   * - Total, area, power
     - 1,853, 17,462 um2, 0.233 mW
     - 3,473, 32,309 um2, 0.295 mW
     - 1,275, 14,356 um2, 0.193 mW
     - 1,429, 16,364 um2, 0.235 mW

The causes, and what was done about each:

- Shift paths between neighbours on different clock nets. The chains were
  stitched by place before the tree, so 6,278 of the top's links and 2,075
  of the tile's joined flops on different clock nets, and copies of eight
  (top-af) made those links three times as costly as copies of four. The
  clock tree stage now regroups each chain by clock net (3,167 and 876
  such links in top-ag and tile-o). With the margin below, scan-input hold
  buffers fell to 83 at the top and 0 in the tile.
- The hold margin. Repair padded every path to 0.1 ns, which only the SRAM
  inputs called for. Repair now pads to 0.03 ns, and to 0.1 ns into the
  SRAMs through 0.12 ns of hold uncertainty at their clock pins in the
  flow alone. Sign-off hold slack stayed +0.086 ns (top) and +0.132 ns
  (tile), and flat hold +0.068 ns.
- The 0.2 ns reserve on the bitmap outputs holds 211 to 273 buffers. It
  covers flat hold at those ports (``runs/flat-timing.rst``) and was kept.
- The double derate on the tile views touches only paths at the tile
  pins, which hold one buffer.
- The SRAM inputs' own hold requirement holds 442 to 532 buffers, about 50
  a macro, which no tree or chain order removes.

The register-input and logic counts move between runs by some 150 with
the tree and placement (286 in top-ag, 459 in top-aj); they were not
analysed path by path. In the tile the hold buffers fell from 309 to 64
(464 um2, 0.072 mW), all of them on register inputs.

What limits the tile's latency
------------------------------

The tile's slowest register reads 1.543 ns in tile-q against the 1.5 ns
aim, and 1.527 to 1.597 ns over tile-o to tile-q, whose trees differ only
as their placements do. At the tree stage a change of the copies'
clustering alone moved the slowest register between 1.500 and 1.772 ns on
one placement (span limits of 100 to 500 um), in no order that follows the
limit, so the builder's own choices on the far branches set the last
0.1 ns. The structure sets the rest: the clock pin stands on the west edge
of a tile 2,084 um long, the builder spends five levels above the leaves
to reach the far end, and every register then waits for a leaf buffer, its
gate copy and the buffer behind the copy (0.5 ns of the 1.54 ns). The
attempts above that take levels out (copies that drive their registers,
the trunk of the flow's own, inverters) either lost the balance or the
power aim. The aim stays open in ``signoff/pending`` at 1.543 ns; the
top's aim for the whole hierarchy is met with 2.889 ns.
