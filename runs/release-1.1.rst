Release 1.1 (tile-rel11, top-rel11)
===================================

Release 1.1 is commit ``239d94a``, whose flow builds the layouts of tile-q
and top-aj (``clock-power.rst``). From a clean clone of it, with an empty
build folder, ``make signoff SIGNOFF_FLAGS=--release THREADS=14``
synthesized and laid out both levels to GDS, ran the sign-off command with
``--release`` on the tile (run tile-rel11) and then on the top (run
top-rel11), and then the project's own checks. It took 20 minutes 56
seconds. Its verdicts (``build/flat/checks/verdicts.txt``)::

    signoff-tile     exit 0   SIGNOFF PASS raster_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    signoff-top      exit 0   SIGNOFF PASS palmira_rast: 30 passed; not applicable: lock, frozen, rebuilt, faults
    flat-timing      exit 0   PASS
    dft-checks       exit 0   PASS
    floorplan-tile   exit 0   PASS
    floorplan-top    exit 0   PASS
    fanout-tile      exit 0   PASS
    fanout-top       exit 0   PASS
    ir-sum           exit 0   PASS
    clock-report     exit 2   FAIL
    power-groups     exit 0   PASS
    hold-buffers     exit 0   PASS

``make signoff`` exits non-zero on the clock report, which holds the
tile's clock latency to its 1.5 ns aim; that item stands in
``signoff/pending``. The lock check had nothing to compare in the clone,
which lies outside the project's folder; ``signoff lock`` in the project's
own checkout passes (61 locked files equal). Both release runs compared
their figures with ``runs/signoff.csv`` (check ``record``) and found them
equal to those of tile-q and top-aj, so the layouts rebuilt from the
committed files are the ones of record. Excerpts::

    tile-rel11
    PASS  slack        69 s
    PASS  clocks       122 s
    PASS  lvs          287 s
    PASS  rtl          313 s
    PASS  drc          389 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       0 s
    figures: synth_cells=35911 cell_area_um2=578218 power_mw=20.763
      setup_slack_ns=0.0901 hold_slack_ns=0.1317

    top-rel11
    PASS  slack        136 s
    PASS  clocks       230 s
    PASS  lvs          592 s
    PASS  drc          612 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       0 s
    figures: synth_cells=27769 cell_area_um2=861655 power_mw=138.900
      setup_slack_ns=0.3344 hold_slack_ns=0.0864

The project's own checks on the release runs::

    PASS flat/func_slow: setup +0.108 ns, hold +0.308 ns, every loaded net annotated
    PASS flat/func_fast: setup +2.031 ns, hold +0.068 ns, every loaded net annotated
    PASS flat/shift_slow: setup +2.464 ns, hold +0.308 ns, every loaded net annotated
    PASS flat/shift_fast: setup +5.068 ns, hold +0.068 ns, every loaded net annotated
    SCAN PASS: 8 chains, longest 426 flops, 626 shifts at 40 ns
    SCAN PASS: 33 chains, longest 670 flops, 870 shifts at 40 ns
    PASS ir_sum: VDD 0.058 (raster_tile) + 0.072 (palmira_rast) = 0.130 % (at most 3.0)
    PASS ir_sum: VSS 0.044 (raster_tile) + 0.058 (palmira_rast) = 0.101 % (at most 3.0)
    FAIL clock/slow: tile aim, clk: most 1.543 ns at u_right.u_far.stage6_high_product[26]$_DFF_P_/CLK, aim 1.500 ns
    PASS clock/slow: top aim, clk: most 2.889 ns at u_feeder.g_tile[2].right_offset[15]$_DFF_P_/CLK, aim 3.500 ns
    PASS power/raster_tile: 20.763 mW, clock network 11.053 mW
    PASS power/palmira_rast: 138.743 mW, clock network 23.693 mW
    PASS hold_buffers: 64 counted
    PASS hold_buffers: 1429 counted

Hand-off views
--------------

In the same clone ``make handoff`` built every view, and ``make -k
handoff-check`` read them back::

    FAIL handoff/slow: scan_out[0] setup fall: timing view 2.058 ns, flat 2.099 ns (-41 ps)
    FAIL handoff/slow: scan_out[0] hold fall: timing view 4.972 ns, flat 4.940 ns (+32 ps)
    FAIL handoff/typ: scan_out[0] setup fall: timing view 3.872 ns, flat 3.904 ns (-33 ps)
    FAIL handoff/typ: scan_out[0] hold fall: timing view 3.185 ns, flat 3.155 ns (+30 ps)
    PASS handoff/fast: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -26.8 ps)

Every pin stands on its edge and layer at all three corners, and 1,272 of
the 1,276 arcs at the slow and typical corners lie within the 30 ps
tolerance; the next worst arc is 4.6 ps off. The four misses are the arcs
of ``scan_out[0]``, whose view is 39 to 41 ps early against flat timing at
the slow corner. Chain 0 ends on ``u_feeder.g_tile[0].tag[3]``, a register
of the row setup that also drives a row pin of tile 0. Its only load is a
buf_4 from repair, which drives that tile pin, the port's repeater chain
and one more load at a 0.34 ns edge, so its delay follows the tile pin's
load closely, and that load is the tile view's pin capacitance in the
timing view and the tile's own netlist and wires in flat timing. That this
accounts for the whole difference is likely, not shown. The port keeps
12 ns of the 40 ns shift period, so the difference costs the chip no
budget, but the check fails and stays listed in ``signoff/pending``.

Left out at release
-------------------

- The kit's extra DRC rules, at both levels: the sign-off command leaves
  them out of a release of over 10,000 cells, and the top's configuration
  leaves them out of its whole runs too.
- The typical corner in flat timing, and coupling between the wires of a
  tile and the top's wires beside or above it (each level is extracted
  alone).

Open at release
---------------

- ``signoff/pending``: the tile's clock latency, 1.543 ns against the
  1.5 ns aim (``clock-power.rst``), and the hand-off check's four arcs of
  ``scan_out[0]``.
- Listed weaknesses: as in the README.
