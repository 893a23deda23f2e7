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
