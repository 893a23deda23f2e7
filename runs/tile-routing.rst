Tile clock tree and routing
===========================

The tile is routed by four stages after the row clones, each with a
database and a DEF of its own:

- ``9_cts``: the clock tree, the constraints read again with the tree in
  place, setup and hold repair at the slow and the fast corner, and
  legalization.
- ``10_route_global``: global routing with reduced capacity on the lower
  layers, repair on the routes, and antenna repair.
- ``11_route_detail``: fill cells, detailed routing, and timing on
  extracted wires.
- ``12_eco``: repair of slews, loads, setup and hold on the extracted
  wires, with only the touched nets routed again, and fill.

The final DEF and GDS, the abstract and the pictures are made from
``12_eco``. Timing in this record is the flow's, on nominal extracted
wires at the slow corner for setup and at both corners for hold, unless it
is marked as the sign-off command's.

Settings
--------

- The tree has at most 8 sinks a cluster, because the fanout limit of 8
  binds clock nets too. Buffers stand at most 160 um apart, the least that
  the tree builder takes (40 rows), and skew is bounded at 0.15 ns.
- Hold is repaired to a margin of 0.1 ns and setup to 0.05 ns.
- Global routing offers 0.65 less of Metal2 and 0.15 less of Metal3 and
  Metal4. Metal3 is the only horizontal signal layer of the tile, since
  Metal5 holds its grid, so it keeps the reduction of the upper layers.
- Fill is ``sg13g2_fill_1`` to ``_8`` only, with no decap cells.
- A detailed route stops after 64 iterations or 3,000 s with its
  violations left, and the stage then fails on them. No route came near
  either: the tile's closed in four iterations, the top's in nine.

Scan enable slews (tile-h)
--------------------------

The first routed tile met timing in the flow (+0.366 ns, hold +0.118 ns,
no router violation), but the sign-off command found the scan enable
nets over the slew limit in both modes::

    fail slew/func/slow_1p08V_125C: 34 pins over; worst
      g_stage_gate[4].u_gate.u_cell/SCE 1.521 ns (at most 1),
      stage3_tag[5]$_DFF_P_/SCE 1.502 ns (at most 1)

The flow times the functional mode, in which ``scan_en`` and
``test_mode`` are held at 0 by case analysis. The timer gives no slew to a
constant net, so ``repair_design`` never saw these nets, also not with its
option for case-analysis ports. With the case analysis lifted in a scratch
session, the same pins read up to 1.37 ns on the flow's wires.

The fix lifts the case analysis of both ports while ``repair_design``
runs at global route and in the ECO, and sets it again before timing
repair (``repair_design_all`` in ``flow/common.tcl``).

Port delay cell (tile-i)
------------------------

With the scan enable mended, four pins remained::

    stage1_right_offset[25]$_DFF_P_/D   1.000000   1.079929   -0.079930 (VIOLATED)
    input4290/X                         1.000000   1.070266   -0.070266 (VIOLATED)

``input4290`` is the port buffer of ``row_right_offset[25]``, which drives
840 um of wire to its stage-1 register. After detailed routing it was still
a buffer with a slew of 0.30 ns. The hold repair of the ECO then swapped it
for ``sg13g2_dlygate4sd2_1``, whose slew on the flow's nominal wires was
0.957 ns, under the limit. The sign-off command extracts the slow corner
with the maximum RC, about 11 % over nominal, and read 1.08 ns.

A first try with ``repair_design -slew_margin 15`` in the ECO changed
nothing, because the delay cell comes from the hold repair that follows
it. The ECO now sets a slew limit of 0.85 ns for its own session before
any repair, so that hold repair too keeps that margin, and keeps 10 % of
each capacitance limit in hand. The committed constraints keep 1.0 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-h
     - tile-i
     - tile-j
   * - Flow WNS, hold (ns)
     - +0.366, +0.118
     - +0.434, +0.118
     - +0.434, +0.118
   * - Cells, area (um2)
     - 41,730, 581,463
     - 41,955, 585,543
     - 41,956, 585,559
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0
     - 0, 0
   * - Sign-off slew pins over 1.0 ns
     - 34
     - 4
     - 0
   * - Sign-off setup, hold (ns)
     - +0.657, +0.140
     - +0.612, +0.135
     - +0.612, +0.135

The stages of tile-j:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Cells
     - Utilization
   * - 8_row_clones
     - +0.693
     - +0.280 (ideal clocks)
     - 38,566
     - 60.5 %
   * - 9_cts
     - +0.314
     - +0.095
     - 40,357
     - 63.0 %
   * - 10_route_global
     - +0.295
     - +0.100
     - 41,480
     - 64.3 %
   * - 11_route_detail
     - +0.432
     - +0.001
     - 41,480
     - 64.3 %
   * - 12_eco
     - +0.434
     - +0.118
     - 41,956
     - 64.7 %

The tree has 968 buffers in up to 27 levels, for 3,402 sinks. Its
latency is 2.91 to 2.97 ns at the slow corner, with 64 ps of skew in the
builder's own count. Hold repair after the tree added 830 buffers, most of
them on the row inputs, whose hold budget of 0 ns counts from the mean
clock arrival at the tile's registers. Global routing ended with no
overflow after three rounds (the tightest place at 115 % of what detailed
routing can fill), and the detailed route closed in four iterations. The
ECO added 476 hold buffers and routed 1,124 nets again.

Sign-off quick groups (tile-j)
------------------------------

``signoff run signoff/raster_tile.toml --only
slack,electrical,clocks,routing,antenna`` passed every item of the five
groups but the rows of ``signoff/pending`` that still hold them open::

    FAIL  electrical   19 of 20 items passed, 49 s
            fail pending/*: nothing fails under the pending row raster_tile:electrical: remove the row
    figures: wire_length_um=1.4666e+06 period_ns=7.142 setup_slack_ns=0.612 hold_slack_ns=0.1354

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - tile-j
   * - Setup slack, slow, typical, fast (ns)
     - +0.612, +1.414, +1.850
   * - Hold slack, slow, typical, fast (ns)
     - +0.397, +0.234, +0.135
   * - Clock latency, skew, port skew (ns)
     - 2.797, 0.136, 0.038
   * - Wire length, vias
     - 1,466,606 um, 289,489
   * - Router violations
     - 0

Whole sign-off run (tile-j)
---------------------------

``signoff run signoff/raster_tile.toml`` on tile-j passed lock, design,
size, bench, coverage and mutants, and every other group failed only on
its row of ``signoff/pending`` (22 rows), which fails once nothing under it
fails. ``record`` stays open, because ``runs/signoff.csv`` has no row for
the tile yet. The extra rules of the decks were run, since the
configuration does not leave them out.

.. list-table::
   :header-rows: 1

   * - Group
     - Result (sign-off)
   * - drc
     - 862 KLayout rules, no marker
   * - lvs
     - 83,165 instances, 42,137 nets and 243 ports compared, no open,
       short or port fault
   * - ir
     - VDD 0.084 % (1 mV), VSS 0.046 %, limit 1.5 %
   * - power
     - 19.2 mW at the workload, 4.1 mW of it in the clock
   * - placement
     - utilization 64.7 %

Left open
---------

- The 22 rows of ``signoff/pending`` for ``raster_tile`` now fail only
  because nothing under them fails, and must be removed, and the tile's
  row in ``runs/signoff.csv`` must be written by a run with ``--record``.
- The ECO's margin of 0.85 ns is wider than the 11 % between the
  extractions needs. It is judged by the sign-off electrical group alone.
