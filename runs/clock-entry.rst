Tile clock entry (tile-t, top-am)
=================================

The tile's ``clk`` pin moved from the west edge to the middle of the north
edge (Metal4, x = 1,042.08 um), so that the tile's tree reaches both ends of
the 2,084 um tile from its middle. Every other tile pin keeps its edge. At
the top the four tiles stay in orientation R0, and each tile's pin faces the
channel above it (``u_tile3``: the band along the north die edge).

At the top the tile pins are no sinks of the tree builder. They are taken
off before the tree and fed by a tree of their own (``flow/cts/feed.tcl``):
a root and one node for each pair of tiles on a trunk along the west
region's east edge (x = 764 um), and a chain of ``sg13g2_buf_16`` repeaters
every 350 um along each channel. The feed is tapped from the register tree
and padded so that the tile pins meet the top registers' mean latency less
the tile's mean latency. With the pins among its sinks, the builder had
placed the tiles' branches 0.34 ns apart (trial top-am0, tile pins at 1.641
to 1.977 ns), because it balanced them coarsely against 7,858 registers.

The builder also kept to small buffers at the top and reached the top's
registers in 16 levels at 3.0 to 3.14 ns on the placement with spare cells
(trial top-am1). With ``-buf_list {sg13g2_buf_8 sg13g2_buf_16}`` it took 14
levels and 2.34 to 2.45 ns at the tree stage, with less skew and 0.18 ns
more setup slack. That costs clock power (below).

The tile's reset synchronizer had followed the clock pin to the middle of
the tile in tile-t1, a millimetre from ``rst_n``, and the test-mode reset
missed its 3.0 ns share by 0.83 ns (setup in shift mode, and recovery at 926
flops). A placement guide beside ``rst_n`` put it back on the west edge, and
tile-t passes.

Before and after
----------------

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

Aims met and missed
-------------------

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

Not run
-------

- The trials top-am0 to top-am2 were judged at the tree stage or by clock
  reports on parasitics alone, without whole sign-off runs.
- Mirrored tile pairs (review C1, C2) were not laid out.
- ``make handoff`` and ``make handoff-check`` on tile-t and top-am.
