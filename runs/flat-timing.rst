Flat timing (tile-j, top-aa to top-ac)
======================================

Each level is signed off on its own, and the top is timed there with the
tile's Liberty view, so no path through a tile port is timed from end to
end. ``make flat-timing`` times ``palmira_rast`` as one design, with the
four tile instances read from the tile's own routed netlist and parasitics.
The inputs are those of the last whole sign-off run of each level
(``layout/final.v`` and ``parasitics/CORNER.spef`` under
``build/signoff/raster_tile`` and ``build/signoff/palmira_rast``), the
kit's Liberty of the corner for the cells and the SRAM, and the top's
constraints of the mode, read with ``clock_tree_built`` set and every clock
propagated. The slow corner reads the maximum RC extraction and the fast
corner the minimum. ``scripts/flat_timing.tcl`` runs in the place-and-route
tool (notes in ``tools/``) and writes ``build/flat/MODE_CORNER.rpt`` with
the worst paths of each group.

A run fails on any of these:

- negative setup or hold slack in any path group (setup includes recovery
  and ``set_max_delay`` paths, hold includes removal),
- a loaded driver without parasitics, in the flat design or in the tile
  read alone,
- a net at a tile port with no entry in the top's parasitics,
- a net with more than one driver,
- a missing input, or a netlist, parasitics file or constraint file that
  does not read.

The tile is read alone first because a net at a tile port takes
parasitics from both files, so an entry missing from either would go
unseen in the flat design.

Results
-------

The tile is tile-j and the top top-ac. The levels' own figures are those
of their whole sign-off runs. A difference is the flat slack less the
level's own.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup, hold (ns)
     - Tile setup, hold (ns)
     - Top setup, hold (ns)
     - Flat less tile (ns)
     - Flat less top (ns)
   * - func, slow
     - +0.138, +0.299
     - +0.612, +0.397
     - +0.266, +0.333
     - -0.474, -0.098
     - -0.128, -0.034
   * - func, fast
     - +1.990, +0.086
     - +1.850, +0.135
     - +2.086, +0.122
     - +0.140, -0.049
     - -0.096, -0.036
   * - shift, slow
     - -2.152, +0.299
     - +2.027, +0.397
     - +2.496, +0.333
     - -4.179, -0.098
     - -4.648, -0.034
   * - shift, fast
     - +3.431, +0.086
     - +5.067, +0.135
     - +5.300, +0.122
     - -1.636, -0.049
     - -1.869, -0.036

Every loaded driver is annotated in all four runs, and no net has two
drivers. The drivers without a load (346 in the flat design, 8 in the tile
alone) are unread APB inputs, unused SRAM read data and eight dangling
buffers in the tile. Three runs pass, and shift at the slow corner fails on
the reset bound below. A run took 4.6 to 5.5 s at 4 threads, and ``make
flat-timing`` 19 s for the four.

The worst hold at the fast corner crosses the levels, from the top's
``scan_in[29]`` to the first flop of a tile chain::

    hold          +0.086 ns, scan_in[29] to u_tile3/stage1_left_offset[9]$_DFF_P_/SCD (clk)

Joined scan output (top-aa)
---------------------------

On top-aa the check failed at func and slow::

    hold          -5.942 ns, u_regs.apb_irq$_DFF_PP0_/Q to u_reciprocal.entry_divisor[0]$_DFF_P_/D (clk)
    two drivers   net314 (_28162_/L_LO, output314/X)

The tie cell of the constant register ``u_reciprocal.entry_divisor[0]``
drove a net named ``scan_out[32]``, left from the RTL's tied scan output
after the scan stitch moved the port to ``net314``. The DEF keeps the two
nets apart, but nets and ports share one name space in Verilog, so the
netlist's ``assign scan_out[32] = net314`` joined them. The last flop of
the ``apb_clk`` chain then drove the D input of a ``clk`` register, and the
tie cell fought the port buffer. The sign-off command's whole run of
top-aa reported the same net in its structure and crossings checks. From
top-ab on the scan stitch renames the constant net, and the check finds no
net with two drivers. A scratch copy of top-aa with the net renamed timed
at +0.061 ns setup and +0.287 ns hold at func and slow.

Reset bound in shift (top-aa to top-ac)
---------------------------------------

In shift, ``test_mode`` bypasses the reset synchronizers, so ``rst_n``
reaches every flop of the tiles straight from the top's port. Each level
holds that path to 7.142 ns (``set_max_delay -from rst_n``), but only up
to its own port. In the flat design the two parts add up::

    setup         -2.152 ns, rst_n to u_tile0/stage_valid[6]$_DFF_PP0_/RESET_B (clk)
    setup         -2.111 ns, rst_n to u_tile0/u_table.g_entry[1].u_gate.u_cell/GATE (clk)

The limit is 6.90 ns (7.142 ns less 0.242 ns of recovery time). Inside the
tile the path passes the test-mode mux and 26 buffers in series and takes
about 4.97 ns in every run. The top's part to the ``rst_n`` pin of ``u_tile0``
moves with its layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Top to tile pin (ns)
     - Flat slack at shift, slow (ns)
   * - top-aa
     - 4.03
     - -2.099
   * - top-ab
     - 2.90
     - -0.969
   * - top-ac
     - 4.08
     - -2.152

This is not fixed. The limits hold the top's longest ``set_max_delay`` to
7.142 ns, so the bound cannot grow. It must be split between the levels,
with the tile's share in its own constraints, and the reset nets of both
levels built to their shares. In func the tile's ``rst_n`` comes from the
top's reset synchronizer, and the worst recovery slack at the slow corner
is +1.277 ns, inside ``u_tile0``.

Kit and platform Liberty
------------------------

The sign-off command reads the platform's copy of the standard-cell
Liberty (revision 0.1.3, in ``$FLOW_HOME/platforms/ihp-sg13g2/lib``), while
the flat check and the flow read the kit's (0.1.4). With the platform's
copy the flat check gives the top's own hold within 1 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat, kit Liberty (ns)
     - Flat, platform Liberty (ns)
     - Top (ns)
   * - func, slow
     - +0.138, +0.299
     - +0.234, +0.333
     - +0.266, +0.333
   * - func, fast
     - +1.990, +0.086
     - +2.093, +0.123
     - +2.086, +0.122
   * - shift, slow
     - -2.152, +0.299
     - -2.080, +0.333
     - +2.496, +0.333
   * - shift, fast
     - +3.431, +0.086
     - +3.468, +0.123
     - +5.300, +0.122

Setup differs a little more, because the port budgets count from the
register nearest the mean clock arrival, and in the flat design that mean
takes in the tiles' registers. For ``clk`` at the slow corner it is
6.829 ns flat against the top's own 6.859 ns, so input paths gain and
output paths lose 30 ps. At func and slow the flat worst is an output
(``u_reciprocal.g_divide[5].held_divisor[13]`` to ``scan_out[4]``), where
the top's own worst is an input (``rec_valid`` to
``u_queue.input_record[56]``). The kit's revision is about 0.1 ns slower
than the platform's on these paths.

Not checked
-----------

- The typical corner is not run.
- Each level is extracted alone, so coupling between a tile's wires and
  the top's wires beside or above it is in neither file.
- The four tile instances share one extraction of the tile.
- ``make signoff`` has not yet run from a clean checkout. Its project
  checks (``make project-checks``) were run on tile-j and top-ac.

Split reset bound (tile-k, top-ad)
----------------------------------

With the bound split (3.0 ns in the tile, 3.2 ns at the top, specification
*Reset paths in test mode*) and designed reset trees at both levels, shift
passes at both corners::

    PASS flat/shift_slow: setup +0.602 ns, hold +0.343 ns, every loaded net annotated
    PASS flat/shift_fast: setup +4.252 ns, hold +0.061 ns, every loaded net annotated
    PASS flat/func_fast: setup +2.108 ns, hold +0.061 ns, every loaded net annotated
    FAIL flat/func_slow: setup slack -0.151 ns, u_reciprocal.previous_left[0]$_DFFE_PP0P_/Q to scan_out[15] (clk)

The func miss at the slow corner is new. Two chain ends of the top reach
their ``scan_out`` pins on the north edge through eight small repair
buffers (about 4.4 ns of wire and buffers). In func mode these ports keep
30 % of the period, counted from the mean clock arrival of the registers.
Flat, that mean includes the tile registers, whose arrival is now
different from the top's own, and the budget tightens by about 0.17 ns; the
top's own run passes the same path by +0.015 ns. It stays in
``signoff/pending``; a routed ECO with strong repeaters on the two chain
ends is the fix.

Port repeaters and the hold reserve (tile-l, top-ae)
----------------------------------------------------

The cause of the func miss was the wire, not the budget: the chain end to
``scan_out[15]`` ran through eleven ``sg13g2_buf_1`` and ``buf_2`` cells
that repair had strung every 100 to 200 um, 4.4 ns from the register to the
port. Detailed placement now walks back from every output port's buffer
and gives each net on the way that is longer than 500 um a chain of
``sg13g2_buf_16`` repeaters, kept from repair; a chain whose straight line
would cross a macro takes the shortest three-leg way beside the macros
(137 repeaters on the ways to 353 ports, 41 chains led around a tile or an
SRAM, top-ae). The straight chains of trial top-ae1 had passed flat timing
but failed the sign-off slew limit on one pin, where the legalizer had
pushed a repeater to the far side of a tile.

With the chain ends fast, flat timing in func at the fast corner then
failed hold on the bitmap outputs in trials on a nominal extraction
(-0.008 ns on ``bmp_data[112]``, top-ae3; -0.045 and -0.051 ns in top-ae4
and top-ae5, whose reserve had the wrong sign and eased hold instead): their
budgets count from the register nearest the mean clock arrival, which in
flat timing is a tile register with little of its clock path in common
with the output registers, while the flow's own sessions pick a top
register. The top's stages now repair the ``clk`` outputs to 0.2 ns more
hold than the constraints ask (the derivation stands in the top's tree and
route settings); the sign-off runs read the constraints unchanged.

``make project-checks`` on the whole runs tile-l and top-ae::

    PASS flat/func_slow: setup +0.223 ns, hold +0.334 ns, every loaded net annotated
    PASS flat/func_fast: setup +1.973 ns, hold +0.080 ns, every loaded net annotated
    PASS flat/shift_slow: setup +0.787 ns, hold +0.334 ns, every loaded net annotated
    PASS flat/shift_fast: setup +4.438 ns, hold +0.080 ns, every loaded net annotated

Flat timing passes in both modes at both corners. The worst paths of each
run are in ``build/flat/MODE_CORNER.rpt``; at func and slow the worst
setup path is now ``u_merge3.clear_done`` to ``u_bridge.compute_ready``
(+0.223 ns), and the worst hold path at the fast corner is
``u_queue.input_record[63]`` into the queue SRAM (+0.080 ns). The items under *Not checked* above still hold, except that
``make signoff`` ran from a clean checkout for the release
(``runs/README.rst``, *make signoff*).
