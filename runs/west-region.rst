West region: the channel beside the queue SRAM
==============================================

Up to release 1.7 the queue SRAM lay flat below the register block, from
x = 20.16 to 723.0 um. It spanned 703 of the west region's 780 um, and
every net between the north of the region and its south had to pass one of
its ends: 185 (140 MHz) and 204 (160 MHz) routed nets through the 57 um
east of it, beside ``u_tile3``, and 48 and 65 round its west end
(``scripts/line_crossings.py`` on the final DEFs of top-r17 and
top160-r17). The gap offered 117 tracks after the grid and the layer
adjustments, so global route ended 2,450 and 2,870 tracks over capacity,
and the 160 MHz grade's route finished only with ``-allow_congestion``.
The derivation is in the west region floorplan notes
(``doc/west_region.rst``). The congestion maps of release 1.7 show the
cause at the SRAM's east end (``doc/images/palmira_rast_congestion_r17.png``,
``doc/images/palmira_rast_160_congestion_r17.png``)::

    palmira_rast_160 after global route, run top160-r17: overflow 2,674 tracks, tightest area 166%
    report: 778 gcells over capacity by 3,090 tracks; tightest area (28.8, 1584.0) (57.6, 1612.8) um

Fix
---

- The queue SRAM stands upright (R90) at x = 52.32 to 189.29 um, y = 20.16
  to 722.99 um, pins facing east, in the south-west corner that the
  placement had left empty. The floorplan places it from the tile rows,
  the lowest west pin and the core grid's VDD stripes, so that a stripe
  crosses every one of its ``VDD!`` ports (review finding W1).
- The grid joins each Metal1 rail to the TopMetal1 stripes by a stack four
  cuts wide, not as wide as the stripe, which had blocked ten Metal2 and
  ten Metal4 tracks under every stripe.
- The feeder's output registers keep two free sites on each side, which
  spreads the strip along the tile column where they stand.
- The top's repair on the routes works to 0.2 ns of setup and 0.07 ns of
  hold in both grades, and every net is routed once more after it. The
  160 MHz grade's setup margin of 0.12 ns, which release 1.7 had moved to
  the ECO stage for the congestion, is back in the route stage, and its
  route no longer accepts overflow.
- The layer adjustments are release 1.7's, unchanged: Metal2 0.65, Metal3
  0.5, Metal4 0.15, Metal5 0.15.

Trials
------

Each trial was judged at global route (overflow, tightest area, wire
length, slack of the stage) and the later ones by sign-off timing and flat
timing of the whole layout. Each
change answers the reports of the trial before it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow at the end of global route, tracks (140 MHz; 160 MHz)
     - Outcome
   * - fp-a
     - SRAM upright at x = 20.16 um
     - 113; 79
     - the wall is gone. What is left lies in the feeder's datapath, at
       x = 460 to 770 um, under the TopMetal1 stripes at 465 and 645 um
   * - fp-b
     - routability-driven placement
     - 9; 15
     - not kept: 18% more wire (4.04 against 3.41 mm) and the 160 MHz
       setup at global route fell from +0.159 to +0.041 ns
   * - fp-c
     - a free site beside every feeder cell
     - 48; 66
     - not kept: the feeder's datapath spread, and the FIFO's path into
       it fell to -0.238 ns at global route (160 MHz)
   * - fp-d
     - rail stacks two cuts wide (fp-a)
     - 27; 12
     - kept. The overflow left is single tracks on Metal2 in the strip of
       the feeder's output registers, x = 690 to 780 um
   * - fp-e
     - density cap of 60% on that strip (fp-d)
     - the route stopped on its congestion
     - not kept: the placer pushed cells over the tiles' west edge and
       nets across the tiles
   * - fp-f
     - two free sites beside the feeder's output registers (fp-d)
     - 13; 11
     - kept. Sign-off and flat timing: 160 MHz flat setup +0.021 ns, flat
       hold +0.002 ns at the fast corner
   * - fp-g
     - routes without timing weights (fp-f)
     - 8; 8
     - not kept: the 160 MHz setup at global route fell from +0.140 to
       +0.059 ns
   * - fp-h
     - 160 MHz repair margins 0.2 and 0.07 ns (fp-f)
     - not run; 10
     - flat setup +0.071 ns, flat hold +0.049 ns (160 MHz)
   * - fp-i
     - tile views on OpenROAD's extraction (fp-h)
     - 8; 16
     - 160 MHz flat +0.182 and +0.055 ns; 140 MHz flat setup -0.054 ns,
       a chain of twelve repair buffers from ``u_merge0``'s table result
       to the bridge, 0.2 ns slower flat than at the stage
   * - fp-j
     - margins 0.2 and 0.07 ns in both grades, and a whole route after
       the repair (fp-i)
     - 3; 9
     - 140 MHz flat +0.208 and +0.069 ns, 160 MHz +0.187 and +0.033 ns
   * - fp-k
     - SRAM at x = 52.32 um (review finding W1, fp-j)
     - 7; 3
     - every SRAM supply port holds a via
   * - fp-k2
     - rail stacks four cuts wide (fp-k)
     - 11; 1
     - kept: the busiest stack carries 11 uA a cut, within the via limit
       read per square micron of cut. These are the layouts of the record

Trials fp-c to fp-h ran on tiles whose route stage had read the SRAM's
and the 160 MHz tile's views through variables left in the shell, and
whose route therefore came out with 427 fewer buffers. From fp-i on, the
tiles are release 1.7's again, their final DEFs equal by digest.

Before and after
----------------

Release 1.7's record runs (top-r17, top160-r17, on layouts top-aq and
top160-g) against release 1.8's (top-r18, top160-r18, on top-ar and
top160-h), with the same tiles. Sign-off figures unless named; flat
timing and the clock report are the project checks of each run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 140 MHz, top-r17
     - 140 MHz, top-r18
     - 160 MHz, top160-r17
     - 160 MHz, top160-r18
   * - Global route overflow, tracks (end of stage)
     - 2,468
     - 11
     - 3,090 (route accepting overflow)
     - 1
   * - Tightest area
     - 142% at (777.6, 1627.2) um
     - 108% at (460.8, 1224.0) um
     - 166% at (28.8, 1584.0) um
     - 108% at (446.4, 1094.4) um
   * - Global route wire length
     - 3.381 m
     - 3.379 m
     - 3.536 m
     - 3.426 m
   * - Routed signal wire (sign-off)
     - 2.520 m
     - 2.503 m
     - 2.660 m
     - 2.544 m
   * - Setup, top
     - +0.523 ns
     - +0.421 ns
     - +0.277 ns
     - +0.339 ns
   * - Hold, top
     - +0.099 ns
     - +0.092 ns
     - +0.042 ns
     - +0.066 ns
   * - Flat setup, flat hold (fast)
     - +0.340, +0.041 ns
     - +0.343, +0.070 ns
     - +0.054, +0.016 ns
     - +0.180, +0.041 ns
   * - Skew across the hierarchy (aim 0.256 ns)
     - 0.233 ns
     - 0.150 ns
     - 0.200 ns
     - 0.223 ns
   * - Power, top with its tiles (aims 132.0, 151.5 mW)
     - 126.27 mW
     - 126.18 mW
     - 146.68 mW
     - 145.50 mW
   * - Static IR drop of the top, VDD and VSS
     - 0.065%, 0.052%
     - 0.085%, 0.083%
     - 0.075%, 0.060%
     - 0.090%, 0.109%
   * - Hold buffers of the top
     - 669
     - 847
     - 736
     - 788
   * - Cells and area of the top's own
     - 41,605, 844,692 um2
     - 42,041, 848,181 um2
     - 43,446, 869,450 um2
     - 43,098, 864,480 um2

The top's repair now works to 0.07 ns of hold, where it worked to 0.03 ns,
so the 140 MHz top carries 178 more hold buffers. The IR drop of the top
rose with the narrower rail stacks and stays far inside 1.5% a level. In
the 160 MHz grade the flat hold is now bound by ``bmp_ready`` into the
drain's ``stripe_drained`` (+0.041 ns flat at the fast corner, +0.096 ns in
the top's own sign-off), an input whose hold budget counts from the mean
clock arrival, which flat timing takes over the tiles' registers too. The
scan path inside ``u_merge2`` that bound release 1.7 keeps +0.066 ns in
sign-off. The record inputs keep +0.681 and +0.738 ns of setup (release
1.7: +0.399 ns at 160 MHz), without a guide (review finding W2).

What failed or was not run
--------------------------

- The global route ends with 11 and 1 tracks over the reduced capacity,
  not none. The router stops once every gcell edge has a free real track,
  and the tracks left are single ones spread over the feeder and, in the
  140 MHz grade, the band above ``u_tile3``'s west end. The project's own
  row in ``signoff/pending`` keeps it open.
- Trials fp-b, fp-c, fp-e and fp-g, in the table above.
- Trials fp-c to fp-h were not repeated on the release 1.7 tiles.
- The register block was given no guide of its own.
