Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below was shown
with a concrete failing case. A second set of cases, found by reading the plan
and the requirements, was worked into the specification before the RTL. The
table keeps the outcome of both and the test or run that covers each finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A triangle with its base at y = 10.5 (x 1 to 31) and a rectangle of
       the same shape below it. Each part covers half of pixels 2 to 29 in
       row 10, and the maximum keeps 128 where the shape covers the pixel
       fully.
     - Serious
     - Continuation bit on trapezoid records. The shared row is issued per
       part with ``hold`` and ``add`` flags, and the tile adds the unrounded
       coverages before rounding (specification, *Continuation*).
     - Model test of the seam row (255); bench case ``continuation``
   * - R2
     - Slope 0.75, left edge at x = 0.90625 at the top of a full row. The
       exact area in pixel 0 is 1.5 codes and must round to 2; a reciprocal
       rounded down gives 1.
     - Serious
     - Every boundary area is rounded up and the coverage carries an offset
       of 20 units, so the computed area is never below the exact area. The
       bound of the remaining deviation is derived in the specification
       (*Known deviation*).
     - Model test (expects 2); bench case ``rounding``; the model's
       per-case count of differing pixels, all inside the bound
   * - R3
     - A circle sent as four-row delta trapezoids of one or two segments per
       row, with new slopes in every record. Two 16-cycle divisions per
       trapezoid cap the rate at 0.25 to 0.5.
     - Serious
     - Pipelined reciprocal unit, one slope per cycle, with a trapezoid
       FIFO to the feeder.
     - Workload run, ``FIGURE curved_segments_per_cycle``
   * - R4
     - With 5 lanes a tile word is 40 bits; with 3 lanes a row needs six
       words, 384 per bank against 256.
     - Moderate
     - Four lanes, fixed by the macros. ``LANES`` stays a parameter for the
       trial synthesis.
     - Trial synthesis record of the tile at 3, 4 and 5 lanes
   * - R5
     - Trapezoid B with the same slopes as A starts on A's last row one
       cycle later, and port A reads word 41 at the edge where port B
       writes it.
     - Serious
     - The merge slice drops the read and uses the forwarded value.
     - Assertion in the SRAM wrapper at every macro; bench case
       ``same_word``
   * - R6
     - A table read waits behind a 256-segment trapezoid, ``apb_rst_n``
       pulses, and the next read returns the old read's entry.
     - Serious
     - Outstanding-access flag on the compute side that only ``rst_n``
       clears; the orphan's result is discarded and ``READY`` stays low
       until it completes.
     - Bench run ``test=table_hazards``
   * - R7
     - The dose table lives in the tiles but was planned in the register
       block; an enable sent by handshake is lost at a compute reset.
     - Serious
     - The table is compute-domain state set to 0x80 by ``rst_n``; the
       enable crosses as a synchronized level.
     - Bench runs ``test=compute_reset``, ``test=apb_reset`` and
       ``test=table_hazards``
   * - R8
     - Stripe tile A ends with dose 200 in words 41 to 43 of bank 0, B is
       empty, and C hits word 43 of bank 0 with 50; a history that counts
       results forwards 200.
     - Serious
     - The history shifts every cycle, each stage valid only if its cycle
       wrote.
     - Bench case ``stale_history`` (expects 50)
   * - R9
     - 16,000 cells of 20 um2 in 1,900 x 334 um is 50%, not 58%, and the top
       was 2.44:1.
     - Serious
     - The tile width is derived from the synthesized area plus scan growth
       at 58%, and the top is about twice as wide as it is tall (see C1).
     - Floorplan script; placed-design check of the tile's utilization
   * - R10
     - A 60 um merge channel holds 66 to 76% once the slice and about 100
       hold cells a macro are counted.
     - Moderate
     - A wider channel (90 um in the plan, 166 um after C1), and the hold
       cells counted in the top's estimate.
     - Top placement record (channel utilization); hold at the macro pins
       in the first full pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A wide shape in three parts meets inside row 10 (A ends at 10.25,
       B covers 10.25 to 10.50, C starts at 10.50). Pairwise sums give 128
       and 192, and the maximum keeps 192 instead of 255.
     - Serious
     - The tile holds one unrounded sum per lane for each of the four
       segments of the row, each part adds to it and writes the running
       sum, and the feeder tracks which segments are held.
     - Model test (255); bench case ``continuation``
   * - S2
     - Trapezoid T1 ends at y = 10.5 and no further record has arrived. A
       feeder that waits for the next record to decide about the partial
       sum stalls a table access, and software that waits for the access
       never sends the next shape.
     - Serious
     - Every part writes its running sum at once and keeps it for a
       possible continuation, so the feeder never needs the next
       trapezoid.
     - Bench case ``continuation`` (late continuation with a pause and a
       table write between the parts)
   * - S3
     - ``apb_rst_n`` falls just before the ``clk`` edge at which the compute
       side captures a table write, and the captured index and data are
       cleared or changing.
     - Serious
     - The table command is held in registers that ``apb_rst_n`` does not
       clear, and the compute side sees the request fall only through its
       synchronizer.
     - Bench run ``test=table_hazards`` (reset at every cycle of a write,
       then every entry read back). Known weakness: a reset put back on
       the command registers is not seen in RTL simulation, because the
       cleared command reads as a harmless read of entry 0.
   * - S4
     - A right edge of slope 0.75 enters a full row at x = 10.90625, the
       exact coverage of pixel 10 is 254.5 codes, and a one-sided rounding
       of the inverse slope subtracts too much and gives 254.
     - Serious
     - The error of each lane's coverage, with both signs, is bounded and
       cancelled by the offset, and the bound is derived again with it.
     - Model test (255); bench case ``rounding``
   * - S5
     - Once-covered stripe tiles of 256 segments: the bank is reusable only
       after about 533 cycles, in which the two banks take 512 segments,
       so the rate is 0.96.
     - Serious
     - The drain reports a bank free when at most 12 reads remain and its
       15-word FIFO has room for them, so the rate is about 0.986.
     - Workload run with once-covered stripe tiles,
       ``FIGURE segments_per_cycle``

Changes after the first synthesis
---------------------------------

The first synthesis changed the plan's sizes. The change below is listed
in the same form, with the failing case that it answers, and was worked
into the specification before the floorplan was rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tile synthesizes to 35,911 cells, not 16,000. At the plan's
       364 um height the derived tile is 2,487 um wide, the top 4.1 x 1.6 mm
       (2.6:1), and the 90 um merge channel holds about 50,000 um2 of rows
       against the 60,000 um2 of a slice with scan flops.
     - Serious
     - The tile height becomes 440 um, so the merge channel is 166 um, the
       derived tile about 2,060 um wide and the top about 2:1. Lane count
       and arithmetic widths stay, because the buffer map and the known
       deviation depend on them.
     - Floorplan check (outline, utilization, channels); top placement
       record

Test items of release 1.2
-------------------------

Release 1.1 left four faults of its own tests and views open. They are
listed in the same form, with the test, proof or run that now covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A tile whose reset synchronizer is bypassed in functional mode
       takes a row command at the second edge after ``rst_n`` rises, and a
       tile that ignores ``test_mode`` drops the commands of the first two
       edges in capture. The tile's bench sent no command in the first
       cycles after a release and ran in functional mode only, so both
       ``reset_sync`` mutants survived.
     - Moderate
     - The tile's port contract after reset, with and without
       ``test_mode``, is stated (specification, *Tile ports*), and the
       tile's bench checks it.
     - Tile bench runs ``test=mid_reset``, ``test=release`` and
       ``test=test_mode``
   * - T2
     - A falling right edge 1 to 8 units past boundary 1, read as lying
       left of it, gives the trapezoid term one unit below the triangle,
       and no tile vector put a lane on a rounding threshold there.
     - Minor
     - Eight tile vectors with such edges, each one unit below a
       threshold.
     - Tile bench, every run
   * - T3
     - A right slope that returns to zero takes a divide slot of its own
       in the reciprocal unit, one cycle more than the specification
       gives, and no check counted those cycles.
     - Minor
     - The directed run measures the span of four small stripe tiles
       with one and two new slopes.
     - Bench run ``test=directed`` (slope slots)
   * - T4
     - The top's timing view put ``scan_out[0]`` 41 ps off flat timing,
       because the port path shared a buffer with a tile pin whose load
       the tile's view gives as one lumped capacitance.
     - Moderate
     - Each scan output keeps a buffer of its own at the chain's last
       flop, and tile pins on that flop hang on a second buffer.
     - ``make handoff-check`` at three corners, ``runs/top-scan-out.rst``
   * - T5
     - A second mutant draw of the top (seed 2) caught 25 of 30. A stored
       left slope that loses a bit makes a kept falling slope look new and
       costs a cycle, and a triangle unit that drops its sticky bit rounds
       a height down on a rounding threshold. No case reached either.
     - Minor
     - Two slope-slot cases with a falling left slope kept, and the
       generated case ``triangle_sticky``. Three other survivors are
       proved to change nothing and two rest on written reasons.
     - Bench run ``test=directed``; ``make proofs``

Revision B review
-----------------

Revision B adds ``BMP_STALLS`` at 0x020. The change was reviewed by one
reviewer who saw only the specification and the plan of the change, and
each finding was shown with its failing case. The decisions were worked into
revision B of the specification and into the integration notes. B2 stays
open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The count takes ``bmp_valid`` and ``bmp_ready`` as at the pins, on
       the east edge, while the register block sits in the north-west
       corner. ``bmp_ready`` has 3.6 ns of the 7.142 ns period outside the
       block, so a counter near the register block misses setup. The
       specification's budgets had no row for the bitmap input.
     - Serious
     - The RTL is unchanged, so the count stays exact, with no offset of a
       cycle. The ECO places the stall count beside the drain's
       ``bmp_valid`` register on the east edge and carries the count to its
       snapshot word in the north-west corner over a full ``clk`` cycle.
       The bitmap input budget and the placement are stated
       (specification, *Budgets* and *Floorplan*).
     - Sign-off timing of release 1.3, func and shift, slow and fast
       corners; the paths from ``bmp_ready`` into the count are listed in
       ``runs/eco-bmp-stalls.rst``
   * - B2
     - ``rst_n`` falls while the register block waits with its request high
       and the acknowledge already in its synchronizer. The compute reset
       clears the acknowledge at once, so the snapshot words, which have no
       reset, reload with the cleared counts at every ``clk`` edge while
       the request is seen high, and the register block still copies them
       at one of the two ``apb_clk`` edges in which it sees the old
       acknowledge. The copy can take words that change within the
       crossing bound, which gives a mixed count and a false event. The
       specification said that ``rst_n`` clears the compute half of every
       crossing and that the handshake stops after any copy already under
       way.
     - Moderate
     - Open: a fix needs a change of the handshake on both sides, because
       a compute side that waits for the request to fall after its reset
       would wait for ever while the register block waits for the
       acknowledge. The RTL is unchanged in revision B. The specification
       states that the 113 snapshot bits have no reset, describes the
       handshake during a compute reset, and gives the hazard as a known
       limitation of revisions A and B. The first copy after the release
       is coherent (specification, *Status snapshot*).
     - Bench runs ``compute_reset`` and ``reset_sweep`` check every count
       read against the counts at the ports within the age bound
       (zero-delay simulation cannot show a mixed copy); listed as an open
       weakness in the README
   * - B3
     - ``ID`` is the same in both revisions, and the rule for telling them
       apart was only in the integration notes. Software that looks at the
       data of a read of 0x020 takes revision A for revision B with a count
       of 0.
     - Moderate
     - The rule is stated in the register map. A read of 0x020 ends with
       ``apb_pslverr`` in revision A and without it in revision B, and the
       data alone do not tell (specification, *Register map*).
     - Bench run ``bmp_stalls`` (a read of 0x020 in the first cycle after
       each reset ends without error, without wait states after ``rst_n``
       and at the fourth ``apb_clk`` edge after ``apb_rst_n`` rises, as
       *Reset of apb_clk alone* states; 0x024 ends with an error)
   * - B4
     - The register map did not say whether ``apb_paddr[1:0]`` is
       decoded, whether an access outside the map waits, or what a write
       to 0x020 does. A block that decoded only three index bits would take
       a write of 0xFFFFFFFF to 0x020 as a write to ``CTRL`` and start
       accepting records.
     - Moderate
     - The register map states that ``apb_paddr[1:0]`` is not decoded (so
       0x021 to 0x023 read ``BMP_STALLS``), that register and out-of-map
       accesses complete without wait states, and that a write to 0x020
       changes nothing (specification, *Register map*).
     - Bench run ``bmp_stalls`` (write of 0xFFFFFFFF to 0x020 leaves
       ``CTRL``, ``IRQ_ENABLE``, ``EVENTS`` and ``rec_ready`` unchanged;
       accesses to 0x024, 0x03C, 0x040, 0x07C, 0x080, 0x0FC end with an
       error; 0x01C and 0x100 unchanged)
   * - B5
     - The count wraps after 2^32 ``clk`` cycles of stall (30.67 s at
       140 MHz), and a compute reset sets it back to 0. Software that takes
       differences less often loses whole wraps, and it cannot tell a
       compute reset from a wrap by the count alone.
     - Moderate
     - The wrap period is stated with the count (specification, *Status
       snapshot*). The integration notes (*Software*) tell software to
       read at least once every 30 s and how to recognize a compute reset,
       by ``STATUS.READY`` falling, by ``RECORD_COUNT`` dropping or by
       owning the resets.
     - Formal proof ``make proof-stalls`` (counts by one modulo 2^32
       exactly on a stall, holds otherwise); model test of the wrap
   * - B6
     - Software reads ``STRIPE_COUNT`` and then ``BMP_STALLS``, a copy edge
       falls between the two reads, and the pair comes from different
       snapshots.
     - Minor
     - Stated in the specification (*Status snapshot*). The integration
       notes (*Software*) give the recipe: read ``STRIPE_COUNT``,
       ``BMP_STALLS`` and ``STRIPE_COUNT`` again, and repeat if it changed.
     - Specification text; no test (a property of the handshake, not of
       ``BMP_STALLS``)
   * - B7
     - A snapshot loaded at edge N holds the count as it stood in the cycle
       that edge N ends, that is the stalls seen at edges up to N - 1. The
       age bound named only a ``clk`` edge, so a check could count the
       stall seen at edge N into that snapshot and be one off.
     - Minor
     - The age bound is stated for the cycle whose count is read, together
       with the edges whose stalls a snapshot includes (specification,
       *Status snapshot*).
     - Bench run ``bmp_stalls`` (exact counts after K stall cycles for
       several K, and stalls never set ``EVENTS`` or ``apb_irq``) and every
       read checked against the counts at the ports
   * - B8
     - The plan of the change patched the signed-off top without saying
       what is signed off again, and without a rule for placing the new
       flops on the scan chains. A flop stitched anywhere on a chain can
       break the regrouping by clock leaf or mix domains.
     - Moderate
     - The release run signs off the ECO'd top in full: equivalence with
       the resynthesized revision B netlist, RTL check against revision B,
       timing in func and shift at both corners, DRC, LVS, IR and cell
       count, and the project's scan check on the ECO'd chains. New flops
       are stitched next to a flop of the same clock leaf where one lies on
       a chain, between the fixed ends of a chain of their clock (chain 32
       for ``apb_clk``), as stated in the specification (*Scan and clock
       gating*).
     - Sign-off run of release 1.3; ``make scan-check`` on the ECO'd
       database
   * - B9
     - The wrap from 0xFFFFFFFF to 0 needs 2^32 stall cycles, about 30.7 s
       of ``clk``, which no simulation reaches.
     - Minor
     - The wrap is proved on the RTL's count against a shadow count, from
       any start state in which they agree, and the proof is checked to
       fail on a count that saturates.
     - Formal proof ``make proof-stalls``, with a bad input on which it
       fails

Release 1.4: tile clock entry, spare cells and hold buffers
-----------------------------------------------------------

The move of the tile's clock pin to the middle of its north edge, the spare
cells and the top's hold buffers were reviewed before the layout work by one
reviewer who saw only the specification and the plan of the change. The table
gives each finding in short, with what was done and the run or check that
shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Four feeds of about 1,040 um compete for the channel rows with the
       repeaters of nets that cross the tile column, and the band above
       ``u_tile3`` holds only three rows.
     - Serious
     - Not mirrored. The feed has its own cells, placed by rule in the
       channel rows, one every 350 um. Spares stay on the grid.
     - top-am and top-ao: detailed route with 0 violations, routing and
       drc checks PASS.
   * - C2
     - In R0 the ways to the four tile pins differ in length, which spends
       the flat skew aim of 0.256 ns.
     - Serious
     - A feed of equal branches from a trunk on the west region's edge
       replaced the builder's branches. Its upper pair arrived 0.11 ns
       later once routed (top-am), so the ECO stage now trims each tile pin
       on the extracted wires. Mirrored pairs were not laid out.
     - Clock report on top-ao: tile pins 1.475 to 1.512 ns, flat skew
       0.204 ns (top-am: 1.289 to 1.400 ns, 0.434 ns).
   * - C3
     - A tree balanced at the slow corner is skewed at the fast corner,
       where hold at the tile boundary is checked.
     - Moderate
     - The clock report measures both corners.
     - top-ao: flat skew 0.117 ns at the fast corner, flat hold +0.066 ns
       (top-am: 0.195 ns, +0.013 ns).
   * - C4
     - The tile's port budgets count from the mean arrival, and the top's
       balance must use the same figure.
     - Moderate
     - The tree stage aims the feed at the tile's mean latency from its
       clock report (1.232 ns, tile-t), 0.3 ns early; the ECO stage's trim
       then centres the tiles' registers, read as flat timing places them
       behind the pin (1.098 to 1.196 ns, trial top-an12), in the top
       registers' spread.
     - Clock report of tile-t and of top-ao, flat timing on the row and
       dose paths.
   * - C5
     - A feed that parts from the top's tree at the root leaves more clock
       path outside the common part, which costs hold margin at the tile
       inputs.
     - Serious
     - The feed is tapped from the deepest net of the register tree that
       still lets it meet its aim. In top-am and top-ao that is the clock
       port, so the shared part is short.
     - Flat timing hold at both corners; hold tables of top-am (one hold
       buffer at a tile input) and top-ao (none).
   * - C6
     - Tile views written without derates leave the tile's input checks
       without a derate at the top, about 0.07 ns of optimism at the slow
       corner.
     - Serious
     - Kept the derates in the views. In the slow view of release 1.3 the
       clock-to-output arcs came out equal with and without derates (for
       ``dose_valid`` 1.740 ns), and only the check arcs carry the tile's
       derate (hold of ``row_valid`` 0.509 against 0.419 ns). The top
       derates cell delays, not checks, so each arc is derated once.
     - Comparison of the two views (runs/hold-buffers.rst), flat timing.
   * - C7
     - A view written in func mode has no scan arcs, so the top's shift
       mode does not time hold at ``scan_in`` of the tiles.
     - Serious
     - No change was needed. The scan flops check ``SCD`` without a
       condition on ``SCE``, so every corner's view already has setup and
       hold on each ``scan_in`` bit and clock-to-output on each
       ``scan_out`` bit, and the top's ``shift`` mode times these paths.
       The views now rest on sign-off's extraction of the tile, and
       ``make tile-views`` fails a view without the arcs.
     - runs/tile-views.rst. ``make tile-views`` and ``tile-views-bad`` in
       both grades. The ``shift`` timing of top-r18 and top160-r18 (on
       tile-r18 and tile160-r18) reads 24 to 70 ps more slack on the
       scan paths than flat timing. The platform's Liberty gives 27 to
       64 ps of that, and the rest stays within 24 ps. Least flat hold
       +0.105 ns (top160-r18, fast corner).
   * - C8
     - The test-mode reset share rests on the tile's setup arc of
       ``rst_n``, which moves with the tile's latency.
     - Moderate
     - The tile's reset synchronizer is guided beside ``rst_n``; in
       tile-t1 it had followed the clock pin and missed by 0.83 ns.
     - tile-t slack in shift mode; flat timing in shift mode.
   * - C9
     - The hold-buffer causes were named without a split by end.
     - Moderate
     - Split by start unit, end unit and clock branch (``make
       hold-table``), with a cause study on release 1.3's placement.
     - runs/hold-buffers.rst.
   * - C10
     - The spare mix has no clock gate, and ``apb_clk`` spares by the
       bridge leave no ``clk`` spares there.
     - Moderate
     - Grid clusters carry ``clk`` flops in the north-west corner too.
       Each grid cluster holds a spare ``sg13g2_slgcp_1`` for ``clk``, its
       inputs tied low and its output open, so it never pulses and is on
       no clock net. ``apb_clk`` has no gated register, so the unit
       clusters get none. The clock tree stage leaves spare gates out of
       its copies.
     - runs/spare-cells.rst. tile-sp4 and top-sp4: ``clock gates:`` 82
       and 116 in the netlist, as in tile-sp4r and top-sp4r, and no spare
       pin on a clock net.
   * - C11
     - Spare flops may fail structure, equiv, rtl and the constraint
       checks, and a metal-only change cannot add antenna diodes.
     - Moderate
     - Spares are tied and held in reset. The sign-off checks passed with
       them without an entry. Each cluster holds two ``sg13g2_antennanp``
       on a tie-low net of the cluster, which a metal-only fix can move
       onto a long net.
     - tile-t, top-am, tile-u and top-ao: structure, equiv, rtl,
       constrained, clocks, lvs, antenna PASS. tile-sp4: structure, equiv,
       lvs, antenna PASS with the diodes and clock gates, and
       ``route_drc`` 0 and ``antennas`` 0 in tile-sp4 and top-sp4.
   * - C12
     - The plan gave no spare count or area.
     - Minor
     - Derived in runs/spare-cells.rst.
     - runs/spare-cells.rst.

Revision C review
-----------------

Revision C never loads the status snapshot while the compute reset is
asserted. The RTL adds the reset to the load, and the layout puts the same
change into release 1.4's routed top as a metal-only ECO on one spare AND
gate beside ``apb_bridge``. The change was reviewed by one reviewer who did
not write the fix, with the requirements, the specification's *Status
snapshot* and *Minimum reset lengths* sections, finding B2 and the plan of
the fix. Each finding was shown with its failing case. Figures come from
extracted wires of release 1.4's routed top and of trial routes of the
change, at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC1
     - ``reset_tree_1_14_net``, the leaf that resets ``status_ack``, already
       drives 8 ``RESET_B`` pins (``status_ack``, ``stripe_count[18]`` to
       ``[23]`` and ``u_queue.record_accepted``). That is the constraints'
       fanout limit, and no net of release 1.4 drives more. The spare's B
       pin makes 9, and timing reports ``reset_tree_1_14/X`` at fanout 9
       against 8. Its parent ``reset_tree_1_50_net`` also drives 8. The
       nearest net of the compute reset tree with room is
       ``reset_tree_1_root_net`` (6 loads), whose closest pin,
       ``reset_tree_1_51/A`` at (520.80, 1810.62) um, lies about 170 um
       from the spare, not within 15 um.
     - Serious
     - The ECO plan takes B from ``reset_tree_1_root_net`` (7 loads after
       the change). The branch is about 169 um of Metal2 and Metal3 with
       Via1 and Via2, and its trial route left no open, DRC or antenna
       violation, so the layers hold. Four nets still change, with the
       root net in place of the leaf. The reset then reaches the spare
       0.75 ns (slow) and 0.3 ns (fast) before ``status_ack``. When it is
       asserted, the first snapshot inputs change 0.59 ns (slow) and
       0.29 ns (fast) after the root net falls, and the reset of
       ``status_ack`` arrives at most 0.68 and 0.32 ns after it. With the
       flops' hold times, no edge can both raise the acknowledge and take
       a changed word, by a margin of 0.14 ns (slow) and 0.07 ns (fast)
       that no constraint holds.
     - ECO level's sign-off run (fanout). From release 1.6, ``make
       reset-race`` times the race at both corners on every whole sign-off
       run of the top (runs/reset-race.rst). It fails on release 1.5's
       run at the fast corner by 0.010 ns
   * - RC2
     - The planned connection adds a ``clk`` path from
       ``u_reset_sync.released`` through the output mux, three tree
       buffers, the spare, ``_15969_`` and the 13 buffers and one inverter
       of the load's fanout to the snapshot flops. At the slow corner the
       data reach ``status_record_count[29]`` at 9.22 ns against 9.11 ns
       required, a slack of -0.11 ns (release 1.4: +1.39 ns through
       ``_15969_``). Synthesis feeds the D input of ``status_ack`` from the
       request as seen, not from the load, so at the first ``clk`` edge
       after a compute release the acknowledge rises even where a snapshot
       flop misses the load or goes metastable. The copy then mixes the
       last words before the reset with the new counts. In ``shift`` the
       path from the ``rst_n`` port meets its 7.142 ns bound by only
       0.05 ns.
     - Serious
     - The root net of RC1 removes two tree levels from the path. The
       trial gives +0.59 ns in ``func`` at the slow corner, +0.75 ns from
       the port in ``shift``, and +0.61 ns of hold through the spare at the
       fast corner. The path gets no exception, because the acknowledge
       does not wait for it.
     - Flat timing in ``func`` and ``shift`` at both corners; ECO level's
       sign-off run
   * - RC3
     - ``rst_n`` falls while the register block waits with its request
       high and the acknowledge in its synchronizer, after a load at
       ``clk`` edge N with ``RECORD_COUNT`` at 1000. Revision C copies 1000
       at one of the next two ``apb_clk`` edges. The specification still
       says that the snapshot words take the cleared counts during the
       reset and gives a mixed copy as a known limitation, so a bench
       written from it expects 0 or accepts a mix, and cannot tell a
       netlist whose load is not gated. The table of minimum reset lengths
       does not name that copy either, although it must come before the
       first load after the release.
     - Minor
     - The specification (*Status snapshot*) states that from revision C
       the snapshot is never loaded while the compute reset is asserted,
       and that a copy made with the old acknowledge takes the words of
       the last load edge unchanged. The limitation is kept for revisions
       A and B only, and B2 is closed by revision C. *Minimum reset
       lengths* adds to ``rst_n`` the copy that the register block can
       still make at the second ``apb_clk`` edge after the fall of the
       acknowledge reaches its synchronizer, at most about 50 ns after
       ``rst_n`` falls. The 80 ns minimum covers it, so no length changes.
     - Bench run ``snapshot_reset``; unit bench of the snapshot crossing
       (``make snapshot-check``); gate simulation of the ECO'd netlist

The other cases held. We worked ``rst_n`` falling in each phase of the
handshake, at its minimum length alone and before, after, together with,
inside and around ``apb_rst_n``, the first copy after each release, and
power-up with unknown snapshot words. On both connections the spare's output
falls before ``status_ack`` clears, so the load cannot glitch, and the counts
take their reset at most 0.25 ns before ``status_ack``, too late to change a
word at an edge that raises the acknowledge. Scan capture with ``test_mode``
at 1, the choice of spare, the 297 ns age bound and both minimum reset
lengths also held, and ``apb_regs`` needs no change.

Release 1.6 review
------------------

The power recovery plan of release 1.6 (larger clock gate copies at both
levels, and the tile's clock window read from the routed tile for the
top's feed) was reviewed by one
reviewer who did not write it, against the requirements and on the plan's
trial layouts (tile-w12, top-ap2 and top-ap5). Figures marked as sign-off
extraction come from a copy of the sign-off command's extraction that gave
tile-v's and eco-a's figures exactly.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan's aims leave out the targets table's skew aim across the
       hierarchy (at most release 1.0's 0.256 ns), and top-ap2 misses it.
       Its own stage figures already span 0.266 ns (2.488 to 2.754 ns). On
       the sign-off extraction the top's
       registers lie at 2.706 to 3.008 ns, 0.302 ns across the hierarchy,
       against 0.204 ns in release 1.5. The slowest register is 0.29 ns
       later than release 1.5's 2.719 ns, where the top's ``cts.tcl``
       says 0.01 ns earlier. ``make clock-report`` still passes it,
       because ``scripts/clock_latency.tcl`` judges only the 1.5 and
       3.5 ns aims. Top-ap5 meets the aim (0.198 ns slow,
       0.121 ns fast), so the outcome depends on the layout.
     - Serious
     - The clock report gives a verdict on the skew across the hierarchy
       at the slow corner against 0.256 ns (``CLOCK_SKEW_AIM``), and
       ``make clock-report-bad`` sees an aim of 0.01 ns fail. Top trials
       were judged by it from top-ap6 on.
     - ``make clock-report`` (top-aq: 0.233 ns, slow)
   * - P2
     - The window is measured with a ``buf_8`` on the tile's ``clk``, but the
       trim may end a pin's feed with any of ``buf_16``, ``buf_8``, ``buf_4``
       and ``buf_2``. In top-ap2 the cell next to the pin is a ``buf_2`` at
       three of four tiles (its ECO stage log). On the sign-off
       extraction the tile alone puts its registers at a mean of 1.408 ns
       behind a ``buf_2`` and 1.232 ns behind a ``buf_8``, 0.066 ns of it
       behind the root buffer's input. Flat, top-ap2's ``u_tile1``
       (``buf_2``) sits 1.154 to 1.254 ns behind its pin and ``u_tile0``
       (``buf_8``) 1.087 to 1.184 ns. The window also counts the modelled
       driver's own delay (0.045 ns at ``clkbuf_0_clk/A``), which the top's pin
       arrival already holds, so tiles behind a ``buf_8`` or ``buf_16`` land
       early. In top-ap5 the tiles' registers lie at 2.506 to 2.649 ns
       and the top's at 2.513 to 2.704 ns, 0.031 ns early at the middle.
     - Moderate
     - The window counts from the pin's first load, and the trim ends a
       feed with a ``buf_16`` or a ``buf_8`` only.
     - ``make clock-report``, tile pins and registers of top-aq
   * - P3
     - The feed can no longer be early, and the plan says it still is.
       Top-ap5's tree stage aims the pins at 1.162 ns, but the
       feed takes 1.070 ns from the port, so it is tapped at ``clk`` and
       arrives 0.085 ns late ("tapped from clk at 0.177 ns, -0.085 ns
       short of the aim" in the tree stage's log). The routed registers then
       came 0.15 ns earlier than at the tree stage (mean 2.594 ns against
       a middle of 2.440 ns), which left the trim 0.072 to 0.098 ns in
       hand (pins at 1.209 to 1.235 ns against an aim of 1.307 ns in
       ``13_eco.log``). A top whose registers fall 0.1 ns further
       leaves its tiles late, and a trim can only add delay. A more
       negative ``feed_aim_offset`` cannot move a tap that is already the
       port.
     - Moderate
     - The feed's repeaters are ``buf_16``, and its nets route first within
       a quarter of their shortest length (top-ap6 showed the last leg to
       ``u_tile3`` routed round the queue SRAM, 0.33 ns). In top-aq every
       pin came early and was trimmed to its aim.
     - Tree and ECO stage logs (feed lines), ``make clock-report``
   * - P4
     - The plan names a reset race check of revision C among its checks,
       but no such target exists, and the README states that no
       constraint or check holds the race. Synthesis gates the load with
       ``_16210_`` (``sg13g2_nand3b_1``), whose ``B`` input shares
       ``reset_tree_1_19_net`` with ``status_ack/RESET_B``. With the
       derates, ``B`` falls at most 1.576 ns (slow) and 0.672 ns (fast)
       after ``rst_n``, and ``status_ack`` reaches ``A_N`` at the earliest
       at 1.659 and 0.706 ns, so the load cannot pulse, by 0.083 and
       0.034 ns. The first
       snapshot input changes at 1.838 and 0.774 ns. This holds only
       because the reset tree put both pins on one leaf, and that tree is
       rebuilt by location in every layout (top-ap2 also has one leaf,
       ``reset_tree_1_30_net``).
     - Moderate
     - ``make reset-race`` times the race at both corners on every
       whole sign-off run of the top, and the reset trees hang the load's
       gating input and the clear of ``status_ack`` on the strong buffer
       beside the source (runs/reset-race.rst).
     - ``make reset-race`` (top-aq: PASS, acknowledge ahead by +0.184 ns fast)
   * - P5
     - The plan's tile (tile-x) gives SIGNOFF FAIL on the record check alone, with
       power at 18.698 against 20.673 mW, cell area 575,588 against
       589,537 um2, timed endpoints 15,896 against 16,642 and excepted
       endpoints 2,016 against 2,096.
       The 746 fewer endpoints match two checked pins for each of the 373
       gate copies that the tile no longer has. ``make signoff`` without
       ``--record`` therefore fails.
     - Minor
     - The release runs are made with ``SIGNOFF_FLAGS=--record`` and then
       ``--release``. The endpoints follow the copies, two checked pins
       for each copy.
     - Sign-off runs tile-z and top-aq (record check)
   * - P6
     - With the ECO level taken out (commit ``fc82919``, ``eco.mk``
       deleted), ``designs/palmira_rast.json`` still takes the top's
       bench from ``build/revision_c/tb/palmira_rast_tb.sv``. Nothing
       makes that file any more and ``build/`` is not tracked, so a clean
       clone's bench, coverage and mutant checks of the top lack it. It
       is equal to ``tb/palmira_rast_tb.sv`` (``diff -q``).
     - Moderate
     - The design file names ``tb/palmira_rast_tb.sv``.
     - ``.ci/run`` on a clean clone

The other cases held. Hold at the fast corner fell but stays positive,
with +0.095 ns in the tile in both modes (+0.118 ns in tile-v) and
+0.108 ns on the worst of the 617 scan links that cross from one gate's
subtree to another's. Flat, top-ap5 holds
+0.079 ns and top-ap2 +0.066 ns at the fast corner, with +0.11 ns into the
tiles' ``scan_in`` and +0.14 ns at the SRAM inputs. No slew, capacitance
or fanout limit is broken at the corners checked (no pin drives more than
8 loads), and register clock pins stay under 150 ps at the typical corner
(68.7 ps in the tile, and at most 138 ps at an SRAM pin of top-ap2). The
tile's static IR drop on VDD rose from 0.069 to 0.099 % (1.19 mV at
``input4161`` on the west edge), far under 1.5 %. The latency aims are met
with 1.348 ns in the tile and 2.704 and 3.008 ns at the two tops. Flat
setup on ``bmp_ready`` into the stall count is +0.672 ns (top-ap5) and
+0.316 ns (top-ap2), because the relaid data path is 0.3 to 0.6 ns
shorter, although the flat reference register moved 0.18 ns later in
top-ap2. Every top pin equals release 1.5's in both DEFs, and the tile's
LEF pins keep their shapes. The enables of the larger copies meet setup
by +0.71 ns in the tile (+1.03 ns in tile-v) and by +0.99 and +1.12 ns at
the tops, and the test-mode reset through the enable trees by +0.231 ns
(+0.208 ns in tile-v). The plan's claim that both levels scale alike
between the two extractions held to 0.012 (window 1.077, top registers
1.066 to 1.073, tile pins 1.065 to 1.072). The review did not read the
hold repair that pads only the ends that miss the margin, the spare clock
gates and diodes, or the routing priority of the feed, which came after
these builds. The whole sign-off runs tile-z and top-aq and the project's
checks on them cover these.

Release 1.7 review
------------------

The plan of the 160 MHz grade (``doc/speed_grade.rst``, as first committed)
was read by one reviewer who did not write it, against the requirements,
with each budget computed again at 6.25 ns from the baseline's reports
(tile160-base and top160-base, ``runs/speed-grade.rst``): the tile's
partition budgets at its west and east pins, the port budgets, the APB
crossings' bound, the merge slice's compare, forward and maximum beside the
registered SRAM read data, the lane's multiplies, coverage sum and dose
multiply within 14 cycles, the row-setup fan-out and its clones, the clock
latency and skew aims, hold at the fast corner, IR drop at the higher
power, the overflow beside the queue SRAM and the flat path into the
feeder. The findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan's SRAM read budget (0.16 ns left) counts the macro's clock
       and its registers' clock as equal. The 5% derate on the parts of
       the tree that they do not share costs about 0.14 ns more, so the
       read has nearly nothing left, and the baseline top misses it
       (-0.077 ns, ``u_merge2`` ``A_DOUT`` to ``g_stored``, 45 endpoints).
     - Serious
     - Each read port whose data reach registers is clocked from a buffer
       of its own on the net three stages above those registers' leaf
       (``macro_clock_lift``), placed beside that net's driver.
     - Sign-off timing of top160-r17 (queue SRAM read +0.276 ns, merge slices +0.48 ns and more; ``make path-classes GRADE=160``)
   * - G2
     - Clocking a macro earlier takes the same time from its address and
       write data, whose window at 6.25 ns is about 1.1 ns at the slow
       corner with the derates, so a lift of more than some three stages
       would move the miss to the inputs.
     - Moderate
     - Only read ports are lifted, by three stages (about 0.5 ns); the
       write ports keep their leaf.
     - Sign-off timing of top160-r17 (no SRAM input path under +0.276 ns, ``runs/speed-grade.rst``)
   * - G3
     - The test-mode reset's shares (3.2 ns at the top, 3.0 ns in the
       tile) fill 6.2 of 6.25 ns. The baseline tile misses its share in
       ``shift`` by 0.091 ns (``rst_n`` to the clock gates' enables), a
       path that the flow's functional timing does not see, since
       ``test_mode`` is held at 0 there.
     - Serious
     - The tile's ECO repairs setup once more with ``test_mode`` lifted,
       to 0.30 ns, because the ECO's extraction reads the path faster than
       sign-off (0.15 ns left -0.003 ns, tile160-b). Flat timing in
       ``shift`` times the whole 6.25 ns from the port.
     - Sign-off timing of tile160-r17 (+0.090 ns in ``shift``; flat ``shift`` slow +0.887 ns); ``make flat-timing
       GRADE=160``
   * - G4
     - At 160 MHz ``BMP_STALLS`` wraps after 2^32 cycles of stall in
       26.8 s, and the integration notes told software to read it every
       30 s, so a difference could miss a wrap. The snapshot's age bound
       (297 ns) and the first snapshot (189 ns) were given for 140 MHz
       only.
     - Moderate
     - The interface, specification and integration notes give both
       grades' figures (26.8 s, 290 ns, 185 ns) and ask for a read every
       25 s.
     - ``doc/integration.rst``, *Software*; ``make proof-stalls`` (the
       wrap, in cycles)
   * - G5
     - The placed power estimate (``make power-estimate``) of the
       baseline tile read 2.11 times release 1.6's power, where equal
       energy per cycle gives 1.14 times; the sign-off power check of an
       early tile of the grade (tile160-a) gave 21.30 mW, 1.142 times.
       The estimate's excess was not explained.
     - Minor
     - The power aims are judged on the sign-off power check alone; the
       estimate's excess stays a listed weakness.
     - Power check of tile160-r17 and top160-r17 (21.81 and 146.68 mW against aims of 22.4 and 151.5 mW)
   * - G6
     - The baseline tile breaks the 1.0 ns slew limit at 17 reset pins
       (1.33 ns), on the buffer tree that placement built on the one
       tie-high net of all unused reset pins.
     - Serious
     - Each tied input gets a tie cell of its own before placement, and
       the placed ties are merged by place into clusters of up to 8 pins.
     - Electrical group of tile160-r17
   * - G7
     - Lifting the SRAM clocks changes the tree that the skew aim across
       the hierarchy (0.256 ns) is measured on, and the plan gave the aim
       no margin: the baseline's spread is 0.222 ns.
     - Moderate
     - Every top trial was judged by ``make clock-report``; the SRAM
       clock buffers stand beside the lifted net's driver, since at the
       SRAM pin one of them put 24 registers last (0.337 ns, top160-d).
     - ``make clock-report GRADE=160`` on top160-r17 (0.200 ns)
   * - G8
     - The plan gave release 1.6's IR drop as 0.130% of VDD at the top;
       that is the sum of the tile's 0.066% and the top's 0.065%, and the
       limit is 1.5% a level.
     - Minor
     - The plan gives each level's figure.
     - IR check of tile160-r17 and top160-r17; ``ir-sum`` (VDD 0.060% and 0.075%)
   * - G9
     - The fanout target does not say how loads are counted: the fanout
       check counts the pins on a register's output net, a buffer as one,
       while the clone stage counts the pins reached through buffers.
     - Minor
     - The plan names the fanout check's count as the target's; the clone
       record gives the other.
     - ``fanout-tile`` of the record run (at most 8 loads);
       ``runs/raster_tile_160-row-clones.rst``
   * - G10
     - The plan's port budgets leave out ``bmp_ready``, an input with the
       bitmap port's 3.6 ns, which leaves 2.45 ns inside the top; the
       baseline's path into the stall count had +0.048 ns at route.
     - Minor
     - The plan lists ``bmp_ready`` and ``rec_ready``.
     - Sign-off timing of top160-r17; ``make flat-timing GRADE=160``
   * - G11
     - The plan sets no aim for the top's global route beside the queue
       SRAM, where release 1.6 already ends 2,450 tracks over the reduced
       capacity, and a faster grade adds repair buffers there.
     - Moderate
     - The plan takes detailed routing with no violation as the measure;
       the grade's route accepts overflow over the reduced capacity after
       its repair had stopped the router (top160-b).
     - Routing and DRC checks of top160-r17

The cases that held: the merge slice's compare and forward beside the
registered read data keep +0.66 ns, the lane's multiplies, coverage sum and
dose multiply +0.66 ns within the 14 cycles, the APB crossings about
+4.1 ns against their bound of 6.25 ns, the port budgets of the records and
the bitmap (2.85 and 2.45 ns inside), the clock latency aims (1.453 ns in
the tile, 2.64 ns to the top's registers), hold at the fast corner
(+0.07 ns), and the flat path from ``u_fifo`` into the feeder (+0.23 ns in
the baseline). The review read the baseline and the plan; the measures that
came after it are covered by the runs named.

Release 1.8 review of the west region
-------------------------------------

The west region plan of release 1.8 (*West region floorplan*, as first
committed after the trials up to fp-j) was reviewed against the requirements,
the specification's *Floorplan* and *Budgets*, the integration notes, the
top's floorplan, grid and route scripts, release 1.3's pin list, the tile's
pins, the SRAM's LEF and the routed DEFs of top-r17 and top160-r17. Every
figure of the plan was computed again. Timing figures marked as placement
estimates were read from top160-r17's final DEF at the slow corner with
wires estimated from the placement, not from the sign-off extraction.

.. list-table::
   :header-rows: 1
   :widths: 14 40 34 12

   * - Finding
     - Failing case
     - Fix
     - Run
   * - W1, serious: periphery supply of the upright queue SRAM
     - The LEF's 32 short ``VDD!`` ports (4.42 um wide, y = 0 to 47.045 um
       in the macro, the periphery of each bit column) land in R90 at
       x = 110.09 to 157.13 um, spread over y = 26.3 to 716.8 um. Over the
       SRAM the core grid's ``VDD`` stripes on TopMetal1 lie at x = 43.46
       to 48.46 and 103.46 to 108.46 um (top-r17), and only the ``VSS``
       stripe at 133.46 to 138.46 um crosses those ports. The upright grid
       joins Metal4 to TopMetal1 only where a port and a stripe of its own
       net overlap, so 32 of the 40 ``VDD!`` ports stay unjoined. Every
       write driver and sense amplifier is then fed through the macro's own
       wiring from the eight full-height ``VDD!`` ports at y = 336.7 to
       406.5 um, a path inside the macro that the IR analysis does not
       model. The grid stage's checks cannot see it, because the pin is on
       its net and the grid is one piece through those eight ports. Laid
       flat, the Metal5 stripes at a 12 um pitch cross every port.
     - Done. The floorplan places the SRAM where a ``VDD`` stripe of the
       core grid runs over the middle of the band that every ``VDD!`` port
       crosses, as near the edge as that allows: x = 52.32 um, with the
       stripe at 163.46 to 168.46 um over the ports at 142.25 to 189.29
       um. The grid stage stops when an SRAM supply port holds no via of
       its net, and stopped on the place of the plan (32 of 1,008 ports).
     - top-ar, top160-h: every one of 1,008 ports holds a via; top-r18,
       top160-r18 (``ir``)
   * - W2, serious at 160 MHz: record registers not held at the pins
     - The plan puts ``input_record`` and the register of ``rec_ready``
       beside the record pins, but no guide holds them there, and the
       top's global placement is not timing driven. An ``input_record``
       flop has the same wire length anywhere between its ``rec_data`` pin
       (y = 1,490 to 1,567 um) and its ``A_DIN`` pin, which moves to
       y = 32 to 711 um. In top160-r17 ``rec_valid`` to
       ``input_record[52]`` has +0.399 ns (path classes, routed) with the
       flops at x = 1 to 100 um. The register of ``rec_ready`` already
       stood at (351.8, 1,478.0) um there, 400 um from its pin, beside the
       ``used`` count. Upright, ``read_high``, ``stored`` and ``reserved``
       follow the B port's pins to y = 353 to 356 um, and ``used`` and
       ``rec_ready`` take ``read_high``, so both are pulled some 1,100 um
       south. The repeated ``scan_in`` nets of top160-r17 take 0.65 to
       0.71 ns a millimetre (placement estimate), so 570 um of drift uses
       up the +0.399 ns.
     - Not taken. With the repair margins of release 1.8 (0.2 ns of
       setup on the routes) the record inputs keep more slack than in
       release 1.7 without a guide: ``rec_valid`` to ``u_queue.used[7]``
       +0.681 ns (140 MHz) and +0.738 ns (160 MHz), against +0.399 ns in
       top160-r17. The paths stay under the sign-off's slack check.
     - top-r18, top160-r18
   * - W3, moderate: queue SRAM not held by the floorplan check
     - ``scripts/check_floorplan.py`` holds only the eight stripe-buffer
       macros to N and FS. A floorplan with ``u_queue.u_ram.u_macro`` in
       R270 (DEF ``E``) passes it. That orientation turns all 372 signal
       pins toward the west die edge 20.16 um away and matches neither
       macro grid (R0 and MX for the flat SRAMs, R90 for the upright one),
       so the SRAM gets no supply at all. Its clearance below the lowest
       west pin is checked only while the floorplan stage runs.
     - Done for the orientation: the check holds
       ``u_queue.u_ram.u_macro`` to ``W`` and fails on the final DEF with
       ``E`` (``make floorplan-queue-bad``). Its box is not held by the
       check: the floorplan stage derives it and stops on the clearance,
       and the grid stage stops on a supply port without a via.
     - ``make floorplan-queue-bad``; floorplan-top in top-r18 and
       top160-r18
   * - W4, minor: record input budget
     - The plan gives 3.9 ns (140 MHz) and 3.0 ns (160 MHz) from the pins
       to ``input_record``. That leaves out the 0.2 ns setup uncertainty
       and the flop's setup (0.348 ns on ``input_record[52]``, slow
       corner), which the specification's *Budgets* counts:
       7.142 - 3.2 - 0.2 - 0.35 = 3.39 ns and 6.25 - 3.2 - 0.2 - 0.35 =
       2.50 ns. At 160 MHz the plan overstates the path's room by 0.55 ns,
       more than the +0.399 ns that top160-r17 keeps.
     - Done: the plan gives 3.39 and 2.50 ns.
     - top-r18, top160-r18 (record input slack, W2)
   * - W5, minor: channel figures without the grid
     - Two TopMetal1 stripes stand in the 57 um gap of release 1.7
       (``VSS`` at x = 735.96 um, ``VDD`` at 765.96 um), and its rail
       stacks were 12 cuts wide (4.7 um), about ten Metal2 and ten Metal4
       tracks under each, as the plan itself says. The gap therefore
       offered 98 tracks a layer, 34 + 83 = 117 after the adjustments
       rather than 141, and 204 nets needed about 99 um rather than 83.
       East of the upright SRAM the 21 stripes between x = 165 and 772 um
       keep about two tracks a layer each with the two-cut stacks, which
       gives 1,222 and 1,466 tracks rather than 1,264 and 1,517. The
       ``scan_in`` pins lie at x = 765.5 to 795.3 um, not 780 to 795 um.
       The conclusion stands.
     - Done: the plan counts the stacks, for the gap of release 1.7 and
       for the SRAM's place at 52.32 um, where the rail stacks are now
       four cuts wide.
     - none (arithmetic)
   * - W6, minor: the old place in the documents and settings
     - The specification's *Floorplan* still puts the record-queue macro
       beside the record pins with the decoder, reciprocal unit and feeder
       below it, while the plan puts it 636 um below the lowest west pin.
       The route settings justify the feed's priority by a gap of 49 um
       beside the SRAM, which no longer exists, the spare settings justify
       their 110 um reach by a grid point inside the flat SRAM, and the
       floorplan's comment gives that gap as 49 um where the plan gives
       57.0 um.
     - Done for the specification, the route settings and the floorplan.
       The spare reach keeps its 110 um: its comment now says that the
       point inside the flat SRAM has rows of its own, and every grid
       point keeps its cluster (1,264 spare cells, as in release 1.7).
     - top-ar, top160-h (spare cells)

The other cases held:

- The LEF allows R90 (``SYMMETRY X Y R90``). R90 turns the pin edge of the
  LEF (all 372 signal pins on Metal2, 0.26 um squares at y = 0) to the
  east face at x = 156.87 to 157.13 um. The place keeps 635.6 um below
  ``clk`` at y = 1,358.6 um, and no west pin lies lower.
- Our count on the final DEFs of top-r17 and top160-r17 gives the plan's
  185 and 204 nets in the east gap and 48 and 65 at the west end. Most
  are the feeder's nets towards ``u_tile3`` and their repair buffers.
- Pin access on the vertical face: Metal3 leaves the face eastwards on
  1,673 tracks along 702.83 um for 372 pins at least 0.51 um apart. Only
  the Metal2 track at x = 156.96 um, which runs through every pin, is lost.
  A via's long Metal2 enclosure now lies along the face, not into the
  macro as in R0.
- From ``input_record`` beside the pins to the ``A_DIN`` pins at y = 32.0
  to 711.1 um is 900 to 1,600 um, as the plan says. That wire also
  supplies most of the hold that ``A_DIN`` asks (about 1.0 ns at the slow
  corner), for which top160-r17 put two delay cells (1.13 ns) on
  ``A_DIN[5]``.
- The read enables (decoder, ``queue_ready``, ``read_low``, ``B_MEN``)
  keep +1.201 ns in top160-r17 with the lifted read clock (placement
  estimate). Upright, ``B_MEN`` moves from (356, 1,578) to (157, 356) um,
  about 480 um further from the decoder's median place, some 0.35 ns.
- Each feeder output register drives exactly one tile pin besides its
  scan successor, directly (571 of 704 in top160-r17) or through one
  buffer, and the registers lie at x = 656 to 781 um in both tops.
- The two-cut rail stacks rise from 7.5 to 42 ohm (four via levels at
  20 ohm a cut and TopVia1 at 4 ohm). The power of top-r17's groups,
  spread over its DEF by cell class and raised by 16% for 160 MHz, puts
  about 61 uA on the busiest stack. That is 30 uA a cut against the kit's
  0.4 mA for Via1 to Via4, and 2.6 mV, 0.24% of 1.08 V, which stays well
  under the 1.5% of a level together with top160-r17's 0.075%.
- Every scan flop of the kit (``sg13g2_sdfrbp_1``, ``_2``,
  ``sg13g2_sdfrbpq_1``, ``_2`` and ``sg13g2_sdfbbp_1``) checks ``SCD``
  without a ``when`` condition, and release 1.7's fast tile view already
  has setup and hold on ``scan_in[0]`` and clock-to-output on
  ``scan_out[0]``. Finding C7's premise therefore did not hold, and the
  top's ``shift`` mode times the chains across the tile boundary. The
  views read the same extraction rules file as the flow.

No layout was run for this review. Pin access, the upright grid and the
overflow of the new place rest on the LEF, the scripts and release 1.7's
DEFs, and the trials named in the plan's commits were not read.
