Hold buffers at the top (release 1.3, hold-a to hold-missed-bc)
===============================================================

Release 1.3's top (top-al) holds 1,622 hold buffers, 17,761 um2 of cells.
Every one of them comes from revision A's layout (top-ak), since the
functional ECO added none. By the stage that put them in, 13 come from
detailed placement, 647 from the clock tree stage, 737 from the repair on
the global routes and 225 from the ECO stage on the extracted wires. This
record groups them by where their paths start and end and on which branch
of the clock tree they are captured, and measures what each suspected cause
adds on release 1.3's own placement.

The study ran in a scratch folder outside the checkout, on copies of the
flow scripts of commit 88e564c.

The hold table
--------------

``make hold-table`` (``scripts/hold_table.py``) reads a routed top's
netlist and the Liberty of the cells, the SRAM and the tile
(``HOLD_TABLE_NETLIST``, ``$(TOP_DIR)/final.v`` unless set). For each hold
buffer it finds:

- the start unit, the first hierarchy name of the cell that drives the
  buffer chain, followed back through buffers and delay cells. A tile
  instance (``u_tile1``), an SRAM instance or an input port is named as
  such, and ``top`` stands for a cell of the top module outside any unit.
- the end unit, found forward through buffers and logic up to every pin
  with a timing check and every output port. A register counts under its
  unit, an SRAM input under the SRAM instance and a port under its name.
- the end pin kind (register D, scan input, SRAM input, tile input, clock
  gate, output port).
- the clock branch, which is the capturing clock followed back from the
  clock pin that the end's hold check refers to. The branch names the part
  of the tree at the end: a register leaf (``gated`` where a clock gate
  lies on the way), an SRAM's ``A_CLK`` or ``B_CLK``, or a tile's ``clk``
  pin with its instance. An output port takes the clock of the registers
  that launch into it.

A buffer whose chain reaches ends of several kinds is counted once, at the
kind that asks for the most hold in the views: SRAM inputs, tile inputs,
output ports, clock gates, register D, reset, scan input. On release 1.3
this applies to 143 buffers, nearly all of them on merge-slice nets that
feed an SRAM input and a register. Where the ends of one kind lie in
several units, the shared part of their names is kept (``u_merge0.*`` is
both banks of one slice).

The script stops with a ``FAIL hold_table`` line and exit status 1 on a
netlist without ``endmodule``, an instance or pin that the Liberty files
do not describe, a buffer chain with no driver or with nothing past it, and
a clock pin that does not lead back to a clock port. ``make
hold-table-bad`` moves the first hold buffer's output to a new net that
reaches nothing::

    FAIL hold_table: hold13595 leads nowhere: no register, macro pin or output port past hold_open
    hold-table-bad: the open buffer output stopped the script as expected

A copy cut at 3 MB stopped on ``has no endmodule``. Both were run on
release 1.3's netlist from its release build, because ``build/`` was
being rebuilt.

Before (release 1.3)
--------------------

From ``make hold-table`` on release 1.3's ``final.v`` (top-al). The 22
groups of 30 or more buffers are listed. The other 61 groups hold 430
buffers.

.. list-table::
   :header-rows: 1

   * - Start unit
     - End unit
     - End pin
     - Clock branch
     - Buffers
     - End pins
   * - u_merge2
     - u_merge2.u_bank1.u_macro
     - SRAM input
     - clk, SRAM B_CLK
     - 98
     - 40
   * - u_tile0
     - u_merge0
     - register D
     - clk, gated register
     - 79
     - 41
   * - u_reciprocal
     - u_reciprocal
     - register D
     - clk, gated register
     - 78
     - 39
   * - u_merge1
     - u_merge1.u_bank1.u_macro
     - SRAM input
     - clk, SRAM B_CLK
     - 76
     - 42
   * - u_merge2
     - bmp_data
     - output port
     - clk, output port
     - 76
     - 32
   * - u_tile1
     - u_merge1
     - register D
     - clk, gated register
     - 73
     - 42
   * - top
     - u_queue.u_ram.u_macro
     - SRAM input
     - clk, SRAM A_CLK
     - 68
     - 27
   * - u_merge0
     - u_merge0.*
     - SRAM input
     - clk, SRAM B_CLK
     - 53
     - 84
   * - u_reciprocal
     - u_fifo
     - register D
     - clk, gated register
     - 53
     - 70
   * - u_tile2
     - u_merge2
     - register D
     - clk, gated register
     - 53
     - 39
   * - u_feeder
     - u_feeder
     - scan input
     - clk, gated register
     - 50
     - 30
   * - u_merge3
     - u_merge3.*
     - SRAM input
     - clk, SRAM B_CLK
     - 50
     - 46
   * - u_tile3
     - u_merge3
     - register D
     - clk, gated register
     - 47
     - 35
   * - u_fifo
     - u_fifo
     - scan input
     - clk, gated register
     - 46
     - 26
   * - u_merge3
     - bmp_data
     - output port
     - clk, output port
     - 43
     - 31
   * - u_merge2
     - u_merge2.u_bank0.u_macro
     - SRAM input
     - clk, SRAM B_CLK
     - 41
     - 21
   * - u_merge1
     - bmp_data
     - output port
     - clk, output port
     - 37
     - 30
   * - u_merge3
     - u_merge3.u_bank0.u_macro
     - SRAM input
     - clk, SRAM B_CLK
     - 37
     - 42
   * - u_merge3
     - u_merge3.u_bank1.u_macro
     - SRAM input
     - clk, SRAM B_CLK
     - 37
     - 42
   * - u_merge0
     - bmp_data
     - output port
     - clk, output port
     - 34
     - 29
   * - u_merge2
     - u_merge2
     - scan input
     - clk, gated register
     - 33
     - 23
   * - u_reciprocal
     - u_reciprocal
     - scan input
     - clk, gated register
     - 30
     - 18

By clock branch the buffers are 672 on gated register leaves, 503 at SRAM
``B_CLK`` pins, 182 at ``A_CLK`` pins, 193 at output ports, 66 on ungated
register leaves, 3 at clock gates and 3 at both SRAM clocks. No buffer ends
at a tile input and every end is captured by ``clk``.

For the cause study the groups fall into five families. The stage columns
count the buffers by the stage whose netlist first holds them.

.. list-table::
   :header-rows: 1

   * - Family
     - Buffers
     - Placement
     - Tree
     - Global route
     - ECO
   * - SRAM inputs (B_CLK 503, A_CLK 182, both 3)
     - 688
     - 13
     - 546
     - 102
     - 27
   * - Tile outputs into merge-slice registers
     - 270
     - 0
     - 12
     - 119
     - 139
   * - Scan inputs
     - 245
     - 0
     - 35
     - 182
     - 28
   * - Other register inputs
     - 226
     - 0
     - 32
     - 169
     - 25
   * - Output ports (bmp_data 190)
     - 193
     - 0
     - 22
     - 165
     - 6

Cause study on release 1.3's placement
--------------------------------------

The start is release 1.3's top placement before the tree
(``rel13-build/palmira_rast/8_row_clones.odb``, revision A). The clock
tree stage was rerun from a copy of ``flow/cts/tree.tcl`` with its hold
repair taken out and everything else as in the release, setup repair
included, at 4 threads. The unchanged copy of the stage rebuilt release
1.3's ``9_cts.def`` bit for bit. Each run then counts the ends whose hold
slack at a corner is under the repair's margin of 0.03 ns and adds up how
far they fall short of it. The runs went on through a copy of the global
route stage, also without hold repair, and were counted again there on the
global routes.

The runs are named after the variants:

- hold-a: as in release 1.3.
- hold-b: the tile's timing views written from tile-q's routed database
  (``rel13-build/raster_tile/12_eco.odb``) as ``flow/abstract/write.tcl``
  does, one corner a session, but without the constraints'
  ``set_timing_derate`` lines, as the hand-off views are written. The same
  script with the derates kept rebuilt release 1.3's three views bit for
  bit.
- hold-c: without the flow's extra hold uncertainty at the SRAM clock pins
  (``macro_hold_reserve``), so those pins take the constraints' 0.05 ns in
  place of 0.12 ns.
- hold-bc: b and c together.
- hold-a/d and hold-bc/d: the same sessions read again with
  ``set_timing_derate`` 1.0 on clock paths alone. Data paths keep their 5 %
  derates. This is analysis only, and the sign-off derates stay.
- hold-e: without the 0.2 ns hold reserve on the ``clk`` outputs
  (``port_hold_reserve``), added for the bitmap group.

Ends under 0.03 ns, and their total shortfall in ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree, slow
     - Tree, fast
     - Global route, slow
     - Global route, fast
   * - hold-a
     - 295, -93.89
     - 570, -86.06
     - 427, -116.40
     - 559, -102.55
   * - hold-b
     - 289, -92.65
     - 567, -85.35
     - 419, -109.13
     - 561, -97.46
   * - hold-c
     - 278, -74.25
     - 518, -61.84
     - 395, -88.45
     - 534, -71.70
   * - hold-bc
     - 272, -72.71
     - 514, -61.08
     - 401, -93.51
     - 524, -76.58
   * - hold-a/d
     - 269, -70.38
     - 423, -59.46
     - 305, -79.38
     - 485, -74.37
   * - hold-bc/d
     - 250, -51.10
     - 360, -37.30
     - 271, -56.81
     - 434, -50.39
   * - hold-e
     - 294, -93.75
     - 445, -72.43
     - 330, -104.25
     - 498, -76.45

The stage's own repair found 571 ends under the margin on the same tree,
against the 570 counted here at the fast corner, of which the slow ends are
a part.

The same ends by family, hold-a at the tree stage, fast and slow, with the
clock paths at 1.0 beside them:

.. list-table::
   :header-rows: 1

   * - Family
     - hold-a fast
     - hold-a/d fast
     - hold-a slow
     - hold-a/d slow
   * - SRAM inputs, B_CLK
     - 265, -55.07
     - 253, -46.16
     - 237, -77.55
     - 230, -60.33
   * - SRAM inputs, A_CLK
     - 106, -15.67
     - 89, -10.06
     - 58, -16.34
     - 39, -10.05
   * - Output ports
     - 125, -13.59
     - 81, -3.24
     - 0
     - 0
   * - Other register inputs
     - 65, -1.67
     - 0
     - 0
     - 0
   * - Scan inputs
     - 9, -0.07
     - 0
     - 0
     - 0
   * - Tile outputs into merge registers
     - 0
     - 0
     - 0
     - 0

Sixty of the other register ends are ``rec_data`` into ``u_queue``, which
hold only one buffer in the release. On the global routes the families are
the same, with output ports now under the margin at the slow corner too
(94 ends). The tile-output, scan and register families, which hold 741
buffers in the release, have no end under the margin at either point
without any hold repair. Their cause lies in the repair (below).

What each cause adds
--------------------

**SRAM inputs.** These ends need the SRAM's own hold time, 0.92 to 0.97 ns
at the slow corner and 0.35 to 0.37 ns at the fast corner, after paths of
0.2 to 0.7 ns from their registers. The SRAM clock pins are hung after the
tree on the nearest leaf with room, which shares the tree with the
launching registers only down to the ninth level. The 5 % derates then act
on 1.1 to 1.3 ns of clock path on each side. hold-a at the tree stage,
slow corner::

    Startpoint: u_merge2.result_data[8]$_DFFE_PP_
    Endpoint: u_merge2.u_bank1.u_macro
       0.166    1.542 ^ clkbuf_9_3_0_clk/X (sg13g2_buf_8)
       0.000    2.649 ^ u_merge2.result_data[8]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                3.357   data arrival time
       0.186    1.740 ^ clkbuf_9_3_0_clk/X (sg13g2_buf_8)
       0.214    3.037 ^ clkbuf_leaf_335_clk/X (sg13g2_buf_2)
       0.120    3.158   clock uncertainty
      -0.198    2.960   clock reconvergence pessimism
       0.920    3.880   library hold time
               -0.523   slack (VIOLATED)

With the clock paths at 1.0 the same path reads -0.403 ns (0.120 ns from
the clock derates), and it reads -0.277 ns against -0.332 ns at the fast
corner. The worst end of the study, ``u_queue.u_ram.u_macro/A_DIN[2]``,
misses by 0.789 ns at the slow corner, of which 0.199 ns are clock derates
and 0.07 ns the macro reserve, against a library hold of 0.972 ns. Taken
over the families, the clock derates make 16 % (B_CLK, fast) to 38 %
(A_CLK, slow) of the SRAM shortfall. The macro reserve (hold-c) takes 52
ends and 24 ns off the fast corner. In hold-missed (below) the SRAM inputs
still hold 565 buffers, some 63 a macro, mostly for the library hold
itself.

**Output ports.** The 0.2 ns reserve on the ``clk`` outputs accounts for
125 of the 570 fast ends at the tree stage (hold-e). The port budget counts
from the register nearest the mean clock arrival, here in ``u_feeder``,
which shares little of the tree with the output registers, so the clock
derates add 0.094 ns on top. hold-a at the tree stage, fast corner::

    Startpoint: u_merge1.u_fifo.word_out[20]$_DFF_P_
    Endpoint: bmp_data[52] (output port clocked by clk)
       0.000    1.196 ^ u_merge1.u_fifo.word_out[20]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                1.428   data arrival time
       0.000    1.349 ^ u_feeder.current_inverse_left[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      -0.043    1.356   clock reconvergence pessimism
       0.200    1.556   output external delay
               -0.127   slack (VIOLATED)

**Tile views with derates.** The derated views carry hold arcs at the tile
inputs that are 0.042 ns (fast) and 0.095 ns (slow) larger on average than
the derate-free ones, and the same clock-to-output arcs. No top path into a
tile input comes near the margin, so hold-b moves the counts by a few ends.

**Padding beyond the margin.** The tile-output group shows what fills the
three register families. hold-a at the tree stage, fast corner, with no
hold repair::

    Startpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_merge0.lookup_valid$_DFF_PN0_
       0.017    0.622 ^ u_tile0/clk (raster_tile)
       0.746    1.368 v u_tile0/dose_valid (raster_tile)
       0.001    1.430 ^ u_merge0.lookup_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      -0.100    1.337   library hold time
                0.031   slack (MET)

Such ends meet the margin, narrowly, and with the clock paths at 1.0 this
one reads +0.099 ns. The place-and-route tool's hold repair pads ends that
meet the margin as well, to keep slack in hand. In release 1.3's global
route stage the repair started at a worst hold slack of +0.001 ns with 66
ends under the margin and put in 725 buffers. The ECO stage started at
+0.040 ns with none under the margin and put in 225.

Repair trials
-------------

Four runs take the same placement through the tree, global route, detailed
route and ECO stages, from copies of the stage scripts. hold-flow is the
release's flow, and it rebuilt top-ak's ``12_eco.def`` bit for bit.
hold-missed sets the repair of every stage to leave alone the ends that
meet the margin (an option of the place-and-route tool's own repair).
hold-missed-b adds the derate-free tile views, and hold-missed-bc also
drops the macro reserve. The sign-off figures come from the sign-off
command's slack group alone (``--only slack``) in a clone of release 1.2
(5747947), the commit whose constraints and configuration fit revision A,
with the tile views that each run's flow read. Flat timing is ``make
flat-func_fast`` and ``flat-func_slow`` of that clone, on the top's sign-off
files and the tile's release 1.3 sign-off run. On hold-flow both gave
release 1.2's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - hold-flow
     - hold-missed
     - hold-missed-b
     - hold-missed-bc
   * - Hold buffers
     - 1,622
     - 659
     - 652
     - 532
   * - SRAM inputs
     - 688
     - 565
     - 564
     - 456
   * - Output ports
     - 193
     - 69
     - 74
     - 58
   * - Tile outputs, scan and other registers
     - 741
     - 25
     - 14
     - 18
   * - Flow hold slack after the ECO stage (ns)
     - +0.058
     - +0.036
     - +0.036
     - +0.033
   * - Sign-off slack group
     - PASS
     - PASS
     - PASS
     - PASS
   * - Sign-off setup, hold (ns)
     - +0.421, +0.096
     - +0.314, +0.061
     - +0.649, +0.061
     - +0.133, +0.039
   * - Sign-off hold at the slow corner (ns)
     - +0.309
     - +0.200
     - +0.227
     - +0.111
   * - Flat hold, fast and slow (ns)
     - +0.076, +0.255
     - +0.029, +0.149
     - +0.035, +0.176
     - +0.016, +0.074
   * - Flat setup, slow (ns)
     - +0.172
     - +0.032
     - +0.353
     - +0.054

Without the padding the flat hold margin at the fast corner falls to the
repair's 0.03 ns, on a register path in ``u_reciprocal``. Without the macro
reserve the worst hold at sign-off and in flat timing moves to SRAM data
inputs (``u_merge1.u_bank0.u_macro/B_DIN[11]``, +0.016 ns flat), which is
what the reserve was set for. Setup moves with the layout. Its worst flat
path runs from ``u_fifo`` to ``u_feeder`` in hold-flow and hold-missed and
was not analysed.

Recommended fixes
-----------------

- Repair hold only at ends under the margin, in every stage. On release
  1.3's placement this removes 963 buffers, 716 of them in the
  tile-output, scan and register families, and the slack group still
  passes. The setting
  belongs to the place-and-route tool's repair, so it goes into a hook in
  ``tools/``. If a flat hold margin above 0.03 ns is wanted, the hold
  margin should be raised for it, not left to padding.
- Write the tile's timing views without ``set_timing_derate``, as the
  hand-off views already are, so that the flow, the sign-off and the
  hand-off read one set of views. It saves few buffers, but the tile
  inputs' setup and hold arcs lose a derate that the top applies again.
- Keep the macro reserve and the port reserve until their causes are
  removed. Dropping the macro reserve saves another 120 buffers but leaves
  0.016 ns of flat hold at the SRAM inputs.
- Hang each SRAM clock pin on the branch of the registers that launch into
  it, so that the shared clock path reaches further down. The clock derates
  cost up to 0.2 ns (slow) and 0.09 ns (fast) at these pins now. This
  trial was not run.

After (release 1.4)
-------------------

``make hold-table`` on top-am (commit f4bf933) finds 1,204 hold buffers in
68 groups, against 1,622 in 83 on top-al. On top-ao, release 1.4's layout
(commit 5c9fd6e), it finds 952 in 48 groups. The padding of ends that
already meet the margin was not turned off in release 1.4, so the flow
still pads them. The clock trees of top-am and top-ao are shorter (2.64 and
2.62 ns mean against 2.88 ns), which takes less of the 5 % clock derate.

.. list-table::
   :header-rows: 1

   * - Clock branch
     - top-al buffers
     - top-am buffers
     - top-ao buffers
   * - gated register leaf
     - 672
     - 341
     - 192
   * - SRAM ``B_CLK``
     - 503
     - 504
     - 451
   * - output port
     - 193
     - 211
     - 172
   * - SRAM ``A_CLK``
     - 182
     - 138
     - 119
   * - ungated register leaf
     - 66
     - 0
     - 10
   * - clock gate
     - 3
     - 7
     - 6
   * - tile ``clk``
     - 0
     - 1
     - 0
   * - several
     - 3
     - 2
     - 2

The largest groups of top-am are the tile outputs into their merge slice's
registers (``u_tile0`` 90, ``u_tile1`` 88, ``u_tile2`` 44, ``u_tile3`` 43),
the merge slices into their SRAMs' write ports and the bitmap outputs.
On top-ao the tiles' outputs take 46 to 50 buffers each (the tile pins now
arrive together), and the largest groups are the merge slices into their
SRAMs' ``B_CLK`` ports (451 in all) and the bitmap outputs (171).

Causes that release 1.4 removes or keeps:

- Tile views with derates. Kept: the clock-to-output arcs carry no derate
  in the view and the check arcs carry the tile's own, and the top derates
  cell delays only, so no arc is derated twice. A view without derates
  makes the tile's input checks 0.04 to 0.09 ns optimistic.
- Clock latency under the 5 % derate. Reduced by the shorter top tree.
- SRAM hold reserve of 0.12 ns. Kept, because the sign-off extraction reads
  wires that the flow does not see; without it the worst hold moved onto an
  SRAM data pin in the trial hold-missed-bc.
- Padding of ends that already meet the margin. Not removed in this
  release; the trial hold-missed showed 659 buffers with sign-off hold
  +0.061 ns on release 1.3's placement.

Not run
-------

- The whole sign-off run on any trial layout. Only the slack group and the
  func-mode flat timing ran, not shift-mode flat timing, the electrical,
  routing, DRC and LVS groups.
- The trials on revision B. They end at the ECO stage of revision A, before
  the functional ECO, and release 1.4's layout will be built differently.
- The clock-path derate analysis on the extracted wires. It was read at the
  tree stage and on the global routes only.
- The SRAM clock-pin trial above, and any change to the tree.
- The tile's own 64 hold buffers.
- ``make hold-table`` on ``build/``, which was being rebuilt during the
  study.
