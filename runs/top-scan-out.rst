Scan-out arcs of the top's timing views (top-ak)
=================================================

Release 1.1 failed the hand-off check on the four arcs of ``scan_out[0]``
at the slow and typical corners, the timing view of the top reading them up
to 41 ps apart from flat timing of the hand-off netlists against a 30 ps
tolerance. Every other arc was within 4.6 ps.

Cause
-----

``make port-path PORT='scan_out[0]' CORNER=slow`` on the hand-off views of
release 1.1 times the port's worst path twice, once on the tiles' timing views and once flat. Both
start at ``u_feeder.g_tile[0].tag[3]``, the last flop of chain 0, and differ
in one cell only::

    views  3    0.226    0.367    0.400    3.668 ^ load_slew6146/X (sg13g2_buf_4)
    flat   3    0.226    0.366    0.364    3.632 ^ load_slew6146/X (sg13g2_buf_4)

    views  Pin capacitance: 0.1874-0.1897   Wire capacitance: 0.0361
           u_tile0/row_tag[3] input (raster_tile) 0.1849-0.1853
    flat   Pin capacitance: 0.0047-0.0071   Wire capacitance: 0.2188
           u_tile0/rebuffer3967/A input (sg13g2_buf_2) 0.0022-0.0026

The data arrives at 5.532 ns on the views and 5.496 ns flat. The chain's
own buffer beside the last flop (``scan_out_buffer_1``, placed by the stitch)
was gone after detailed placement, where repair hung the port's repeaters on
the slew buffer of the tile pin ``row_tag[3]``. Inside the tile that pin
runs 0.22 pF of wire to its first buffer. The tile's timing view gives the
load as one lumped pin capacitance, while flat timing sees the wire's
resistance shield most of it, so the same buffer is 36 ps slower on the
views. Chain 1 also ends on a flop that drives a tile pin, but kept its own
buffer, and its arc was within tolerance.

Fix
---

The stitch now handles the chain's last flop at the top as follows
(``flow/scan/stitch.tcl``, settings in ``flow/settings/palmira_rast``):

- The scan output's own buffer is a ``sg13g2_buf_2`` beside the flop, and
  detailed placement keeps it from repair once the port repeaters are in
  place (``kept_branches``).
- Pins of tiles or SRAMs on that flop move behind a ``sg13g2_buf_4`` of
  their own beside it, which repair also leaves in place. Six chains end on
  such a flop (chains 0 to 3 on tile 0's row registers, 29 and 30 on tile
  3's).

The tile's flow is unchanged, and its layout is bit for bit that of tile-q.
A first trial moved the chain's end to the nearest flop that drives no
block pin instead. For the six chains that flop lay 2,142 to 2,296 um away
in the merge slices, because the west part of each such band holds only
the feeder's row registers, so that trial was not kept.

Two chains (5 and 11) have a repair buffer between the last flop and the
scan output's buffer, placed by setup repair on the flop's own net. Every
load there is a standard cell, which both kinds of timing read alike.

Result
------

Both levels were rebuilt from the scan stitch (top-ak, ``make all``, 1 min
43 s at 14 threads) and signed off whole. On the hand-off views of top-ak, ``make
handoff-check`` passes at all three corners: 1,276 arcs within 30 ps, the
worst -8.9 ps (``bmp_data[66]``, slow), -2.9 ps (typical) and -2.0 ps (fast).
``make port-path`` gives the same arrival of 5.422 ns for ``scan_out[0]`` on
the views and flat.

.. list-table:: ``scan_out[0]``, timing view minus flat timing (ps)
   :header-rows: 1

   * - Arc
     - slow, 1.1
     - slow, top-ak
     - typical, 1.1
     - typical, top-ak
     - fast, 1.1
     - fast, top-ak
   * - setup rise
     - -39.3
     - -4.6
     - -32.0
     - -0.7
     - -26.7
     - -0.5
   * - setup fall
     - -41.0
     - -4.6
     - -32.8
     - -0.6
     - -26.8
     - -0.5
   * - hold rise
     - +30.6
     - -4.3
     - +28.6
     - -2.9
     - +24.6
     - -1.7
   * - hold fall
     - +31.9
     - -2.9
     - +30.2
     - -2.1
     - +25.3
     - -1.4

.. list-table:: Top before and after
   :header-rows: 1

   * - Figure
     - top-aj (release 1.1)
     - top-ak
   * - Flow setup, hold after the ECO (ns)
     - +0.193, +0.052
     - +0.231, +0.058
   * - Sign-off setup, hold (ns)
     - +0.334, +0.086
     - +0.421, +0.096
   * - Cells, area (um2), utilization
     - 43,900, 861,655, 41.9 %
     - 43,934, 862,323, 41.9 %
   * - Global route overflow (tracks)
     - 613
     - 990
   * - Router DRC, antennas
     - 0, 0
     - 0, 0

The first whole sign-off run of top-ak found every layout check passing
(slack, electrical, routing, antenna, IR drop, DRC and the rest) but failed
``levels`` and the tile check of ``lvs``, because the tile's run of record
still carried the tile's old testbench. The tile was signed off again with
its new runs (tile-r, the layout of tile-q), and the top after it. Their
figures are in ``runs/signoff.csv`` and ``release-1.2.rst``. Worst paths of
the first top-ak run::

    setup  +0.421 ns  func/slow   u_fifo.read_pointer[0] -> u_feeder.setup_left_low[22]
    setup  +0.449 ns  func/slow   rec_valid -> u_queue.used[7]
    hold   +0.096 ns  func/fast   u_merge2.fetch_addr[5] -> u_merge2.fetch_addr[3]
    hold   +0.100 ns  func/fast   u_merge2.lookup_data[26] -> u_merge2.lookup_data[25]
