Release 1.8 (tile-rel18, top-rel18, tile160-rel18, top160-rel18)
=================================================================

Release 1.8 is commit ``fd5bfb3``. It lays out the top of both speed
grades anew, with the record queue's SRAM upright in the west region's
south-west corner (``doc/west_region.rst``, ``runs/west-region.rst``),
writes the tiles' timing views from OpenROAD's extraction of the tile
(``runs/tile-views.rst``), and keeps release 1.7's tiles and release
1.6's ``rtl/``. Its runs of record are tile-r18 and top-r18 (the 140 MHz
grade, layouts tile-z and top-ar) and tile160-r18 and top160-r18 (the
160 MHz grade, layouts tile160-e and top160-h), made by ``make signoff
SIGNOFF_FLAGS=--record THREADS=14`` in 46 minutes 28 seconds (all four
levels and both grades' project checks).

Release runs
------------

From a clean clone of it beside the project's own checkout, with an empty
build folder and an empty ``HOME``, ``make signoff SIGNOFF_FLAGS=--release
THREADS=14`` synthesized all four levels, laid them out to GDS, ran the
sign-off command with ``--release`` on each grade's tile and then its top,
and then each grade's project checks. It took 49 minutes 11 seconds
(2,951 s) beside the two extra DRC runs below, and exited 0. Every level
gives SIGNOFF PASS, and every project check passes in both grades
(``build/flat/checks/verdicts.txt``,
``build/grade_160/flat/checks/verdicts.txt``)::

    140 MHz grade
    signoff-tile     exit 0   SIGNOFF PASS raster_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff-top      exit 0   SIGNOFF PASS palmira_rast: 31 passed; not applicable: frozen, rebuilt, faults
    flat-timing      exit 0   PASS
    ...
    tile-views       exit 0   PASS
    grade-designs    exit 0   PASS
    release-defs     exit 0   PASS
    160 MHz grade
    signoff-tile     exit 0   SIGNOFF PASS raster_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff-top      exit 0   SIGNOFF PASS palmira_rast_160: 31 passed; not applicable: frozen, rebuilt, faults
    flat-timing      exit 0   PASS
    ...
    tile-views       exit 0   PASS
    grade-designs    exit 0   PASS
    release-defs     exit 0   PASS

The lines left out are dft-checks, floorplan-tile, floorplan-top,
fanout-tile, fanout-top, ir-sum, clock-report, power-groups,
hold-buffers, reset-race, proofs, lef-pins and tile-lef-pins, each
``exit 0 PASS`` in both grades.

The clone lies beside the project's checkout, so the lock check ran and
passed at every level (``signoff lock`` in the clone: 0 of 68 locked files
missing or changed, LOCK PASS). The release runs compared their figures
with ``runs/signoff.csv``, which the record run had written, and found
them equal. All four final DEFs equal the checkout's bit for bit, and all
four GDS equal the checkout's by ``scripts/gds_digest.py``, which leaves
the dates out. ``make release-defs`` found each grade's tile DEF equal to
release 1.7's. ``signoff/pending`` holds only the project's own row on the
global route's overflow, which the sign-off command does not read.
Excerpts::

    tile-rel18 (raster_tile)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 81 s
    PASS  equiv        5 of 5 items passed, 86 s
    PASS  lvs          8 of 8 items passed, 337 s
    PASS  drc          3 of 3 items passed, 452 s
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=35911 cell_area_um2=5.7618e+05 wire_length_um=1.4599e+06 power_mw=18.653 setup_slack_ns=0.30749 hold_slack_ns=0.072779

    top-rel18 (palmira_rast)
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        45 of 45 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 467 s
    PASS  lvs          11 of 11 items passed, 672 s
    PASS  drc          3 of 3 items passed, 682 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=28202 cell_area_um2=8.4818e+05 wire_length_um=2.5028e+06 power_mw=126.18 setup_slack_ns=0.4211 hold_slack_ns=0.09235

    tile160-rel18 (raster_tile_160)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 85 s
    PASS  equiv        5 of 5 items passed, 89 s
    PASS  lvs          8 of 8 items passed, 320 s
    PASS  drc          3 of 3 items passed, 417 s
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=36068 cell_area_um2=5.8108e+05 wire_length_um=1.4625e+06 power_mw=21.806 setup_slack_ns=0.090473 hold_slack_ns=0.072959

    top160-rel18 (palmira_rast_160)
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        45 of 45 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 470 s
    PASS  lvs          11 of 11 items passed, 661 s
    PASS  drc          3 of 3 items passed, 680 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=28963 cell_area_um2=8.6448e+05 wire_length_um=2.5438e+06 power_mw=145.5 setup_slack_ns=0.33917 hold_slack_ns=0.066193

Each drc check notes that the kit's extra rules were not run, since these
are releases of over 10,000 cells, and that density was not checked.

Project checks of the release run::

    140 MHz grade
    PASS flat/func_slow: setup +0.343 ns, hold +0.284 ns, every loaded net annotated
    PASS flat/func_fast: setup +2.083 ns, hold +0.070 ns, every loaded net annotated
    PASS flat/shift_slow: setup +2.533 ns, hold +0.284 ns, every loaded net annotated
    PASS flat/shift_fast: setup +5.263 ns, hold +0.070 ns, every loaded net annotated
    PASS clock/slow: skew aim, clk: 0.150 ns from u_queue.record_accepted$_DFF_PP0_/CLK to u_merge1.clearing$_DFFE_PN1P_/CLK, aim 0.256 ns
    PASS reset_race/fast: load gated by +0.053 ns, acknowledge ahead by +0.138 ns, inputs settled by +5.074 ns
    160 MHz grade
    PASS flat/func_slow: setup +0.180 ns, hold +0.226 ns, every loaded net annotated
    PASS flat/func_fast: setup +1.426 ns, hold +0.041 ns, every loaded net annotated
    PASS flat/shift_slow: setup +1.110 ns, hold +0.226 ns, every loaded net annotated
    PASS flat/shift_fast: setup +4.214 ns, hold +0.041 ns, every loaded net annotated
    PASS clock/slow: skew aim, clk: 0.223 ns from u_decoder.trap_data[70]$_DFFE_PP_/CLK to u_merge2.g_stored[0].word[26]$_DFF_P_/CLK, aim 0.256 ns
    PASS reset_race/fast: load gated by +0.055 ns, acknowledge ahead by +0.204 ns, inputs settled by +3.941 ns

Figures
-------

The record runs, with the aims that the releases set (figures of the
sign-off command unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz (tile-r18, top-r18)
     - 160 MHz (tile160-r18, top160-r18)
   * - Setup, worst (tile; top)
     - +0.307 ns; +0.421 ns
     - +0.090 ns; +0.339 ns
   * - Hold, worst (tile; top)
     - +0.073 ns; +0.092 ns
     - +0.073 ns; +0.066 ns
   * - Flat setup and hold, worst mode and corner (aim at 160 MHz: hold
       +0.04 ns)
     - +0.343 ns, +0.070 ns
     - +0.180 ns, +0.041 ns
   * - Clock: tile most, across the hierarchy most, skew (aims 1.5, 3.5,
       0.256 ns)
     - 1.348, 2.495, 0.150 ns
     - 1.351, 2.682, 0.223 ns
   * - Power, sustained workload, typical (aims 132.0 and 151.5 mW for
       the top with its tiles)
     - 18.65 mW a tile, 126.18 mW the top
     - 21.81 mW a tile, 145.50 mW the top
   * - Static IR drop, VDD and VSS (tile + top), limit 1.5% a level
     - 0.066% + 0.085%, 0.052% + 0.083%
     - 0.060% + 0.090%, 0.057% + 0.109%
   * - Global route overflow of the top (end of stage)
     - 11 tracks
     - 1 track
   * - Cells after synthesis (tile; top's own)
     - 35,911; 28,202
     - 36,068; 28,963
   * - Standard cells and area in the final DEF, spares included (tile;
       top's own; ``make cell-classes``)
     - 40,899, 576,177 um2; 42,041, 848,181 um2
     - 40,960, 581,082 um2; 43,098, 864,480 um2
   * - Most loads on a register (limit 16)
     - 8
     - 8
   * - Hold buffers (tile; top)
     - 28; 847
     - 15; 788
   * - Segments per cycle (limit 0.98)
     - 0.9874
     - 0.9874
   * - Outline, top pins, tile LEF pins
     - release 1.3's, release 1.3's, release 1.6's
     - the same

Hand-off
--------

``make handoff`` and ``make -k handoff-check`` in the checkout, on the
record runs, for each grade::

    140 MHz grade
    PASS handoff/slow: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -4.2 ps)
    PASS handoff/typ: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -4.0 ps)
    PASS handoff/fast: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -2.9 ps)
    PASS lef-pins: every pin as in runs/release-1.3.pins
    160 MHz grade
    PASS handoff/slow: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -6.6 ps)
    PASS handoff/typ: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -3.7 ps)
    PASS handoff/fast: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -2.6 ps)
    PASS lef-pins: every pin as in runs/release-1.3.pins

Via current
-----------

``make via-current`` was added after the release run. It reads the drop
analysis of a sign-off run, which judges no current density, and holds the
largest current on each cut layer, over the fewest cuts of the grid's vias
there, to the technology LEF's limit read per square micron of cut, the
stricter reading. On the release runs (equal to the record's)::

    top-rel18
    PASS via-current/Via1: 44.7 uA in a via of at least 4 cuts, 11.2 uA a cut, limit 14.4 uA
    PASS via-current/TopVia1: 249.9 uA in a via of at least 4 cuts, 62.5 uA a cut, limit 247.0 uA
    top160-rel18
    PASS via-current/Via1: 48.5 uA in a via of at least 4 cuts, 12.1 uA a cut, limit 14.4 uA
    PASS via-current/TopVia1: 292.2 uA in a via of at least 4 cuts, 73.0 uA a cut, limit 247.0 uA

Via2 to Via4 carry the same currents as Via1 in the rail stacks, and
TopVia2 keeps 180 and 211 uA a cut against 8.1 mA. ``make
via-current-bad`` sees the analysis with one Via1 current raised a
hundredfold fail in both grades. From the next whole run on,
``make signoff`` runs the check among the project checks.

Extra DRC rules
---------------

The kit's extra rules, which the release runs leave out at this size, ran
on both grades' final top GDS from 10:25, as soon as the layouts were
final, each on one core with an output folder of its own (``signoff run
signoff/palmira_rast_extra.toml --only drc`` and the same for
``palmira_rast_160``, as ``make drc-extra-top`` runs them), from a copy of
the checkout and its build, beside the record and release runs. The GDS
they read equal the record's and the release clone's by
``scripts/gds_digest.py`` (``f329dc26...`` and ``185e09d3...``).

.. list-table::
   :header-rows: 1

   * - GDS
     - Rules
     - Result
     - Time
   * - 140 MHz top (top-ar)
     - the wells, front-end and back-end tables (590 rules), then the
       kit's maximal deck with the extra rules (272 rules)
     - PASS, 0 markers in 862 categories (the SRAMs, the kit's cells, as
       black boxes)
     - 17,480 s (4 h 51 min), 10:25 to 15:17; the maximal deck 14,770 s,
       at a peak of 16.8 GB
   * - 160 MHz top (top160-h)
     - the same
     - PASS, 0 markers in 862 categories
     - 17,881 s (4 h 58 min), 10:25 to 15:23; the maximal deck
       15,116 s, at a peak of 16.9 GB

Each drc check passed with the notes that the kit's SRAM cells were black
boxes, not checked inside, and that density was not checked. The runs took
a third longer than release 1.7's top (13,584 s), since they shared the
machine with the record and release runs. The tiles' results of release
1.7 stand, since their GDS are equal by digest: 862 rules and 0 markers
on each (1,787 s for the 140 MHz tile in release 1.6, 1,600 s for the
160 MHz tile in release 1.7).

CI
--

``.ci/run`` on clean clones with an empty ``HOME`` exited 0 on commit
``b233d09`` in 633 s and on commit ``5a44c85``, which adds the via current
check, in 635 s, each with the early sign-off runs of all four levels and
the tile views' check of both grades. The commits after it change
documents only.
