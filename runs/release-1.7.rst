Release 1.7 (tile-rel17, top-rel17, tile160-rel17, top160-rel17)
=================================================================

Release 1.7 is commit ``10ba87b``. It adds the 160 MHz speed grade
(``raster_tile_160``, ``palmira_rast_160``) beside the 140 MHz grade
(``raster_tile``, ``palmira_rast``), both laid out from release 1.6's
``rtl/`` (``doc/speed_grade.rst``, ``runs/speed-grade.rst``). Its runs of
record are tile-r17 and top-r17 (the 140 MHz grade, whose layouts equal
release 1.6's tile-z and top-aq bit for bit) and tile160-r17 and
top160-r17 (the 160 MHz grade, layouts tile160-e and top160-g), made by
``make signoff SIGNOFF_FLAGS=--record THREADS=14`` on the same commit's
flow in 43 minutes 30 seconds (all four levels and both grades' project checks).

Release runs
------------

From a clean clone of it beside the project's own checkout, with an empty
build folder and an empty ``HOME``, ``make signoff SIGNOFF_FLAGS=--release
THREADS=14`` synthesized all four levels, laid them out to GDS, ran the
sign-off command with ``--release`` on each grade's tile and then its top,
and then each grade's project checks. It took 39 minutes 2 seconds (2,342 s) and exited
0. Its verdicts (``build/flat/checks/verdicts.txt`` for the 140 MHz
grade, ``build/grade_160/flat/checks/verdicts.txt`` for the 160 MHz
grade)::

    140 MHz grade
    signoff-tile     exit 0   SIGNOFF PASS raster_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff-top      exit 0   SIGNOFF PASS palmira_rast: 31 passed; not applicable: frozen, rebuilt, faults
    flat-timing      exit 0   PASS
    dft-checks       exit 0   PASS
    floorplan-tile   exit 0   PASS
    floorplan-top    exit 0   PASS
    fanout-tile      exit 0   PASS
    fanout-top       exit 0   PASS
    ir-sum           exit 0   PASS
    clock-report     exit 0   PASS
    power-groups     exit 0   PASS
    hold-buffers     exit 0   PASS
    reset-race       exit 0   PASS
    proofs           exit 0   PASS
    lef-pins         exit 0   PASS
    tile-lef-pins    exit 0   PASS
    grade-designs    exit 0   PASS
    release-defs     exit 0   PASS
    160 MHz grade
    signoff-tile     exit 0   SIGNOFF PASS raster_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff-top      exit 0   SIGNOFF PASS palmira_rast_160: 31 passed; not applicable: frozen, rebuilt, faults
    flat-timing      exit 0   PASS
    dft-checks       exit 0   PASS
    floorplan-tile   exit 0   PASS
    floorplan-top    exit 0   PASS
    fanout-tile      exit 0   PASS
    fanout-top       exit 0   PASS
    ir-sum           exit 0   PASS
    clock-report     exit 0   PASS
    power-groups     exit 0   PASS
    hold-buffers     exit 0   PASS
    reset-race       exit 0   PASS
    proofs           exit 0   PASS
    lef-pins         exit 0   PASS
    tile-lef-pins    exit 0   PASS
    grade-designs    exit 0   PASS

The clone lies beside the project's checkout, so the lock check ran and
passed at every level (``signoff lock`` in the clone: 0 of 68 locked files missing or changed, LOCK PASS). The release
runs compared their figures with ``runs/signoff.csv``, which the record run
had written, and found them equal. All four final DEFs equal those of the checkout's build bit for bit, and the 140 MHz grade's equal release 1.6's (``release-defs``). ``signoff/pending`` is empty.
Excerpts::

    tile-rel17 (raster_tile)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 63 s
    PASS  equiv        5 of 5 items passed, 71 s
    PASS  lvs          8 of 8 items passed, 246 s
    PASS  drc          3 of 3 items passed, 309 s
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=35911 cell_area_um2=5.7618e+05 wire_length_um=1.4599e+06 power_mw=18.653 setup_slack_ns=0.30749 hold_slack_ns=0.072779

    top-rel17 (palmira_rast)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        45 of 45 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  mutants      2 of 2 items passed, 394 s
    PASS  lvs          11 of 11 items passed, 531 s
    PASS  drc          3 of 3 items passed, 554 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=28202 cell_area_um2=8.4469e+05 wire_length_um=2.5201e+06 power_mw=126.27 setup_slack_ns=0.52332 hold_slack_ns=0.099125

    tile160-rel17 (raster_tile_160)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 61 s
    PASS  equiv        5 of 5 items passed, 64 s
    PASS  lvs          8 of 8 items passed, 233 s
    PASS  drc          3 of 3 items passed, 302 s
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=36068 cell_area_um2=5.8108e+05 wire_length_um=1.4625e+06 power_mw=21.806 setup_slack_ns=0.090473 hold_slack_ns=0.072959

    top160-rel17 (palmira_rast_160)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        45 of 45 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 405 s
    PASS  lvs          11 of 11 items passed, 493 s
    PASS  drc          3 of 3 items passed, 514 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=28963 cell_area_um2=8.6945e+05 wire_length_um=2.6598e+06 power_mw=146.68 setup_slack_ns=0.2765 hold_slack_ns=0.04207

Each drc check notes that the kit's extra rules were not run, since these
are releases of over 10,000 cells, and that density was not checked.

Project checks of the release run::

    140 MHz grade
    PASS flat/func_slow: setup +0.340 ns, hold +0.252 ns, every loaded net annotated
    PASS flat/func_fast: setup +2.132 ns, hold +0.041 ns, every loaded net annotated
    PASS flat/shift_slow: setup +1.518 ns, hold +0.252 ns, every loaded net annotated
    PASS flat/shift_fast: setup +4.858 ns, hold +0.041 ns, every loaded net annotated
    PASS clock/slow: skew aim, clk: 0.233 ns from u_decoder.base_y_bottom[8]$_DFFE_PP_/CLK to u_merge2.result_addr[5]$_DFF_P_/CLK, aim 0.256 ns
    PASS reset_race/fast: load gated by +0.035 ns, acknowledge ahead by +0.184 ns, inputs settled by +4.636 ns
    160 MHz grade
    PASS flat/func_slow: setup +0.054 ns, hold +0.183 ns, every loaded net annotated
    PASS flat/func_fast: setup +1.405 ns, hold +0.016 ns, every loaded net annotated
    PASS flat/shift_slow: setup +0.887 ns, hold +0.183 ns, every loaded net annotated
    PASS flat/shift_fast: setup +4.170 ns, hold +0.016 ns, every loaded net annotated
    PASS clock/slow: skew aim, clk: 0.200 ns from u_merge1.clear_done$_DFFE_PN0P_/CLK to u_tile3/u_left.stage2_far_shift[3]$_DFF_P_/CLK, aim 0.256 ns
    PASS reset_race/fast: load gated by +0.060 ns, acknowledge ahead by +0.166 ns, inputs settled by +3.900 ns

The two grades against each other
---------------------------------

The record runs, with the 160 MHz grade's aims where the issue of the grade
set one (figures of the sign-off command unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz (tile-r17, top-r17)
     - 160 MHz (tile160-r17, top160-r17)
   * - Setup, worst (tile; top)
     - +0.307 ns; +0.523 ns
     - +0.090 ns; +0.277 ns
   * - Hold, worst (tile; top)
     - +0.073 ns; +0.099 ns
     - +0.073 ns; +0.042 ns
   * - Flat setup and hold, worst mode and corner
     - +0.340 ns, +0.041 ns
     - +0.054 ns, +0.016 ns
   * - Clock: tile most, across the hierarchy most, skew (aims 1.5, 3.5,
       0.256 ns)
     - 1.348, 2.559, 0.233 ns
     - 1.351, 2.632, 0.200 ns
   * - Power, sustained workload, typical (aims at 160 MHz: 22.4, 151.5 mW)
     - 18.65 mW a tile, 126.27 mW the top
     - 21.81 mW a tile, 146.68 mW the top
   * - Static IR drop, VDD and VSS (tile + top), limit 1.5% a level
     - 0.066% + 0.065%, 0.052% + 0.052%
     - 0.060% + 0.075%, 0.057% + 0.060%
   * - Cells after synthesis (tile; top's own)
     - 35,911; 28,202
     - 36,068; 28,963
   * - Standard cells and area in the final DEF, spares included (tile;
       top's own; ``make cell-classes``)
     - 40,899, 576,177 um2; 41,605, 844,692 um2
     - 40,960, 581,082 um2; 43,446, 869,450 um2
   * - Tile utilization against 58% (after the scan swap, placed)
     - 58.0%, 60.5%
     - 58.1%, 60.8%
   * - Most loads on a register (limit 16)
     - 8
     - 8
   * - Hold buffers (tile; top)
     - 28; 669
     - 15; 736
   * - Segments per cycle (limit 0.98)
     - 0.9874
     - 0.9874
   * - Outline, top pins, tile LEF pins
     - release 1.3's, release 1.3's, release 1.6's
     - the same

The 140 MHz grade's figures are release 1.6's: ``make release-defs``
found both final DEFs equal to release 1.6's bit for bit
(``runs/release-1.6.md5``), and the sign-off figures equal release 1.6's
record in ``runs/signoff.csv``.

Extra DRC rules
---------------

Release 1.7's releases leave out the kit's extra rules, as the sign-off
command does at a release of over 10,000 cells, so they ran in DRC runs
of their own (``make drc-extra-tile``, ``make drc-extra-top``, two
threads), beside the other runs:

.. list-table::
   :header-rows: 1

   * - GDS
     - Run
     - Rules
     - Result
     - Time
   * - 160 MHz tile (tile160-r17's layout)
     - ``make drc-extra-tile GRADE=160 THREADS=2``,
       ``build/signoff/raster_tile_160_extra``
     - 862 KLayout rules
     - PASS, 0 markers
     - 1,600 s
   * - Release 1.6's top (commit ``5b081a3``, rebuilt in a checkout of its
       own with ``make all THREADS=14``; final DEFs equal to
       ``runs/release-1.6.md5``)
     - ``make drc-extra-top THREADS=2`` in that checkout,
       ``build/signoff/palmira_rast_extra``
     - the wells, front-end and back-end tables (590 rules), then the
       kit's maximal deck with the extra rules
     - PASS, 0 markers (the SRAMs, the kit's cells, as black boxes)
     - 13,584 s (3 h 46 min), 04:49 to 08:35; the extra rules alone
       13,381 s

The top's run started at the beginning of the session, at 04:49. Its main
tables ran in 38 minutes (04:52 to 05:30) and left no marker (their own
marker files: 0 items in 590 categories). The extra rules run in the
kit's maximal deck, flat on one core with its log sent to ``/dev/null``,
so the run told nothing of how far it had come until it ended. It ended
at 08:35 after 3 h 46 min, with 862 rules run and 0 markers (``Number of
DRC errors for maximum rule set: 0`` in its log, no item in its marker
file of 272 categories), at a peak of 16.9 GB. The drc check passed, with
the notes that the kit's SRAM cells were black boxes, not checked inside,
and that density was not checked. The top's extra rules, open since
release 1.6, therefore pass on release 1.6's top GDS. Release 1.7's
140 MHz top has the same final DEF, and its GDS equals that one record
for record but for the time stamps of the library and its cells
(compared record by record with those stamps left out), so the result
holds for it. The 140 MHz tile's extra rules passed in release 1.6 (862
rules, 1,787 s), and its layout is unchanged. The 160 MHz top's extra
rules were not run: at some 3 h 46 min on one core they would not have
ended within this session.

Hand-off
--------

``make handoff``, ``make handoff-check`` and ``make lef-pins`` then ran in
the checkout on the record runs' layouts, for each grade (``GRADE=160``
writes ``build/grade_160/handoff``). Every check passed::

    140 MHz grade
    PASS handoff/slow: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -4.4 ps)
    PASS handoff/typ: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -4.6 ps)
    PASS handoff/fast: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -3.3 ps)
    PASS lef-pins: every pin as in runs/release-1.3.pins
    160 MHz grade
    PASS handoff/slow: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst +5.3 ps)
    PASS handoff/typ: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst +3.9 ps)
    PASS handoff/fast: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst +3.0 ps)
    PASS lef-pins: every pin as in runs/release-1.3.pins

The 160 MHz grade's SDC gives ``clk`` a period of 6.25 ns, the 140 MHz
grade's 7.142 ns; the APB and scan clocks are the same. ``make
tile-lef-pins`` (a project check of both grades) found each grade's tile
LEF pins equal to release 1.6's tile.

CI
--

A clean clone of commit ``7c608fc`` (the release commit with the records
of this page's first part) ran ``.ci/run`` with an empty ``HOME`` and
exited 0 in 485 s (8 minutes 5 seconds, ``make ci THREADS=8``). It runs
the early sign-off runs of all four levels: ``raster_tile`` and
``palmira_rast`` on their placed tile and synthesized top, and
``raster_tile_160`` and ``palmira_rast_160`` the same way, each grade's
tile placed with its equivalence proof, scan check, floorplan and fanout
checks, besides the lock, design, bench, coverage and mutant checks. A
clean clone of commit ``80dc8db``, with this page's records and the
extra DRC result, passed the same way in 509 s; the commits after it
change documents only.
