Release 1.5 (tile-rel15, eco-rel15)
===================================

Release 1.5 is commit ``b9beed4``. It is release 1.4's routed top with
revision C of the specification put in by the metal-only ECO of
``eco-snapshot-reset.rst``, on one spare cell that release 1.4 placed, and
release 1.4's tile. ``rtl/`` and ``tb/`` are release 1.4's; revision C's RTL
and testbench are the patches in ``eco/``. Its runs of record are tile-v
and eco-a.

From a clean clone of it beside the project's own checkout, with an empty
build folder and an empty ``HOME``, ``make signoff SIGNOFF_FLAGS=--release
THREADS=14`` synthesized both levels, laid out release 1.4's tile and top
to GDS, checked both final DEFs against release 1.4's checksums
(``release-1.4.md5``), copied ``rtl/`` and ``tb/`` and applied the
patches, synthesized revision C, ran the ECO stage, and ran the sign-off
command with ``--release`` on the tile (run tile-rel15) and then on the
ECO'd top (run eco-rel15), and then the project's own checks. It took 26
minutes 29 seconds (1,589 s) and exited 0. Its verdicts
(``build/flat/checks/verdicts.txt``)::

    signoff-tile     exit 0   SIGNOFF PASS raster_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff-eco      exit 0   SIGNOFF PASS palmira_rast_eco: 32 passed; not applicable: rebuilt, faults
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
    proofs           exit 0   PASS
    lef-pins         exit 0   PASS

The clone lies beside the project's checkout, so the lock check ran and
passed at both levels (``signoff lock`` in the clone: 0 of 87 locked files
missing or changed, LOCK PASS). Both release runs compared their figures
with ``signoff.csv``, which ``make signoff SIGNOFF_FLAGS=--record`` had
written from tile-v and eco-a on commit ``f5f0b77``, and found them equal.
The final DEFs of the ECO'd top, of release 1.4's top (the ECO's start) and
of the tile equal those of the checkout's build bit for bit.
``signoff/pending`` is empty. Excerpts::

    tile-rel15
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 59 s
    PASS  slack        39 of 39 items passed, 66 s
    PASS  equiv        5 of 5 items passed, 75 s
    PASS  lvs          8 of 8 items passed, 309 s
    PASS  drc          3 of 3 items passed, 406 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=35911 cell_area_um2=5.8954e+05 wire_length_um=1.4606e+06 power_mw=20.673 setup_slack_ns=0.20793 hold_slack_ns=0.11761

    eco-rel15
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        45 of 45 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  frozen       15 of 15 items passed, 269 s
    PASS  gatesim      22 of 22 items passed, 314 s
    PASS  mutants      2 of 2 items passed, 513 s
    PASS  rtl          7 of 7 items passed, 530 s
    PASS  lvs          11 of 11 items passed, 726 s
            note: black boxes, not checked inside: raster_tile (passed in its own run's report)
    PASS  drc          3 of 3 items passed, 777 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=28201 cell_area_um2=8.8131e+05 wire_length_um=2.6343e+06 power_mw=138.67 setup_slack_ns=0.27164 hold_slack_ns=0.089065

    project checks
    PASS flat/func_slow: setup +0.075 ns, hold +0.300 ns, every loaded net annotated
    PASS flat/func_fast: setup +2.021 ns, hold +0.066 ns, every loaded net annotated
    PASS flat/shift_slow: setup +0.591 ns, hold +0.300 ns, every loaded net annotated
    PASS flat/shift_fast: setup +4.431 ns, hold +0.066 ns, every loaded net annotated
    SCAN PASS: 8 chains, longest 426 flops, 626 shifts at 40 ns
    SCAN PASS: 33 chains, longest 672 flops, 872 shifts at 40 ns
    PASS clock/slow: top aim, clk: most 2.735 ns at u_tile1/u_left.u_near.stage5_height[13]$_DFF_P_/CLK, aim 3.500 ns
    PASS ir_sum: VDD 0.069 (raster_tile) + 0.071 (palmira_rast_eco) = 0.140 % (at most 3.0)
    PASS power/palmira_rast: 138.500 mW, clock network 23.990 mW (39 s)
    PASS hold_buffers: 952 counted

Hand-off
--------

In the same clone, ``make handoff`` (16 s) built the views from the ECO'd
top, and ``make -k handoff-check`` (13 s) read them back::

    PASS handoff/slow: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -6.4 ps)
    PASS handoff/typ: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -5.7 ps)
    PASS handoff/fast: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst +5.1 ps)
    PASS lef-pins: every pin as in runs/release-1.3.pins

The top's hand-off netlist holds the new net ``eco_snapshot_request``.

CI
--

A clean clone of the same commit ran ``.ci/run`` with an empty ``HOME``:
exit 0 in 550 s, with lock, design and bench of the tile, of release 1.4's
top and of revision C, revision C's coverage and mutants, and the unit
bench of the snapshot crossing passing on revision C and failing on release
1.4 as it must.

Not run or not checked
----------------------

- The kit's extra DRC rules and density, as the sign-off command leaves
  them out at a release of this size; no metal fill is drawn.
- The reset-assertion margin of the review (0.14 ns slow, 0.07 ns fast,
  measured once on the trial route) is held by no check.
- No test patterns were generated.
