Tile clock entry (tile-t, top-am, top-an, top-ao)
=================================================

The tile's ``clk`` pin moved from the west edge to the middle of the north
edge (Metal4, x = 1,042.08 um), so that the tile's tree reaches both ends of
the 2,084 um tile from its middle. Every other tile pin keeps its edge. At
the top the four tiles stay in orientation R0, and each tile's pin faces the
channel above it (``u_tile3``: the band along the north die edge).

At the top the tile pins are no sinks of the tree builder. They are taken
off before the tree and fed by a tree of their own (``flow/cts/feed.tcl``):
a root and one node for each pair of tiles on a trunk along the west
region's east edge (x = 764 um), and a chain of repeaters every 350 um
along each channel (``sg13g2_buf_16`` in top-am, ``sg13g2_buf_8`` from
top-ao on). The feed is tapped from the register tree and padded so that
the tile pins meet the top registers' mean latency less the tile's mean
latency, and from top-an on each tile pin is trimmed on the routed top
(below). With the pins among its sinks, the builder had
placed the tiles' branches 0.34 ns apart (trial top-am0, tile pins at 1.641
to 1.977 ns), because it balanced them coarsely against 7,858 registers.

In the first layout (top-am) the builder, left to its own choice of cells,
reached the top's registers in 16 levels at 3.0 to 3.14 ns (trial top-am1).
With ``-buf_list {sg13g2_buf_8 sg13g2_buf_16}`` it took 14 levels and 2.34
to 2.45 ns at the tree stage, with less skew and 0.18 ns more setup slack,
at the cost of clock power. On the second layout, with release 1.3's pins,
the same list gave the longer tree, and the builder's own choice is used
(top-an3 below).

The tile's reset synchronizer had followed the clock pin to the middle of
the tile in tile-t1, a millimetre from ``rst_n``, and the test-mode reset
missed its 3.0 ns share by 0.83 ns (setup in shift mode, and recovery at 926
flops). A placement guide beside ``rst_n`` put it back on the west edge, and
tile-t passes.

Second layout: top-an and top-ao
--------------------------------

Release 1.4's top keeps release 1.3's pins (the floorplan places each one
from ``runs/release-1.3.pins``). On that placement the tree stage was tried
again, in scratch folders at the tree stage with the power estimate of
``make power-estimate`` (placement wires, top-am's activity), and the tile
feed was then trimmed on the routed top. The trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - Result
   * - top-an0
     - release 1.3's pins; tree of buf_8 and buf_16 as in top-am
     - 20 levels, 2.80 to 2.96 ns at the tree stage; 30.63 mW estimated
   * - top-an1, top-an2
     - top-an0 with the buffers behind the clock gates swapped to buf_2 or
       buf_4 after the tree
     - same latency; 27.55 mW estimated with buf_4
   * - top-an3
     - the builder's own cell choice
     - 17 levels, 2.49 to 2.62 ns, skew 0.125 ns; 24.80 mW estimated
   * - top-an4
     - top-an3 with the gated branches swapped to buf_2
     - 24.75 mW estimated; not taken, the builder already uses small cells
       there
   * - top-an5, top-an6
     - a tree of buf_16 alone, or of buf_4, buf_8 and buf_16
     - 19 levels, 2.68 to 2.86 ns; 16 levels, 2.84 to 3.00 ns
   * - top-an7
     - top-an3 with buf_8 repeaters in the feed
     - 24.57 mW estimated; the feed 0.14 ns slower
   * - top-an8, top-an9
     - leaf clusters of 7 in place of 6, with buf_16 or buf_8 in the feed
     - 18 levels, 2.77 to 2.88 ns; 24.71 and 24.47 mW estimated
   * - top-an10
     - top-an3 routed, each tile pin trimmed in the ECO stage with buf_4
       steps
     - steps of 0.14 to 0.17 ns, tile pins 1.292 to 1.385 ns on the
       stage's extraction; not measured at sign-off
   * - top-an11
     - trim with the cell that brings the pin nearest its aim, out of
       buf_16, buf_8, buf_4 and buf_2
     - sign-off extraction: tile pins 1.442 to 1.490 ns, top registers
       2.563 to 2.908 ns, skew across the hierarchy 0.362 ns; the latest
       eight registers had a clock-edge buffer of their own
   * - top-an12
     - slow clock edges mended by a stronger leaf buffer first
     - top registers 2.563 to 2.799 ns, skew across the hierarchy 0.255 ns;
       the tiles' registers lay 1.075 to 1.213 ns behind their pin in flat
       timing, 0.06 to 0.1 ns less than the tile's own report gives
   * - top-an
     - the trim aims with those flat figures (whole sign-off run)
     - skew across the hierarchy 0.236 ns, the top's own; top clock
       network 24.46 mW against 24.39; every check passed but lvs and
       levels, since no tile run had judged the rebuilt tile GDS, and
       record
   * - top-an13
     - buf_8 repeaters in the feed (sign-off parasitics and power only)
     - skew across the hierarchy 0.204 ns; top clock network 24.13 mW

Top-ao is the whole sign-off run of the layout of top-an13, made by ``make
all`` at 14 threads in the checkout (the same DEF bit for bit), and tile-u
the whole run of the tile-t layout, which ``make all`` rebuilt bit for bit.
Both ran in ``make signoff SIGNOFF_FLAGS=--record`` on commit 5c9fd6e.

The trim (``flow/route/feed_trim.tcl``, in the ECO stage) aims each tile
pin at the middle of the top registers' spread less the middle of the
tiles' registers' spread behind their pin, both read on the ECO stage's
extraction, with the tile's flat figures scaled by 1/1.07: the sign-off
extraction at the slow corner takes the maximum RC, and on top-am it read
the clock 1.06 to 1.09 times as late as the stage's nominal extraction. A
buffer can only add delay, so the tree stage now aims the feed 0.3 ns
early. In top-ao the trim put one cell ahead of each pin (buf_2, buf_2,
buf_4, buf_8) and brought the pins to 1.379 to 1.418 ns on the stage's
wires, 1.475 to 1.512 ns at sign-off.

Before and after
----------------

Release 1.3 is tile-s and top-al. Release 1.4's layout is tile-u and
top-ao (commit 5c9fd6e). Latency is the midpoint of early and late arrival
at the slow corner from ``make clock-report`` on the sign-off runs, for the
level's own registers. Power is ``make power-groups`` at the typical corner
on the workload. Slack is the sign-off command's, by mode and corner, from
each run's report.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-s
     - tile-u
     - top-al
     - top-ao
   * - Latency least / mean / most (ns)
     - 1.417 / 1.483 / 1.543
     - 1.179 / 1.232 / 1.278
     - 2.789 / 2.882 / 2.987
     - 2.531 / 2.617 / 2.719
   * - Skew, own registers (ns)
     - 0.126
     - 0.098
     - 0.198
     - 0.187
   * - Skew across the hierarchy, slow / fast (ns)
     -
     -
     - 0.224 / n.r.
     - 0.204 / 0.117
   * - Most latency from ``clk`` to any register (ns)
     -
     -
     - 3.012
     - 2.735
   * - Buffer levels
     - 8 to 9
     - 6 to 7
     - 16 to 18
     - 15 to 17 (tile pins 7)
   * - Clock network power (mW)
     - 11.06
     - 10.91
     - 24.39
     - 24.13
   * - of it: tree ungated / gated, gates, copies, register pins (mW)
     - 2.53 / 1.45, 0.20, 1.70, 5.18
     - 2.34 / 1.47, 0.20, 1.72, 5.18
     - 9.05 / 3.76, 0.33, 2.27, 8.98
     - 8.86 / 3.69, 0.33, 2.27, 8.98
   * - Hold buffers
     - 64
     - 242
     - 1,622
     - 952
   * - Setup slack func slow / typ / fast (ns)
     - +0.518 / +1.413 / +1.891
     - +0.520 / +1.430 / +1.911
     - +0.355 / +1.605 / +2.237
     - +0.272 / +1.456 / +2.126
   * - Setup slack shift slow / typ / fast (ns)
     - +0.090 / +1.118 / +1.713
     - +0.208 / +1.233 / +1.815
     - +2.310 / +2.648 / +2.830
     - +2.326 / +2.642 / +2.817
   * - Hold slack func slow / typ / fast (ns)
     - +0.394 / +0.230 / +0.132
     - +0.341 / +0.221 / +0.118
     - +0.305 / +0.176 / +0.097
     - +0.335 / +0.188 / +0.089
   * - Hold slack shift slow / typ / fast (ns)
     - +0.394 / +0.230 / +0.132
     - +0.341 / +0.221 / +0.118
     - +0.305 / +0.176 / +0.097
     - +0.335 / +0.188 / +0.089
   * - Cell area (um2)
     - 578,218
     - 589,537 (spares 10,059 of it)
     - 885,868
     - 881,309 (spares 14,960 of it)
   * - Wire length (um)
     - 1,466,931
     - 1,460,580
     - 2,836,361
     - 2,634,124
   * - Workload power (mW)
     - 20.77
     - 20.67
     - 140.11
     - 139.33

n.r. is a figure that the run record of release 1.3 does not give. The
tile's slack by corner for tile-s and top-al's come from the release 1.3
runs tile-rel13 and top-rel13, whose figures equal tile-s's and top-al's
(``release-1.3.rst``). The tile's hold buffers rose from 64 to 242; their
cause was not analysed.

Tile pins at the top (slow corner, top-ao): ``u_tile0`` 1.475 ns,
``u_tile1`` 1.482, ``u_tile2`` 1.512, ``u_tile3`` 1.477, all through 7
buffer levels. The tiles' registers lie 2.563 to 2.735 ns from ``clk``, the
top's 2.531 to 2.719 ns.

Flat timing on tile-u and top-ao passes in both modes at both corners:
setup +0.075 ns and hold +0.300 ns in func at the slow corner, hold +0.066
ns at the fast corner in func and shift, setup +2.780 ns in shift at the
slow corner. The flat setup margin fell from +0.142 ns (top-am).

Aims met and missed
-------------------

- Routed tile at 1.4 ns or less: met, 1.278 ns.
- At most 3.5 ns from ``clk`` to any register: met, 2.735 ns.
- Skew across the hierarchy at most 0.256 ns: met, 0.204 ns at the slow
  corner (0.117 ns fast). Attempts: the feed balanced at the tree stage
  (top-am, 0.434 ns) and the trim on the routed top (top-an, 0.236 ns;
  top-ao).
- Clock power no worse than release 1.3: met at the tile (10.91 against
  11.06 mW) and at the top (24.13 against 24.39 mW). Attempts: a tree of
  strong buffers (top-am, 32.12 mW), the builder's own cells (top-an,
  24.46 mW) and buf_8 repeaters in the feed (top-ao).

Not run
-------

- Mirrored tile pairs (review C1, C2) were not laid out.
- Trials top-an0 to top-an9 were judged at the tree stage; top-an10 at the
  ECO stage; top-an11, top-an12 and top-an13 by sign-off parasitics with
  the clock report (and power for top-an13), not by whole runs.
- The trim's ratio of 1.07 and the tile's flat spread are read from top-am
  and top-an12; a layout that moves them needs them read again.

First layout: top-am
--------------------

Release 1.3 is tile-s and top-al. Release 1.4's layout is tile-t and top-am,
both from commit f4bf933. Latency is the midpoint of early and late arrival
at the slow corner from ``make clock-report`` on the sign-off runs. Power is
``make power-groups`` at the typical corner on the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-s
     - tile-t
     - top-al
     - top-am
   * - Latency least / mean / most (ns)
     - 1.417 / 1.483 / 1.543
     - 1.179 / 1.232 / 1.278
     - 2.789 / 2.882 / 2.987
     - 2.546 / 2.637 / 2.798
   * - Skew, own registers (ns)
     - 0.126
     - 0.098
     - 0.198
     - 0.252
   * - Skew across the hierarchy, slow / fast (ns)
     -
     -
     - 0.224 / n.r.
     - 0.434 / 0.195
   * - Buffer levels
     - 8 to 9
     - 7
     - 16 to 18
     - 14 to 16 (tile pins 7)
   * - Clock network power (mW)
     - 11.06
     - 10.91
     - 24.39
     - 32.12
   * - Hold buffers
     - 64
     - 242
     - 1,622
     - 1,204
   * - Setup slack func slow / shift slow (ns)
     - see tile-s record
     - +0.520 / +0.208
     - +0.355 / n.r.
     - +0.325 / +2.222
   * - Hold slack func fast / shift fast (ns)
     - see tile-s record
     - +0.118 / +0.118
     - +0.097
     - +0.035 / +0.035
   * - Cell area (um2)
     - 578,218
     - 589,537 (spares 10,059 of it)
     - 885,868
     - 931,625
   * - Wire length (um)
     - 1,466,930
     - 1,460,580
     - 2,836,400
     - 2,769,067
   * - Workload power (mW)
     - 20.77
     - 20.67
     - 140.11
     - 147.48

n.r. is a figure that the run record of release 1.3 does not give. The
tile's hold buffers rose from 64 to 242; their cause was not analysed.

Tile pins at the top (slow corner, top-am): ``u_tile0`` 1.289 ns, ``u_tile1``
1.319, ``u_tile2`` 1.387, ``u_tile3`` 1.400, all through 7 buffer levels.

Flat timing on tile-t and top-am passes in both modes at both corners:
setup +0.142 ns and hold +0.090 ns in func at the slow corner, hold +0.013 ns
at the fast corner in func and shift.

Aims on top-am
~~~~~~~~~~~~~~

- Routed tile at 1.4 ns or less: met, 1.278 ns.
- At most 3.5 ns from ``clk`` to any register: met, 2.798 ns.
- Skew across the hierarchy at most 0.256 ns: missed, 0.434 ns at the slow
  corner (0.195 ns fast). The tile registers of ``u_tile0`` come first
  (2.363 ns) and the top's registers last (2.798 ns). Two causes add up.
  The feed's aim was moved 0.19 ns earlier from the estimates of trial
  top-am2 (top registers 0.12 ns earlier and tile pins 0.07 ns later once
  routed), and in top-am the top's tree came out 0.1 ns later than in that
  trial, so the tiles lie about 0.17 ns early. The tile pins also spread by
  0.11 ns (the upper pair later), which the estimates did not show. The fix
  is to balance the feed on the routed top, in the ECO stage with extracted
  wires, instead of at the tree stage. Not done in this release.
- Clock power no worse than release 1.3: met at the tile (10.91 against
  11.06 mW), missed at the top (32.12 against 24.39 mW). The strong buffers
  of the top's tree take it (tree buffers 10.03 mW ungated and 10.15 mW
  gated). A tree of mixed sizes, strong at the trunk and small at the
  leaves, is the next attempt.

Only one attempt was made at each of the two missed aims, so neither is
closed by the rule of three attempts.

Not run on top-am
~~~~~~~~~~~~~~~~~

- The trials top-am0 to top-am2 were judged at the tree stage or by clock
  reports on parasitics alone, without whole sign-off runs.
- Mirrored tile pairs (review C1, C2) were not laid out.
- ``make handoff`` and ``make handoff-check`` on tile-t and top-am.
