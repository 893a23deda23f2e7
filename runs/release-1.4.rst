Release 1.4 (tile-rel14, top-rel14)
===================================

Release 1.4 is commit ``bb33760``. It is a new layout of both levels from
revision B's RTL in ``rtl/``, unchanged since release 1.3: the tile's
``clk`` pin at the middle of its north edge, the top's tile clock feed
trimmed on the routed top, spare cells at both levels, and the top's pins
placed from release 1.3's list (``clock-entry.rst``, ``spare-cells.rst``,
``hold-buffers.rst``). Its layouts are those of tile-u (the tile-t layout)
and top-ao.

From a clean clone of it beside the project's own checkout, with an empty
build folder and an empty ``HOME``, ``make signoff SIGNOFF_FLAGS=--release
THREADS=14`` synthesized both levels, laid them out to GDS, ran the sign-off
command with ``--release`` on the tile (run tile-rel14) and then on the top
(run top-rel14), and then the project's own checks. It took 22 minutes 35
seconds (1,355 s) and exited 0. Its verdicts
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
    proofs           exit 0   PASS
    lef-pins         exit 0   PASS

The clone lies beside the project's checkout, so the lock check ran and
passed at both levels (0 of 65 locked files missing or changed; ``signoff
lock`` in the clone gives LOCK PASS). Both release runs compared their
figures with ``runs/signoff.csv`` (check ``record``), which ``make signoff
SIGNOFF_FLAGS=--record`` had written from tile-u and top-ao on commit
5c9fd6e, and found them equal. Both final DEFs are those of the checkout's
build bit for bit (top-ao, tile-u). ``signoff/pending`` is empty. Excerpts::

    tile-rel14
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 48 s
    PASS  slack        39 of 39 items passed, 72 s
    PASS  equiv        5 of 5 items passed, 75 s
    PASS  lvs          8 of 8 items passed, 298 s
    PASS  drc          3 of 3 items passed, 385 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=35911 cell_area_um2=5.8954e+05 wire_length_um=1.4606e+06 power_mw=20.673 setup_slack_ns=0.20793 hold_slack_ns=0.11761

    top-rel14
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  slack        45 of 45 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 406 s
    PASS  lvs          11 of 11 items passed, 569 s
            note: black boxes, not checked inside: raster_tile (passed in its own run's report)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 603 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=28145 cell_area_um2=8.8131e+05 wire_length_um=2.6341e+06 power_mw=139.33 setup_slack_ns=0.27163 hold_slack_ns=0.089065

    project checks
    PASS flat/func_slow: setup +0.075 ns, hold +0.300 ns, every loaded net annotated
    PASS flat/func_fast: setup +2.021 ns, hold +0.066 ns, every loaded net annotated
    PASS flat/shift_slow: setup +2.780 ns, hold +0.300 ns, every loaded net annotated
    PASS flat/shift_fast: setup +5.258 ns, hold +0.066 ns, every loaded net annotated
    SCAN PASS: 8 chains, longest 426 flops, 626 shifts at 40 ns
    SCAN PASS: 33 chains, longest 672 flops, 872 shifts at 40 ns
    PASS clock/slow: tile aim, clk: most 1.278 ns at u_left.u_near.stage5_height[13]$_DFF_P_/CLK, aim 1.500 ns
    PASS clock/slow: top aim, clk: most 2.735 ns at u_tile1/u_left.u_near.stage5_height[13]$_DFF_P_/CLK, aim 3.500 ns
    PASS power/raster_tile: 20.673 mW, clock network 10.908 mW
    PASS power/palmira_rast: 139.161 mW, clock network 24.125 mW
    PASS hold_buffers: 242 counted
    PASS hold_buffers: 952 counted
    PASS ir_sum: VDD 0.069 (raster_tile) + 0.071 (palmira_rast) = 0.140 % (at most 3.0)
    PASS ir_sum: VSS 0.064 (raster_tile) + 0.068 (palmira_rast) = 0.132 % (at most 3.0)
    PASS lef-pins: every pin as in runs/release-1.3.pins

The clock report gives release 1.4's other clock aims, which ``clock.mk``
does not judge: skew across the hierarchy 0.204 ns at the slow corner
(aim 0.256 ns) and 0.117 ns at the fast corner, and the clock network 24.13
mW of the top's own (aim 24.39 mW) and 10.91 mW of a tile (aim 11.06 mW),
as in top-ao and tile-u (``clock-entry.rst``). The power groups read the
runs' typical-corner power with the activity of their benches.

Hand-off
--------

``make handoff`` and ``make -k handoff-check`` in the same clone, 17 s
each, both exit 0::

    PASS handoff/slow: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -6.4 ps)
    PASS handoff/typ: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -5.7 ps)
    PASS handoff/fast: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst +5.1 ps)
    pins 353 start, 353 final; 413 port shapes compared
    PASS lef-pins: every pin as in runs/release-1.3.pins

Every top LEF pin keeps the name, direction, layer and shape of release
1.3's list. The list holds no antenna figures, so those were not compared.

The run before
--------------

A first release run on commit ``f7a8ea6``, the commit that recorded tile-u
and top-ao, gave the same verdicts, figures and hand-off read-back in 23
minutes 37 seconds (1,417 s). That commit still listed the three items of
``signoff/pending`` that tile-u and top-ao had met, so the release was made
again on the commit that empties the file and records the layout.

Not run
-------

- The kit's extra DRC rules and the density check: the sign-off command
  leaves them out at a release of over 10,000 cells, and says so in its
  notes. No metal or active fill is drawn in the macro.
- The typical corner in flat timing, and coupling between a tile's wires
  and the top's, since each level is extracted alone.
- Test patterns for release 1.4's chains; ``make scan-check`` shifts a
  random sequence through every chain.
- Mirrored tile pairs (review C1, C2), spare clock gates (C10) and diodes
  in the spare clusters (C11).
