Tile sign-off (tile-j)
======================

The whole sign-off run of ``raster_tile`` on the routed tile of tile-j
(commit 9a54ff1, ``signoff run signoff/raster_tile.toml --record``) passed
every check in 7 minutes 19 seconds at 12 cores. It wrote the tile's row of
``runs/signoff.csv``.

Excerpt of the run::

    PASS  gatesim      2 of 2 items passed, 88 s
    PASS  equiv        5 of 5 items passed, 55 s
    PASS  rtl          6 of 6 items passed, 260 s
    PASS  slack        39 of 39 items passed, 56 s
    PASS  clocks       10 of 10 items passed, 102 s
    PASS  ir           2 of 2 items passed, 192 s
    PASS  lvs          8 of 8 items passed, 232 s
    PASS  drc          3 of 3 items passed, 436 s
    figures: synth_cells=35911 die_area_um2=9.1703e+05 core_area_um2=9.0515e+05
      cell_area_um2=5.8556e+05 wire_length_um=1.4666e+06 power_mw=19.238
      period_ns=7.142 setup_slack_ns=0.612 hold_slack_ns=0.1354
    SIGNOFF PASS raster_tile: 27 passed; not applicable: frozen, macros,
      rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-j
   * - Setup slack, worst mode and corner
     - +0.612 ns (func, slow)
   * - Hold slack, worst mode and corner
     - +0.135 ns (func, fast)
   * - Static IR drop
     - VDD 0.084 %, VSS 0.046 % (limit 1.5 % at this level)
   * - Power on the workload run
     - 19.2 mW
   * - Port skew
     - 0.038 ns
   * - DRC, LVS
     - no marker; 83,165 instances compared, no open, short or port fault

The power is that of ``u_tile0`` in the top's workload run, at the typical
corner, with the workload's activity. The IR drop is fed over the tile's
Metal5 supply pins as ideal sources; the top adds its own drop from its
bumps to those pins.

Later runs (tile-k, tile-l)
---------------------------

tile-k is the whole run on the designed clock and reset trees (commit
b2c318b). tile-l is the whole run of the release candidate, on the tile
rebuilt from commit 8fd3264: the flow changes of that commit leave the tile
unchanged (the same stage reports, DEF and timing views; no output net of
the tile is long enough for a repeater and the tile has no macro), so its
figures equal tile-k's. The run took 10 min 13 s at 14 cores, beside no
other run::

    PASS  electrical   19 of 19 items passed, 73 s
    PASS  slack        39 of 39 items passed, 74 s
    PASS  rtl          6 of 6 items passed, 323 s
    PASS  lvs          8 of 8 items passed, 329 s
    PASS  drc          3 of 3 items passed, 607 s
    figures: synth_cells=35911 die_area_um2=9.1703e+05 core_area_um2=9.0515e+05
      cell_area_um2=5.9577e+05 wire_length_um=1.4764e+06 power_mw=23.412
      period_ns=7.142 setup_slack_ns=0.1206 hold_slack_ns=0.13996
    SIGNOFF PASS raster_tile: 28 passed; not applicable: frozen, macros,
      rebuilt, levels, faults, record

The five worst setup and hold paths of tile-l over both modes and all
corners, from the run's path reports (``make worst-paths``,
``scripts/worst_paths.py``)::

    setup: worst 5 of 69 listed paths
      +0.121 ns  shift/slow_1p08V_125C  [path delay]  rst_n -> g_hold_gate[0].u_gate.u_cell_copy19
      +0.122 ns  shift/slow_1p08V_125C  [path delay]  rst_n -> g_hold_gate[0].u_gate.u_cell_copy22
      +0.123 ns  shift/slow_1p08V_125C  [path delay]  rst_n -> g_hold_gate[0].u_gate.u_cell_copy20
      +0.125 ns  shift/slow_1p08V_125C  [path delay]  rst_n -> g_hold_gate[0].u_gate.u_cell_copy18
      +0.127 ns  shift/slow_1p08V_125C  [path delay]  rst_n -> g_hold_gate[0].u_gate.u_cell_copy21
    hold: worst 5 of 45 listed paths
      +0.140 ns  func/fast_1p32V_m40C  [clk]  stage7_table_data[7]$_DFF_P_ -> stage8_tag[0]$_DFF_P_
      +0.141 ns  func/fast_1p32V_m40C  [clk]  u_left.stage7_height_fraction[26]$_DFF_P_ -> stage7_height[8]$_DFF_P_
      +0.141 ns  func/fast_1p32V_m40C  [clk]  stage1_height[2]$_DFF_P_ -> u_right.stage4_height_fraction[2]$_DFF_P_
      +0.142 ns  func/fast_1p32V_m40C  [clk]  stage6_height[8]$_DFF_P_ -> stage7_height[8]$_DFF_P_
      +0.142 ns  func/fast_1p32V_m40C  [clk]  u_left.stage6_height_fraction[22]$_DFF_P_ -> u_left.stage7_height_fraction[22]$_DFF_P_

The worst setup paths are the test-mode reset from the ``rst_n`` port to
the clock gate copies, held to the tile's 3.0 ns share; in func mode the
worst setup slack is +0.623 ns. The reports list the worst paths of each
path group, so the five are the worst among the listed paths.
