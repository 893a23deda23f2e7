Release 1.0 (tile-rel, top-rel)
===============================

Release 1.0 is commit ``f01ca40``. From a clean checkout of it, with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--release THREADS=14``
synthesized and laid out both levels to GDS, ran the sign-off command with
``--release`` on the tile (run tile-rel) and then on the top (run top-rel),
and then the project's own checks. It took 21 minutes 4 seconds. Its
verdicts (``build/flat/checks/verdicts.txt``)::

    signoff-tile     exit 0   SIGNOFF PASS raster_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff-top      exit 0   SIGNOFF PASS palmira_rast: 31 passed; not applicable: frozen, rebuilt, faults
    flat-timing      exit 0   PASS
    dft-checks       exit 0   PASS
    floorplan-tile   exit 0   PASS
    floorplan-top    exit 0   PASS
    fanout-tile      exit 0   PASS
    fanout-top       exit 0   PASS
    ir-sum           exit 0   PASS
    clock-report     exit 2   FAIL

``make signoff`` exits non-zero on the clock report, which holds the
tile's clock latency to its 1.5 ns aim; that item stands in
``signoff/pending`` (``clock-trees.rst``). Every other check passes.

Both release runs compared their figures with ``runs/signoff.csv`` (check
``record``, 15 and 18 items) and found them equal to those of tile-l and
top-ae, so the layouts rebuilt from the committed files are the ones of
record. Excerpts::

    tile-rel
    PASS  slack        39 of 39 items passed, 72 s
    PASS  clocks       10 of 10 items passed, 133 s
    PASS  lvs          8 of 8 items passed, 310 s
    PASS  rtl          6 of 6 items passed, 314 s
    PASS  drc          3 of 3 items passed, 385 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=35911 cell_area_um2=5.9577e+05 power_mw=23.412
      period_ns=7.142 setup_slack_ns=0.1206 hold_slack_ns=0.13996

    top-rel
    PASS  slack        45 of 45 items passed, 98 s
    PASS  clocks       16 of 16 items passed, 218 s
    PASS  rtl          7 of 7 items passed, 444 s
    PASS  lvs          11 of 11 items passed, 623 s
    PASS  drc          3 of 3 items passed, 656 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=27761 cell_area_um2=9.0576e+05 power_mw=154.08
      period_ns=7.142 setup_slack_ns=0.30529 hold_slack_ns=0.098124

The project's own checks on the release runs::

    PASS flat/func_slow: setup +0.223 ns, hold +0.334 ns, every loaded net annotated
    PASS flat/func_fast: setup +1.973 ns, hold +0.080 ns, every loaded net annotated
    PASS flat/shift_slow: setup +0.787 ns, hold +0.334 ns, every loaded net annotated
    PASS flat/shift_fast: setup +4.438 ns, hold +0.080 ns, every loaded net annotated
    XCHECK PASS
    PASS scan/stitched: every scan flop is on a chain
    PASS floorplan/palmira_rast: 0 items failed
    PASS fanout: 7944 registers, at most 8 loads (u_reciprocal.g_divide[6].held_divisor[7]$_DFF_P_/Q)
    PASS ir_sum: VDD 0.066 (raster_tile) + 0.081 (palmira_rast) = 0.147 % (at most 3.0)
    PASS ir_sum: VSS 0.054 (raster_tile) + 0.065 (palmira_rast) = 0.118 % (at most 3.0)
    FAIL clock/slow: tile aim, clk: most 1.568 ns at u_left.u_near.stage5_height[22]$_DFF_P_/CLK, aim 1.500 ns
    PASS clock/slow: top aim, clk: most 2.942 ns at u_tile0/u_left.u_near.stage5_height[22]$_DFF_P_/CLK, aim 3.500 ns

In the same checkout, ``make handoff`` then built every hand-off view in
30 seconds, and ``make handoff-check`` read them back::

    PASS handoff/slow: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -6.1 ps)
    PASS handoff/typ: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -2.9 ps)
    PASS handoff/fast: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -2.2 ps)

``make clone-record`` gave the same candidates and slacks as the committed
records (least routed slack +0.482 ns in the tile and +1.753 ns at the top).

Left out at release
-------------------

- The kit's extra DRC rules, at both levels: the sign-off command leaves
  them out of a release of over 10,000 cells, and the top's configuration
  leaves them out of its whole runs too. The tile's whole run tile-l ran
  them and passed.
- The typical corner in flat timing, and coupling between the wires of a
  tile and the top's wires beside or above it (each level is extracted
  alone).

Open at release
---------------

- ``signoff/pending``: the tile's clock latency, 1.568 ns against the
  1.5 ns aim (``clock-trees.rst``).
- Listed weaknesses: the top's tree 0.31 ns later than in top-ad
  (``clock-trees.rst``); three tile mutants and one mutant of a trial top
  run that survive without a test (``tb/README.rst``); the tile views that
  the top's flow and sign-off read carry the tile's derates, which the top
  applies a second time (pessimistic; the hand-off views are written
  without them).
