Tile timing views in both modes (top-r18, top160-r18)
=====================================================

The top is signed off on the tile's timing views, one for each corner
(``build/<tile>/abstract/raster_tile_{slow,typ,fast}.lib``), and both of
its modes read the same view. Each view is written from the routed tile in
a session of its own, from the tile's func constraints without their
``set_driving_cell`` lines, so ``scan_en`` and ``test_mode`` are held at 0
there. Review finding C7 expected such a view to have no scan arcs, so that
the top's own ``shift`` mode would time neither hold into a tile's
``scan_in`` nor the path from its ``scan_out``.

The figures below come from the record runs tile-r18 and top-r18 of the
140 MHz grade and tile160-r18 and top160-r18 of the 160 MHz grade, all
four of which pass. The tiles keep release 1.7's DEFs
(``make release-defs``), and both tops were laid out anew with the new
west region.

Scan arcs in the views
----------------------

The views carry the arcs. At each of the three corners of both grades,
every one of the eight ``scan_in`` bits has ``setup_rising`` and
``hold_rising`` on ``clk``, and every ``scan_out`` bit has its two
``rising_edge`` arcs on ``clk`` (early and late times). Holding ``scan_en``
at 0 takes none of them away:

- The tile's scan flops (``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``,
  ``sg13g2_sdfrbp_1``) check ``SCD`` against ``CLK`` with no condition on
  ``SCE``, so the check at the first flop of each chain stays, and the way
  from ``scan_in`` to it holds only buffers.
- Each ``scan_out`` is driven from its chain's last flop through a buffer
  of its own, with no mux on the way.

The top's ``shift`` mode therefore times these paths, as it did in release
1.7. In the setup report of top-r18 (``shift``, slow corner) the library
setup time of a tile's ``scan_in`` is the view's arc::

    Startpoint: scan_in[6] (input port clocked by clk)
    Endpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk)
                        0.2573    0.0176   17.6323 ^ u_tile0/scan_in[6] (raster_tile)
                        0.0668    0.0040   41.1628 ^ u_tile0/clk (raster_tile)
                                 -0.2000   40.9628   clock uncertainty
                                  0.3986   41.3615   library setup time
                                           23.7292   slack (MET)

Views written from other constraints
------------------------------------

On tile-r17 and tile160-r17 we also wrote every corner's view from the
tile's common constraints with ``scan_en`` and ``test_mode`` free, and
from the tile's ``shift`` constraints. Only ``rst_n`` changed its arcs
(setup up by 2.602 ns at the slow corner of the 140 MHz tile, and a
falling arc added), and ``scan_en`` and ``test_mode`` gained the arcs of
the ``SCE`` pins and of the test-mode mux. Every other arc, the scan arcs
among them, stayed within 0.3 ps.

With ``test_mode`` free, ``rst_n`` reaches every flop through the
test-mode mux and the reset tree, the path that the tile's own ``shift``
run holds to its 3.0 ns share. The new arc would count that share a second
time at the top, and in the top's ``shift`` mode at the slow corner it gave
-0.616 ns from ``rst_n`` to ``u_tile0/rst_n`` against +1.986 ns with the
view from the func constraints. Both of the top's modes hold ``scan_en``
and ``test_mode`` by case analysis, so their arcs would time nothing there.
The views are therefore still written from the func constraints.

These figures were read on the views' earlier extraction and were not
repeated. The tiles' layout is unchanged since, and the choice rests on the
tile's logic, not on its wires.

Wires of the views
------------------

The views now take their wires from OpenROAD's extraction of the routed
tile's DEF with the kit's rules, with the wire capacitance 12% up at the
slow corner and 12% down at the fast one (``flow/abstract/extract.tcl``).
That is the extraction that sign-off makes of the tile. The
``wires_{slow,typ,fast}.spef`` of each grade's abstract equal the SPEFs of
tile-r18 and tile160-r18 line for line, apart from the ``*DATE`` line.
Release 1.7's views rested on the place-and-route tool's own extraction, at
nominal RC for every corner and with no resistance on Via3, which read the
tile's clock tree some 4 to 5% fast (notes in ``tools/``).

Because the tiles' DEFs are release 1.7's, the extraction is the only
change against release 1.7's views. We compared every arc at the table
points of release 1.7's view. Every view keeps its 479 timing groups, and
none was added or taken out. New less old, over the bits and table points
of each arc, in ns:

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - ``scan_out`` clock to output
     - ``scan_in`` setup
     - ``scan_in`` hold
     - ``clk`` insertion (late)
     - ``dose_*`` clock to output
   * - 140, slow
     - +0.071 to +0.099
     - -0.092 to -0.079
     - +0.091 to +0.105
     - +0.074 to +0.078
     - +0.072 to +0.110
   * - 140, typical
     - +0.041 to +0.056
     - -0.062 to -0.049
     - +0.057 to +0.072
     - +0.044 to +0.057
     - +0.035 to +0.062
   * - 140, fast
     - +0.025 to +0.040
     - -0.046 to -0.034
     - +0.041 to +0.056
     - +0.040 to +0.054
     - +0.021 to +0.046
   * - 160, slow
     - +0.091 to +0.107
     - -0.100 to -0.087
     - +0.099 to +0.113
     - +0.062 to +0.079
     - +0.090 to +0.123
   * - 160, typical
     - +0.060 to +0.080
     - -0.069 to -0.059
     - +0.070 to +0.080
     - +0.036 to +0.065
     - +0.059 to +0.084
   * - 160, fast
     - +0.042 to +0.066
     - -0.054 to -0.045
     - +0.054 to +0.066
     - +0.037 to +0.056
     - +0.042 to +0.067

The tile's clock insertion grows by 0.02 to 0.11 ns, the most at the slow
corner, so every clock-to-output arc grows with it, and the ``scan_in``
checks move by about as much the other way. The ``row_*`` checks, which
also carry their data paths, change both ways (from -0.115 to +0.145 ns at
the slow corner of the 140 MHz tile), and the setup of ``rst_n`` falls by
0.083 and 0.097 ns at the slow corner. For the top's scan paths, the later
launch at ``scan_out`` takes setup slack and gives hold slack, and the
later capture at ``scan_in`` does the reverse.

Sign-off against flat timing
----------------------------

Flat timing of the record reads the same layouts (``make flat-timing``).
All eight runs pass. Those of ``shift``, the 140 MHz grade first::

    PASS flat/shift_slow: setup +2.533 ns, hold +0.284 ns, every loaded net annotated
    PASS flat/shift_fast: setup +5.263 ns, hold +0.070 ns, every loaded net annotated
    PASS flat/shift_slow: setup +1.110 ns, hold +0.226 ns, every loaded net annotated
    PASS flat/shift_fast: setup +4.214 ns, hold +0.041 ns, every loaded net annotated

For each tile pin we took the worst path through it from a flat session
set up as ``scripts/flat_timing.tcl`` sets it up (flat-r18, which repeats
the eight verdicts of the record exactly), and the same pin's slack from
the ``shift`` reports of top-r18 and top160-r18 (``sta.tsv``, the tile pin
as endpoint for ``scan_in`` and as startpoint for ``scan_out``). The table
gives the worst of each tile's eight bits as sign-off and flat in ns,
and in brackets the difference in ps.

.. list-table::
   :header-rows: 1

   * - Grade, corner, tile
     - ``scan_in`` setup
     - ``scan_in`` hold
     - ``scan_out`` setup
     - ``scan_out`` hold
   * - 140, slow, ``u_tile0``
     - +23.729, +23.661 (+68.1)
     - +2.100, +2.071 (+28.5)
     - +34.916, +34.864 (+51.3)
     - +0.668, +0.620 (+47.4)
   * - 140, slow, ``u_tile1``
     - +24.184, +24.116 (+67.5)
     - +1.548, +1.523 (+24.9)
     - +37.193, +37.154 (+39.8)
     - +0.589, +0.541 (+47.8)
   * - 140, slow, ``u_tile2``
     - +25.426, +25.361 (+64.2)
     - +0.851, +0.827 (+24.0)
     - +37.432, +37.394 (+38.2)
     - +0.516, +0.468 (+48.3)
   * - 140, slow, ``u_tile3``
     - +26.138, +26.073 (+65.7)
     - +0.526, +0.501 (+24.0)
     - +35.979, +35.930 (+49.2)
     - +0.614, +0.567 (+46.6)
   * - 140, fast, ``u_tile0``
     - +26.344, +26.311 (+32.9)
     - +0.729, +0.698 (+30.6)
     - +38.101, +38.069 (+31.8)
     - +0.196, +0.165 (+31.2)
   * - 140, fast, ``u_tile1``
     - +26.492, +26.460 (+32.2)
     - +0.518, +0.490 (+27.3)
     - +38.854, +38.828 (+26.2)
     - +0.172, +0.141 (+30.8)
   * - 140, fast, ``u_tile2``
     - +26.916, +26.885 (+30.9)
     - +0.284, +0.256 (+27.4)
     - +38.949, +38.924 (+25.1)
     - +0.160, +0.129 (+30.8)
   * - 140, fast, ``u_tile3``
     - +27.157, +27.127 (+30.5)
     - +0.158, +0.130 (+27.6)
     - +38.416, +38.386 (+30.1)
     - +0.183, +0.153 (+30.2)
   * - 160, slow, ``u_tile0``
     - +24.409, +24.362 (+47.3)
     - +1.255, +1.202 (+53.0)
     - +35.145, +35.094 (+50.9)
     - +0.739, +0.690 (+48.8)
   * - 160, slow, ``u_tile1``
     - +24.680, +24.632 (+47.9)
     - +0.967, +0.908 (+58.8)
     - +35.251, +35.199 (+52.7)
     - +0.769, +0.723 (+46.2)
   * - 160, slow, ``u_tile2``
     - +25.408, +25.364 (+43.7)
     - +0.847, +0.804 (+43.1)
     - +34.613, +34.564 (+49.6)
     - +0.787, +0.740 (+47.0)
   * - 160, slow, ``u_tile3``
     - +26.110, +26.065 (+45.3)
     - +0.477, +0.431 (+46.3)
     - +35.801, +35.750 (+51.4)
     - +0.841, +0.794 (+46.7)
   * - 160, fast, ``u_tile0``
     - +26.532, +26.505 (+27.4)
     - +0.460, +0.415 (+44.9)
     - +38.155, +38.121 (+33.5)
     - +0.240, +0.208 (+32.8)
   * - 160, fast, ``u_tile1``
     - +26.647, +26.620 (+27.7)
     - +0.334, +0.288 (+45.5)
     - +38.188, +38.153 (+34.7)
     - +0.272, +0.241 (+30.9)
   * - 160, fast, ``u_tile2``
     - +26.894, +26.869 (+25.6)
     - +0.283, +0.242 (+40.9)
     - +37.973, +37.942 (+31.7)
     - +0.271, +0.240 (+30.6)
   * - 160, fast, ``u_tile3``
     - +27.138, +27.113 (+25.6)
     - +0.146, +0.105 (+41.1)
     - +38.361, +38.329 (+31.7)
     - +0.270, +0.239 (+30.5)

Sign-off reads more slack than flat timing on every bit, by 24 to 70 ps.
These agree within 30 ps:

- hold into ``scan_in`` at the slow corner of the 140 MHz grade, every
  tile (24 to 28 ps),
- hold into ``scan_in`` of ``u_tile1`` to ``u_tile3`` and setup from
  ``scan_out`` of ``u_tile1`` and ``u_tile2`` at the fast corner of the
  140 MHz grade (25 to 28 ps),
- setup into ``scan_in`` at the fast corner of the 160 MHz grade, every
  tile (26 to 28 ps).

The other entries of the fast corner lie between 30.1 and 35 ps, apart
from hold into ``scan_in`` in the 160 MHz grade (41 to 46 ps). At the slow
corner every other entry lies between 38 and 68 ps, the most on setup
into ``scan_in`` in the 140 MHz grade.

To split the difference we timed both tops in a session of our own
(views-r18) on the record's final netlist and parasitics, the views and the
constraints of the mode. With the platform's Liberty it repeats the
sign-off slack at every tile scan pin within 2.7 ps. With the kit's
Liberty, which flat timing reads, it gives the Liberty share, and the rest
is the views' share against flat timing. Ranges over the 32 bits of each
row, in ns:

.. list-table::
   :header-rows: 1

   * - Grade, corner, path
     - Sign-off less flat
     - Liberty revision
     - Rest
   * - 140, slow, ``scan_in`` setup
     - +0.062 to +0.070
     - +0.039 to +0.046
     - +0.023 to +0.024
   * - 140, slow, ``scan_in`` hold
     - +0.024 to +0.031
     - +0.040 to +0.048
     - -0.016
   * - 140, slow, ``scan_out`` setup
     - +0.036 to +0.051
     - +0.040 to +0.054
     - -0.005 to -0.004
   * - 140, slow, ``scan_out`` hold
     - +0.042 to +0.054
     - +0.041 to +0.053
     - +0.003 to +0.004
   * - 140, fast, ``scan_in`` setup
     - +0.029 to +0.034
     - +0.029 to +0.032
     - +0.001
   * - 140, fast, ``scan_in`` hold
     - +0.027 to +0.031
     - +0.030 to +0.033
     - -0.003 to -0.002
   * - 140, fast, ``scan_out`` setup
     - +0.025 to +0.032
     - +0.028 to +0.035
     - -0.003 to -0.002
   * - 140, fast, ``scan_out`` hold
     - +0.029 to +0.036
     - +0.027 to +0.034
     - +0.001 to +0.002
   * - 160, slow, ``scan_in`` setup
     - +0.042 to +0.065
     - +0.042 to +0.064
     - +0.001
   * - 160, slow, ``scan_in`` hold
     - +0.042 to +0.059
     - +0.043 to +0.060
     - -0.002
   * - 160, slow, ``scan_out`` setup
     - +0.035 to +0.053
     - +0.040 to +0.056
     - -0.005
   * - 160, slow, ``scan_out`` hold
     - +0.044 to +0.057
     - +0.041 to +0.055
     - +0.003 to +0.004
   * - 160, fast, ``scan_in`` setup
     - +0.025 to +0.038
     - +0.030 to +0.043
     - -0.005
   * - 160, fast, ``scan_in`` hold
     - +0.041 to +0.046
     - +0.031 to +0.037
     - +0.009
   * - 160, fast, ``scan_out`` setup
     - +0.025 to +0.035
     - +0.028 to +0.038
     - -0.003
   * - 160, fast, ``scan_out`` hold
     - +0.029 to +0.039
     - +0.027 to +0.036
     - +0.002

The views are no longer a cause. On ``scan_out`` they agree with flat
timing within 5 ps at both corners of both grades, where release 1.7's
views had read 0.024 to 0.107 ns off on release 1.7's layouts. On
``scan_in`` the rest stays within 9 ps except at the slow corner of the
140 MHz grade, where the port budgets' reference moves it. Two causes
remain:

- **Liberty revision.** Sign-off reads the platform's copy of the cell
  Liberty (0.1.3), flat timing the kit's (0.1.4) (*Flat timing*, *Kit and
  platform Liberty*). With the platform's copy the early and the late clock
  arrival lie closer together, by some 25 ps each at the top's registers
  and some 10 ps each at a tile's clock pin at the slow corner of the
  140 MHz grade (``u_merge0.g_stored[0].word[2]``, ``u_tile0/clk``). Every
  scan path runs between a top register, or a port budget counted from
  one, and a tile, so setup and hold gain alike, 27 to 64 ps. Without this
  share every bit would agree with flat timing within 24 ps.
- **Port budgets' reference.** ``scan_in`` paths start at top ports whose
  budgets count from the register nearest the mean clock arrival, and in
  flat timing that mean takes in the tiles' registers. At the slow corner
  of the 140 MHz grade the mean is 2.433 ns flat against 2.417 ns
  hierarchically on the kit's Liberty, and the reference register differs,
  which moves setup by +0.023 ns and hold by -0.016 ns on every bit.

Flat timing passes on every one of these paths, and it stays their check.
Its least hold on them is +0.129 ns (from ``u_tile2/scan_out``,
140 MHz) and +0.105 ns (into ``u_tile3/scan_in``, 160 MHz) at the fast
corner. The views carry every scan arc, rest on the tile's sign-off
parasitics and are checked by ``make tile-views``, so finding C7 is
closed.

Functional mode
---------------

The views add their scan arcs to the top's ``func`` timing as well. The top
holds ``scan_en`` at 0 there by case analysis, but the views' arcs carry no
condition, so every path from a ``scan_in`` port into a tile and from a
tile's ``scan_out`` to the next top register's ``SCD`` is timed with the
scan ports' func budgets (30% of the period on their chain's clock). That
is right for ``func``. The chains carry nothing there, but the tile's first
scan flop checks ``SCD`` whatever ``SCE`` holds, as the top's own scan
flops do, and a view written with ``scan_en`` at 0 cannot tie its arcs to
that pin. Timing them keeps every path into and out of a tile bounded, at
the cost of a little pessimism. Hold equals that of ``shift`` bit for bit,
because both modes give the scan ports a minimum delay of 0 from the same
reference.

Worst over the four tiles in ``func``, sign-off first and flat second, in
ns:

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - ``scan_in`` setup
     - ``scan_in`` hold
     - ``scan_out`` setup
     - ``scan_out`` hold
   * - 140, slow
     - +0.729, +0.660
     - +0.526, +0.501
     - +2.058, +2.006
     - +0.516, +0.467
   * - 140, fast
     - +3.343, +3.310
     - +0.158, +0.130
     - +5.243, +5.211
     - +0.160, +0.129
   * - 160, slow
     - +0.784, +0.737
     - +0.477, +0.431
     - +0.863, +0.814
     - +0.739, +0.690
   * - 160, fast
     - +2.907, +2.880
     - +0.146, +0.105
     - +4.223, +4.192
     - +0.240, +0.208

None of them sets the top's ``func`` slack. The worst is setup into
``u_tile0/scan_in`` at the slow corner, the 36th worst setup endpoint of
top-r18 (+0.729 against +0.421 ns) and the 551st of top160-r18 (+0.784
against +0.339 ns). The least scan hold, at the fast corner, is +0.158 and
+0.146 ns against the tops' +0.092 and +0.066 ns.

View check
----------

``make tile-views`` (``scripts/check_tile_views.py``) reads the scan pins
from the grade's tile LEF and fails unless each corner's view gives every
``scan_in`` bit setup and hold on ``clk`` and every ``scan_out`` bit a
clock-to-output arc on ``clk``, each with its tables. A view that does not
read, or whose groups do not close, fails too. ``make ci`` runs it after
the abstract, and ``make signoff`` among the project checks, where it
passed in the record in both grades.

We ran both targets again in both grades on a copy of the record's
abstract folders, with the LEF and the views marked as up to date, so that
nothing was rebuilt. The 140 MHz grade gives these lines, and the 160 MHz
grade the same under ``raster_tile_160``::

    build/raster_tile/abstract/raster_tile_slow.lib: setup and hold on 8 scan_in bits, clock-to-output on 8 scan_out bits, all on clk
    build/raster_tile/abstract/raster_tile_typ.lib: setup and hold on 8 scan_in bits, clock-to-output on 8 scan_out bits, all on clk
    build/raster_tile/abstract/raster_tile_fast.lib: setup and hold on 8 scan_in bits, clock-to-output on 8 scan_out bits, all on clk
    PASS tile-views: every scan pin of build/raster_tile/abstract/raster_tile.lef has its arcs in 3 views

``make tile-views-bad`` takes the timing groups of the scan pins out of a
copy of the slow view and sees the check fail, in both grades (the list
of missing arcs is cut here)::

    build/bad/tile_views/raster_tile_slow.lib: 24 missing arcs
      scan_in[0] has no setup arc on clk
      scan_in[0] has no hold arc on clk
    FAIL tile-views: 1 of 3 views lack scan arcs
    tile-views-bad: the slow view without scan arcs failed the check as expected

Times
-----

A flat session through every tile scan pin took about 7 s at 4 threads,
a session on the views about 1.5 s, and each check about 2 s.

Not run
-------

- No layout stage or sign-off ran for this record. The views, netlists,
  parasitics and reports are those of the record runs.
- The per-pin tables and the split of the difference come from scratch
  sessions (views-r18 and flat-r18), which are not make targets.
- The typical corner was not timed against flat timing. Its views were
  compared arc by arc only.
- The views from other constraints were not written again on the new
  extraction.
- The Liberty revision's share stays in sign-off. It is not a property of
  the views and is not corrected here.
