Release 1.6 (tile-rel16, top-rel16)
===================================

Release 1.6 is commit ``5b081a3``. It lays out revision C of the
specification from ``rtl/`` and ``tb/`` at both levels, with the power
recovery of ``power-recovery.rst``, the check of the reset race of
``reset-race.rst`` and spare clock gates and diodes in the spare clusters
(``spare-cells.rst``). Its runs of record are tile-z and top-aq, made by
``make signoff SIGNOFF_FLAGS=--record THREADS=14`` on the same commit's
flow in 24 minutes 26 seconds.

From a clean clone of it beside the project's own checkout, with an empty
build folder and an empty ``HOME``, ``make signoff SIGNOFF_FLAGS=--release
THREADS=14`` synthesized both levels, laid them out to GDS, ran the
sign-off command with ``--release`` on the tile (run tile-rel16) and then
on the top (run top-rel16), and then the project's own checks. It took 21
minutes 31 seconds (1,291 s) and exited 0. Its verdicts
(``build/flat/checks/verdicts.txt``)::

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

The clone lies beside the project's checkout, so the lock check ran and
passed at both levels (``signoff lock`` in the clone: 0 of 88 locked files
missing or changed, LOCK PASS). Both release runs compared their figures
with ``signoff.csv``, which the record run had written from tile-z and
top-aq, and found them equal. Both final DEFs equal those of the
checkout's build bit for bit. ``signoff/pending`` is empty. Excerpts::

    tile-rel16
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 60 s
    PASS  slack        39 of 39 items passed, 76 s
    PASS  equiv        5 of 5 items passed, 77 s
    PASS  lvs          8 of 8 items passed, 306 s
    PASS  drc          3 of 3 items passed, 390 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=35911 cell_area_um2=5.7618e+05 wire_length_um=1.4599e+06 power_mw=18.653 setup_slack_ns=0.30749 hold_slack_ns=0.072779

    top-rel16
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        45 of 45 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 412 s
    PASS  lvs          11 of 11 items passed, 555 s
    PASS  drc          3 of 3 items passed, 577 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=28202 cell_area_um2=8.4469e+05 wire_length_um=2.5201e+06 power_mw=126.27 setup_slack_ns=0.52332 hold_slack_ns=0.099125

Project checks of the release run::

    PASS flat/func_fast: setup +2.132 ns, hold +0.041 ns, every loaded net annotated
    PASS flat/func_slow: setup +0.340 ns, hold +0.252 ns, every loaded net annotated
    PASS flat/shift_fast: setup +4.858 ns, hold +0.041 ns, every loaded net annotated
    PASS flat/shift_slow: setup +1.518 ns, hold +0.252 ns, every loaded net annotated
    PASS clock/slow: skew aim, clk: 0.233 ns from u_decoder.base_y_bottom[8]$_DFFE_PP_/CLK to u_merge2.result_addr[5]$_DFF_P_/CLK, aim 0.256 ns
    PASS reset_race/fast: load gated by +0.035 ns, acknowledge ahead by +0.184 ns, inputs settled by +4.636 ns

Extra DRC rules
---------------

A release of over 10,000 cells leaves out the kit's extra rules, so they
ran once on each level's final GDS in a DRC run of its own (``make
drc-extra``, with two threads, beside other runs), on the checkout's build
of commit ``5b081a3``, whose final DEFs are those of the release. The
tile's run passed. The top's run started at 23:57 and its main rules ran
in the first 40 minutes without a marker (front end, back end and wells,
read from the run's own marker files), but its extra rules, which the
kit's deck runs on one core, had not finished after 3 hours 20 minutes of
run time, when this record was written. The top's extra rules therefore
have no result, and they stay open.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Rules
     - Result
     - Time
   * - ``raster_tile``
     - ``build/signoff/raster_tile_extra``
     - 862 (590 without the extra rules)
     - PASS, 0 markers
     - 1,787 s
   * - ``palmira_rast``
     - ``build/signoff/palmira_rast_extra``
     - the same decks
     - not finished
     - over 3 h 20 min

Hand-off
--------

``make handoff`` and ``make handoff-check`` then ran in the checkout on the
record runs' layouts. Every check passed::

    PASS handoff/slow: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -4.4 ps)
    PASS handoff/typ: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -4.6 ps)
    PASS handoff/fast: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -3.3 ps)
    PASS lef-pins: every pin as in runs/release-1.3.pins

CI: a clean clone of commit ``5b081a3`` ran ``.ci/run`` with an empty
``HOME`` and exited 0 in 417 s.

Not run: DRC density and fill, as in every release; the typical corner in
flat timing.
