Release 1.3 (tile-rel13, top-rel13)
===================================

Release 1.3 is commit ``88e564c``. It implements revision B of the
specification, which adds ``BMP_STALLS`` at 0x020. Its tile is the tile-q
layout of releases 1.1 and 1.2, and its top is release 1.2's routed top
with revision B put in by the functional ECO stage (top-al,
``eco-bmp-stalls.rst``).

From a clean clone of it beside the project's own checkout, with an empty
build folder and an empty ``HOME``, ``make signoff SIGNOFF_FLAGS=--release
THREADS=14`` synthesized and laid out the tile to GDS, restored revision A
from the reverse patch, laid out release 1.2's top from it, put revision B
in by the ECO stage, ran the sign-off command with ``--release`` on the
tile (run tile-rel13) and then on the top (run top-rel13), and then the
project's own checks. It took 23 minutes 33 seconds. Its verdicts
(``build/flat/checks/verdicts.txt``)::

    signoff-tile     exit 0   SIGNOFF PASS raster_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff-top      exit 0   SIGNOFF PASS palmira_rast: 32 passed; not applicable: rebuilt, faults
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
    proofs           exit 0   PASS
    start-check      exit 0   PASS
    lef-pins         exit 0   PASS

``make signoff`` exits non-zero on the clock report, which holds the tile's
clock latency to its 1.5 ns aim; that item stands in ``signoff/pending``
as in releases 1.1 and 1.2, with no new work on it. The clone lies beside
the project's checkout, so the lock check ran and passed at both levels
(2 of 2 locked files equal). Both release runs compared their figures
with ``runs/signoff.csv`` (check ``record``) and found them equal to those
of tile-s and top-al. The rebuilt start is top-ak's DEF bit for bit, the
tile is tile-q's, and the ECO'd top's final DEF is top-al's. Excerpts::

    tile-rel13
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 60 s
    PASS  slack        39 of 39 items passed, 103 s
    PASS  lvs          8 of 8 items passed, 299 s
    PASS  drc          3 of 3 items passed, 372 s
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=35911 power_mw=20.772 setup_slack_ns=0.090143 hold_slack_ns=0.1317

    top-rel13
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  frozen       7 of 7 items passed, 219 s
            note: placement: frozen.except allows 142 changes
            note: clock_tree: frozen.except allows 104 changes
    PASS  mutants      2 of 2 items passed, 414 s
    PASS  rtl          7 of 7 items passed, 451 s
    PASS  lvs          11 of 11 items passed, 632 s
    PASS  drc          3 of 3 items passed, 673 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=28168 power_mw=140.11 setup_slack_ns=0.35479 hold_slack_ns=0.097009
    cells_added=1009 cells_removed=142 cells_resized=0 cells_moved=0 nets_rerouted=1739

The ``equiv`` check compared the ECO'd netlist with the resynthesized
revision B netlist (8,040 registers, 166 outputs and 3,528 macro inputs
proved) and ``rtl`` with revision B's RTL; 96 compare points of the
feeder's multipliers rest on random cycles, as in release 1.2. The
mutants check drew 30 and 20 mutants; survivors 8, 26 and 92 are each
proved to change no output (``tb/README.rst``).

The project's own checks on the release runs::

    PASS flat/func_slow: setup +0.172 ns, hold +0.252 ns, every loaded net annotated
    PASS flat/func_fast: setup +2.080 ns, hold +0.076 ns, every loaded net annotated
    PASS flat/shift_slow: setup +2.483 ns, hold +0.252 ns, every loaded net annotated
    PASS flat/shift_fast: setup +5.069 ns, hold +0.076 ns, every loaded net annotated
    SCAN PASS: 8 chains, longest 426 flops, 626 shifts at 40 ns
    SCAN PASS: 33 chains, longest 686 flops, 886 shifts at 40 ns
    PASS ir_sum: VDD 0.058 (raster_tile) + 0.072 (palmira_rast) = 0.130 % (at most 3.0)
    PASS ir_sum: VSS 0.044 (raster_tile) + 0.058 (palmira_rast) = 0.101 % (at most 3.0)
    FAIL clock/slow: tile aim, clk: most 1.543 ns at u_right.u_far.stage6_high_product[26]$_DFF_P_/CLK, aim 1.500 ns
    PASS clock/slow: top aim, clk: most 3.012 ns at u_tile2/u_right.u_far.stage6_high_product[26]$_DFF_P_/CLK, aim 3.500 ns
    PASS power/raster_tile: 20.772 mW, clock network 11.059 mW
    PASS power/palmira_rast: 139.958 mW, clock network 24.393 mW
    PASS hold_buffers: 64 counted
    PASS hold_buffers: 1622 counted
    PASS start: build/palmira_rast/12_eco.def equals top-ak's DEF
    PASS start: build/raster_tile/final.def equals tile-q's DEF

The proofs step ran ``make proofs`` (clear, drain, edge, FIFO, lane,
queue, tile reset and the stall count's wrap, each proved) and ``make
check-feeder_start`` (no tile command before edge 279 after any release
in the four reset runs).

Hand-off
--------

``make handoff`` and ``make -k handoff-check`` in the same clone::

    PASS handoff/slow: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -9.0 ps)
    PASS handoff/typ: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -3.0 ps)
    PASS handoff/fast: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -2.1 ps)
    pins 353 start, 353 final; 413 port shapes compared
    antenna figures of the wires inside differ on 2 pins: bmp_ready scan_in[24]
    PASS lef-pins: every pin as in the start

The LEF's pins are release 1.2's, shape for shape; the antenna figures of
the two rerouted nets behind ``bmp_ready`` and ``scan_in[24]`` describe
the wiring inside and changed with it.

Not run
-------

The kit's extra DRC rules (left out by the sign-off command at a release
of over 10,000 cells), ATPG for the changed chains, and a gate-level
simulation with delays. Open finding B2 of the revision B review (a copy
of the status snapshot caught by a compute reset) is unchanged from
release 1.2 and listed in the README.
