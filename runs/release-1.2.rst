Release 1.2 (tile-rel12, top-rel12)
===================================

Release 1.2 is commit ``5747947``. Its layouts are those of tile-q (the
tile is unchanged since release 1.1) and top-ak, whose scan outputs have
buffers of their own (``top-scan-out.rst``), and its benches are the
tile's testbench with its reset and test-mode runs and the top's testbench
with the slope-slot and sticky-bit cases. The RTL is that of release 1.1.

From a clean clone of it beside the project's own checkout, with an empty
build folder and an empty ``HOME``, ``make signoff SIGNOFF_FLAGS=--release
THREADS=14`` synthesized and laid out both levels to GDS, ran the sign-off
command with ``--release`` on the tile (run tile-rel12) and then on the top
(run top-rel12), and then the project's own checks. It took 22 minutes 40
seconds. Its verdicts (``build/flat/checks/verdicts.txt``)::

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
    power-groups     exit 0   PASS
    hold-buffers     exit 0   PASS
    proofs           exit 0   PASS

``make signoff`` exits non-zero on the clock report, which holds the tile's
clock latency to its 1.5 ns aim; that item stands in ``signoff/pending``
as in release 1.1, with no new work on it. The clone lies beside the
project's checkout, so the lock check ran and passed at both levels (2 of
2 locked files equal). Both release runs compared their figures with
``runs/signoff.csv`` (check ``record``) and found them equal to those of
tile-r and top-ak, and both final DEFs are the same files as theirs.
Excerpts::

    tile-rel12
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 51 s
    PASS  slack        39 of 39 items passed, 70 s
    PASS  lvs          8 of 8 items passed, 303 s
    PASS  drc          3 of 3 items passed, 394 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=35911 power_mw=20.772 setup_slack_ns=0.0901 hold_slack_ns=0.1317

    top-rel12
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 92 s
    PASS  mutants      2 of 2 items passed, 412 s
            note: all: set aside by rule, without proof, and redrawn: 8, 11.
    PASS  lvs          11 of 11 items passed, 594 s
    PASS  drc          3 of 3 items passed, 619 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=27769 power_mw=139.451 setup_slack_ns=0.4207 hold_slack_ns=0.0964

The project's own checks on the release runs::

    PASS flat/func_slow: setup +0.172 ns, hold +0.255 ns, every loaded net annotated
    PASS flat/func_fast: setup +2.113 ns, hold +0.076 ns, every loaded net annotated
    PASS flat/shift_slow: setup +2.483 ns, hold +0.255 ns, every loaded net annotated
    PASS flat/shift_fast: setup +5.069 ns, hold +0.076 ns, every loaded net annotated
    SCAN PASS: 8 chains, longest 426 flops, 626 shifts at 40 ns
    SCAN PASS: 33 chains, longest 670 flops, 870 shifts at 40 ns
    PASS ir_sum: VDD 0.058 (raster_tile) + 0.072 (palmira_rast) = 0.130 % (at most 3.0)
    PASS ir_sum: VSS 0.044 (raster_tile) + 0.058 (palmira_rast) = 0.101 % (at most 3.0)
    FAIL clock/slow: tile aim, clk: most 1.543 ns at u_right.u_far.stage6_high_product[26]$_DFF_P_/CLK, aim 1.500 ns
    PASS clock/slow: top aim, clk: most 3.011 ns at u_tile2/u_right.u_far.stage6_high_product[26]$_DFF_P_/CLK, aim 3.500 ns
    PASS power/raster_tile: 20.772 mW, clock network 11.059 mW
    PASS power/palmira_rast: 139.300 mW, clock network 24.168 mW
    PASS hold_buffers: 64 counted
    PASS hold_buffers: 1622 counted

The proofs step ran ``make proofs`` (clear, drain, FIFO, lane and tile
reset, each proved) and ``make check-feeder_start`` (no tile command before
edge 281 after any of the releases in the four reset runs).

Hand-off views
--------------

In the same clone ``make handoff`` built every view, and ``make -k
handoff-check`` read them back in 29 seconds::

    PASS handoff/slow: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -8.9 ps)
    PASS handoff/typ: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -2.9 ps)
    PASS handoff/fast: 351 pins on their edges and layers, 1276 arcs within 30 ps of flat timing (worst -2.0 ps)

.. list-table:: ``scan_out[0]``, timing view minus flat timing, setup fall (ps)
   :header-rows: 1

   * - Corner
     - Release 1.1
     - Release 1.2
   * - slow
     - -41.0
     - -4.6
   * - typical
     - -32.8
     - -0.6
   * - fast
     - -26.8
     - -0.5

Every arc of the four is in ``top-scan-out.rst``.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Whole draw
     - Control logic
     - Survivors
   * - Tile, tile-rel12
     - 30 of 30 (one more proved equivalent)
     - 20 of 20 (one more proved equivalent)
     - none
   * - Top, top-rel12
     - 28 of 30 (two proved equivalent, two set aside)
     - 19 of 20 (two proved equivalent, one set aside)
     - draws 26, 33 and 92
   * - Top, second draw (seed 2), probe on the same bench
     - 27 of 30
     - 18 of 20
     - five, in ``tb/README.rst``

In release 1.1 three tile mutants survived without a test. The tile's
``release`` run now catches ``test_mode`` stuck at 1 in the reset
synchronizer, its ``test_mode`` run catches it stuck at 0, and the eight
tile vectors with a right edge just past boundary 1 catch the inverted
constant bit of ``tile_edge.sv``.

The top's three survivors change no output, and each is backed by a proof
that the release ran: the inverted bit 4 of a merge slice's clear counter
still clears every word within the 256 cycles (``make proof-clear``), bit
11 of a lane's coverage sum is never read (``make proof-lane``), and a tile
synchronizer whose first stage is not reset changes nothing while no
command comes at edges 1 and 2 after the release (``make
proof-tile_reset``), which the top's feeder never sends
(``make check-feeder_start``). The set-aside draw 8 (``u_drain.active`` in
``released``) is proved redundant with ``make proof-drain``, and the
reciprocal's ``need_right`` mutant of release 1.1 is caught by the directed
run's slope-slot cases. In the trial release run of commit ``1607b9d``
(the same layouts, before the seed-2 cases) the check's rule did not set
draw 8 aside, so it stood as a survivor and draw 33 was not drawn.

New runs and cases
------------------

.. list-table::
   :header-rows: 1

   * - Run or case
     - Requirement
   * - tile ``+test=mid_reset +seed=2``
     - the tile's ``rst_n`` alone in mid-traffic, falling at any point of
       the cycle, traffic resumed and checked against the model
   * - tile ``+test=release``
     - a command at each of edges 1 to 6 after the tile's reset ends,
       against the tile's port contract (specification, *Tile ports*)
   * - tile ``+test=test_mode``
     - capture in test mode, with the reset bypassing the synchronizer
   * - tile vectors, last 8 commands
     - right edges 1 to 8 units past boundary 1, a lane one unit below a
       rounding threshold
   * - top ``directed``, slope-slot cases
     - the reciprocal unit's cycles per trapezoid (specification, *Decoder,
       reciprocal unit and trapezoid FIFO*)
   * - top ``directed``, case ``triangle_sticky``
     - rounding of the covered height where only the sticky bit lifts it
   * - ``make proofs``, ``make check-feeder_start``
     - the reasons of the surviving mutants

Not run
-------

- The kit's extra DRC rules, at both levels, which the sign-off command
  leaves out at a release of over 10,000 cells. The tile's whole run tile-r
  ran the full deck of 862 rules and passed, with density not checked.
- The typical corner in flat timing, and coupling between a tile's wires
  and the top's, since each level is extracted alone.
- Of the five survivors of the seed-2 probe draw, the FIFO compare is
  proved in the release. The edge unit's shift bit and the queue's
  ``read_high`` were proved after the release commit (``make proof-edge``,
  ``make proof-queue``), the first up to the edge unit's outputs. The
  feeder's clamp constant and ``stage3_hold`` rest on written reasons in
  ``tb/README.rst``. ``read_high`` without reset would show with
  ``test_mode`` at 1 and a reset shorter than a clock period, which no
  bench drives at the top.
- No analysis of why the top's hold buffers rose from 1,429 (top-aj) to
  1,622 (top-ak).
