Palmira-RAST specification
==========================

Palmira-RAST is the trapezoid rasterizer of one stripe channel of a multi-beam
mask writer, built as a hard macro in IHP SG13G2 at 140 MHz. Shape records
arrive on the west edge, are queued in an SRAM and expanded into trapezoids.
Each trapezoid is cut into pixel rows, and each row into 16-pixel segments.
Four identical raster tiles compute the exact covered area of the sixteen
pixels of one segment per cycle, scale it by a dose factor, and hand the doses
to a merge unit. The merge unit folds them into a ping-pong buffer of
64 x 64 pixel stripe tiles by read-modify-write, keeping the maximum, and a
drain engine streams every finished stripe tile out of the east edge as
128-bit words.

This document is the specification. Where it gives a width, a rounding or an
order, the RTL, the reference model and the testbench follow it exactly. What
is visible at the ports and registers is restated for verification in the
interface description (``doc/interface.rst``).

This is revision C of the specification. Revision A is release 1.2 (commit
``5747947``). Revision B, releases 1.3 and 1.4, adds one register,
``BMP_STALLS`` at 0x020, which counts the ``clk`` cycles in which the bitmap
port waits on ``bmp_ready`` (sections *Register map* and *Status snapshot*).
Revision C, release 1.5, changes one line of ``apb_bridge``: the status
snapshot is never loaded while the compute reset is asserted, which closes
the known limitation of revisions A and B (section *Status snapshot*).
Ports, pins, clocks, modes and the tile are as in revision A, and the
registers as in revision B.

Levels and units
----------------

Two levels are hardened. The raster tile is hardened once and placed four times
with no parameter override. Everything else is the top's own logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Top
     - ``palmira_rast``
     - 1
     - 27,000 of its own at the first synthesis (planned 14,000; 28,000 in
       the sign-off limits)
   * - Raster tile
     - ``raster_tile``
     - ``u_tile0`` to ``u_tile3``
     - 36,000 each at the first synthesis (planned 16,000; 32,000 in the
       sign-off limits)

The first synthesis counted 35,911 cells for the tile at 4 lanes (34,013 at
3 and 37,665 at 5) and 26,943 for the top's own logic (runs/ record of the
cell counts). The lane count moves the tile by only about 1,800 cells a lane.
Most of the tile is the exact area arithmetic: sixteen half multipliers of
about 24 x 12 bits (155,000 um2) and 3,400 pipeline flops (167,000 um2). The
design keeps 4 lanes, because the buffer map needs them, and keep the arithmetic's
widths, because they set the known deviation. The planned sizes are
corrected to these counts, and the floorplan below is derived from them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Record queue
     - ``record_queue``
     - 128 records in the ninth SRAM, one record every two cycles
   * - Decompressor
     - ``record_decoder``
     - decodes records, expands deltas and arrays, flags bad records
   * - Reciprocal unit
     - ``slope_reciprocal``
     - inverse of each edge slope, one slope per cycle, pipelined
   * - Trapezoid FIFO
     - ``trapezoid_fifo``
     - four trapezoids between the reciprocal unit and the feeder
   * - Row feeder
     - ``row_feeder``
     - rows, segments, intercepts, partial-sum flags, table accesses
   * - Raster tile
     - ``raster_tile``
     - area, coverage, dose; 4 lanes, 14 register stages
   * - Merge slice
     - ``merge_slice`` (4)
     - read-modify-write with maximum into the two banks of one tile
   * - Drain engine
     - ``drain_engine``
     - reads, clears and streams a closed bank
   * - Register block
     - ``apb_regs``
     - APB registers, status, events, interrupt, table window
   * - Compute-side bridge
     - ``apb_bridge``
     - the ``clk`` half of the register crossings

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers ``sram_2p_256x32``, ``clock_gate``, ``sync_bit`` and ``reset_sync``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Contents
   * - ``clk``
     - ``clk``
     - 7.142 ns (140 MHz), 6.25 ns (160 MHz) in the 160 MHz grade
     - 40 ns
     - data path, tiles, SRAMs
   * - ``apb_clk``
     - ``apb_clk``
     - 20 ns (50 MHz)
     - 40 ns
     - ``apb_regs`` only

The clocks are asynchronous. Setup uncertainty is 0.2 ns and hold uncertainty
50 ps in every mode. In ``func`` the inputs ``scan_en`` and ``test_mode`` are
0. In ``shift`` both clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are 1,
and every chain shifts within one clock domain.

In ``func`` either clock may run at or below its rated frequency while the
``clk`` period stays shorter than the ``apb_clk`` period. Figures in ns are for
the rated frequencies. Outside a reset either clock may stop. Work that needs
it waits until it runs again, and bounds given in its periods stretch by the
time it stood still.

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``apb_rst_n`` for ``apb_clk``. A reset is asserted asynchronously and released
through a two-stage reset synchronizer in its own domain. Each raster tile
synchronizes ``rst_n`` again at its own edge, so that reset removal is timed
locally. With ``test_mode`` at 1 every reset synchronizer is bypassed and the
reset follows its port, so that scan controls it.

A tile's own synchronizer releases the tile two ``clk`` edges after the
tile's ``rst_n`` rises, or at once in test mode. What the tile does with a
command in that time is given with its ports (section *Tile ports*).

Reset of ``clk`` alone
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears the record queue, the decoder, the reciprocal unit, the
trapezoid FIFO, the feeder, every pipeline valid bit, the held partial sums,
the merge slices, the drain and its FIFO, the compute-side counters and the
control registers of every crossing. It sets every dose-table entry to 0x80
(a factor of 1.0). It leaves every APB register as it was, including
``CTRL``. What it does to the copies of the counts is given in section
*Status snapshot*.

After the internal reset is released, the merge slices write zero to every
word of both banks (256 cycles, both banks at once on port B). During the
reset and this clear ``rec_ready`` is 0, ``bmp_valid`` is 0 and ``STATUS.READY``
reads 0. A table access that arrives at ``apb_regs`` while ``STATUS.READY``
is 0 ends at once with ``apb_pslverr``. A table access that is waiting for the
compute side when ``rst_n`` is asserted ends with ``apb_pslverr`` once the
register block sees ``READY`` fall. When the clear has finished, the enable is
taken again from ``CTRL.ENABLE`` and records are accepted.

Reset of ``apb_clk`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_rst_n`` returns every APB register to its reset value. ``CTRL.ENABLE``
becomes 0, so ``rec_ready`` falls within four ``clk`` cycles, and the work
already accepted (queued records, trapezoids in flight, closed banks) finishes
and drains. The dose table and the compute-side counts are left alone, and
the copies of the counts are filled again by the first snapshot after the
reset (section *Status snapshot*). While ``apb_regs`` is in reset
``apb_pready`` is 0, and an access that starts in the first cycle after
``apb_rst_n`` rises waits (``apb_pready`` low) until the internal reset has
been released, then completes normally.

The table command (write flag, index and data) is held in registers that
``apb_rst_n`` does not clear, so a command that the compute side is sampling
when ``apb_rst_n`` falls is stable: the access takes place with its own index
and data, or not at all. The compute side sees the request fall only through
its synchronizer.

A table access that the compute side has taken when ``apb_rst_n`` is asserted
becomes an orphan. It completes in the compute domain (a write updates the
table), and its result is discarded. The compute side keeps an
outstanding-access flag that only ``rst_n`` clears, and ``STATUS.READY`` reads
0 until the orphan has completed. Until then every table access ends at once
with ``apb_pslverr``. The first table access after that is answered normally.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must cover the synchronizers of the other domain, so both are
counted in ``apb_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_n``
     - 4 ``apb_clk`` cycles (80 ns)
     - 2 ``clk`` cycles of the reset synchronizer; the two-stage status
       synchronizer in ``apb_clk``, so that a waiting table access sees
       ``READY`` fall; the last copy that the register block can make with
       the old snapshot acknowledge (about 50 ns), so that it comes before
       the first snapshot load after the release
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles (80 ns)
     - 2 ``apb_clk`` cycles of the reset synchronizer; the request
       synchronizer in ``clk`` (2 cycles) and the fall of its acknowledge

The compute reset clears the snapshot acknowledge as ``rst_n`` falls, and
the path from the acknowledge to its first synchronizer stage is held to one
``clk`` period, so the first ``apb_clk`` edge that takes the fall comes at
most 7.142 + 20 ns after ``rst_n`` falls. The second stage still shows the
old acknowledge at that edge and the next, and the register block can copy
at either. The last copy therefore comes at most 7.142 + 2 x 20 = 47.1 ns
(46.3 ns in the 160 MHz grade) after the fall, about 50 ns with the reset's own path to the acknowledge.
That is inside the 80 ns, so the copy is made while the compute side is
still in reset, and no length changes.

Both clocks must run during a reset. The two resets may overlap in any way.

Reset paths in test mode
~~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1 each reset reaches its flops straight from its port.
Every such path is held to one ``clk`` period (7.142 ns, or 6.25 ns in the
160 MHz grade) from the port to the flop, recovery time included.
``apb_rst_n`` stays inside the top. ``rst_n`` crosses the tile boundary, so
its bound is split between the levels:

.. list-table::
   :header-rows: 1

   * - Part
     - Bound
     - Counted
   * - Top
     - 3.2 ns
     - top ``rst_n`` port to the ``rst_n`` pin of each tile, with the setup
       arc of ``rst_n`` in the tile's timing view added at the pin
   * - Tile
     - 3.0 ns
     - tile ``rst_n`` port to every flop and clock gate, recovery and setup
       included
   * - Reserve
     - 0.942 ns
     - the tile view's setup arc of ``rst_n`` at the top (-0.3 to -0.8 ns
       over the view's slew range), which lets the pin arrival run over the
       top's 3.2 ns by as much

The tile's share follows from a reset tree of four levels of fanout 8 across
the tile's 2,084 um, with repeaters on the trunk: about 2.4 ns after
placement at the slow corner. The top's share covers the input buffer, the
bypass multiplexer and a tree to the four tile pins and the top's flops
across 1,875 um. Each level's constraints hold its share, and the project's
flat timing check holds the sum.

Record format
-------------

A record is 64 bits wide. Bits 63 to 60 give its kind. Coordinates are signed
Q8.8 in pixels (16 bits, 8 fractional bits), relative to the origin of the
current stripe tile, whose pixel (x, y) covers [x, x+1) x [y, y+1). The y axis
points down the stripe tile, in the order in which rows are issued. Slopes are
dx/dy, signed 2.14 (16 bits). Bits marked reserved are ignored.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Bits
   * - 0x1
     - ``TRAP_TOP``
     - [59] continuation, [58:53] tag, [52:48] reserved, [47:32] y_top,
       [31:16] y_bottom, [15:0] x_left (at y_top)
   * - 0x2
     - ``TRAP_BOTTOM``
     - [59:48] reserved, [47:32] x_right (at y_top), [31:16] slope_left,
       [15:0] slope_right
   * - 0x3
     - ``TRAP_DELTA``
     - [59] continuation, [58:48] height (unsigned Q3.8), [47:36] dx_left,
       [35:24] dx_right (signed Q4.8), [23:12] dslope_left, [11:0]
       dslope_right (signed, units of 2^-14)
   * - 0x4
     - ``ARRAY``
     - [59:54] nx - 1, [53:48] ny - 1, [47:32] pitch_x, [31:16] pitch_y
       (signed Q8.8), [15:0] reserved
   * - 0x5
     - ``STRIPE_END``
     - [59:0] reserved
   * - others
     - unknown
     - dropped, counted as unknown

An absolute trapezoid is a ``TRAP_TOP`` followed directly by a
``TRAP_BOTTOM``. Its left edge is x_L(y) = x_left + slope_left (y - y_top), its
right edge x_R(y) = x_right + slope_right (y - y_top), and it covers
y_top <= y < y_bottom. The decoder keeps the last trapezoid that it accepted
from a ``TRAP_TOP`` or ``TRAP_DELTA`` as the base.

A ``TRAP_DELTA`` builds a trapezoid from the base: y_top is the base's
y_bottom, y_bottom is y_top + height, x_left and x_right are the base's plus
dx_left and dx_right, the slopes are the base's plus the slope deltas, and the
tag is the base's. All of this is 16-bit two's-complement arithmetic that
wraps. The new trapezoid becomes the base.

An ``ARRAY`` emits copies of the base at offsets (i pitch_x, j pitch_y) for
j = 0 to ny - 1 (outer) and i = 0 to nx - 1 (inner), leaving out (0, 0), which
is the base itself. Coordinates of a copy wrap in 16 bits, and a copy whose
y_bottom is not above its y_top (signed compare) is skipped without a flag.
Copies have no continuation, and the base does not change.

``STRIPE_END`` closes the current stripe tile, whose bank is then drained. It
also clears the base.

A record is malformed, dropped and counted when:

- a ``TRAP_BOTTOM`` does not follow a ``TRAP_TOP``;
- a ``TRAP_TOP`` is followed by any record other than ``TRAP_BOTTOM`` (the
  ``TRAP_TOP`` is dropped and the following record is decoded normally);
- a trapezoid's y_bottom is not greater than its y_top (signed compare); it
  does not become the base, and an absolute one counts once;
- a ``TRAP_DELTA`` or ``ARRAY`` arrives with no base.

Continuation
~~~~~~~~~~~~

Several trapezoids of one shape can meet inside a pixel row, because y carries
8 fractional bits. Their areas in that row must be added, not folded by the
maximum. The continuation bit marks a trapezoid that continues the trapezoid
processed just before it (the last one sent to the feeder, which can be an
array copy) below a shared horizontal edge.

The feeder treats a trapezoid as a continuation of the previous one when its
continuation bit is 1, its y_top equals the previous trapezoid's y_bottom, the
fraction of y_top is not zero, the shared row floor(y_top) lies in the stripe
tile (0 to 63), and no ``STRIPE_END`` lies between them. Otherwise the bit has
no effect.

Every part writes its running sum at once, so the result never depends on
whether or when a continuation arrives:

- On the last row of every trapezoid whose y_bottom has a nonzero fraction,
  each segment command carries ``hold``. The tile keeps the unrounded,
  clamped coverage sum of that segment for each lane.
- On the first row of a continuation, each segment command whose segment is
  held for that row carries ``add``. The tile adds the held sum to the new
  coverage before rounding.
- A command with both flags (a one-row continuation that ends inside the row)
  holds the new running sum, so any number of parts can meet in one row.

The tile keeps one held sum per lane for each of the four segments of the
row. The feeder keeps a four-bit mask of the segments held for the row: a hold
row that is not an add row sets the mask to its own segments, and an add row
that also holds adds its segments to it. ``add`` is sent only for segments in
the mask. Each part writes its rounded running sum, and the maximum keeps the
largest, which is the total of all parts.

Geometry and arithmetic
-----------------------

Rows and segments
~~~~~~~~~~~~~~~~~

A trapezoid covers rows r = max(0, floor(y_top)) to min(63, ceil(y_bottom) - 1).
For row r, the covered part runs from yt = max(y_top, r) to
yb = min(y_bottom, r + 1), with height h = yb - yt in units of 1/256
(1 to 256, 9 bits).

The edge intercepts at yt are exact: x_E(yt) = x_E + slope_E (yt - y_top),
with 22 fractional bits. The feeder computes them without rounding, by
multiplies once per trapezoid (the step to the first row and the height of
the last row) and by adding the slope on every later row.

The row touches pixels floor(x_min) to ceil(x_max) - 1, clipped to 0 to 63,
where x_min is the smaller of x_L(yt) and x_L(yt) + slope_L h, and x_max the
larger of x_R(yt) and x_R(yt) + slope_R h. The row issues one segment command
for each 16-pixel segment s = pixel / 16 that this range touches, in
ascending order. A row whose range is empty issues nothing.

For segment s, tile k receives the intercepts relative to its first pixel,
f_E = x_E(yt) - (16 s + 4 k), clamped to [-4, 8], as signed Q5.22 (27 bits).
The clamp changes no coverage, because an edge that lies entirely beyond it
covers its four pixels fully or not at all.

Per-pixel area
~~~~~~~~~~~~~~

Tile k computes lanes j = 0 to 3, pixels 16 s + 4 k + j. Areas are integers in
units of 2^-24 square pixel. For each edge E, with f = f_E, slope s_E and
height h:

1. ``sh = s_E * h`` (exact, 22 fractional bits) and ``fb = f + sh``, the
   relative intercept at yb.
2. For each of the five boundaries b = 0 to 4, ``dt = b - f`` and
   ``db = b - fb``. The boundary is *left of the edge* if dt <= 0 and
   db <= 0, *right of the edge* if dt >= 0 and db >= 0 (the first rule wins
   when both hold), and *crossed* otherwise. An edge crosses at most two of
   the five boundaries in one row.
3. G(b), the area between the edge and the boundary on the boundary's left,
   is:

   - 0 where the boundary is left of the edge;
   - b h 2^16 - HF, where the boundary is right of the edge, with
     HF = floor(h * fmid / 2^7), fmid = 2 f + sh in units of 2^-23, so that
     G is rounded up;
   - the triangle T(d) where the boundary is crossed, with d = max(dt, db).

4. The triangle uses the inverse slope from the reciprocal unit, a mantissa
   ``m`` and a shift ``z`` (below). With d_int = d * 2^22:

   - ``t = min(h * 2^16, ceil(((d_int << z) * m) / 2^21))``, the covered
     height of the triangle in units of 2^-24, rounded up and clamped to the
     row;
   - ``T = ceil(d_int * t / 2^23)``.

5. For lane j, ``P_E(j) = G(j + 1) - G(j)``, and the part's coverage is
   ``C(j) = P_L(j) - P_R(j) + 20``.

The offset of 20 units is explained under *Known deviation*.

Inverse slope
~~~~~~~~~~~~~

For a slope s with magnitude a = \|s\| * 2^14 (1 to 32768, 16 bits), let z be
the number of leading zeros of a in 16 bits (0 to 15) and a_n = a << z, so
that 2^15 <= a_n < 2^16. Then ``m = ceil(2^37 / a_n)``, with 2^21 < m <= 2^22
(23 bits). A zero slope gives m = 0 and z = 0, which are never used, because
an edge with zero slope crosses no boundary. The unit is skipped for a slope
that is zero or equal to the previous trapezoid's slope of the same edge.

Coverage, rounding and dose
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each lane the coverage sum is ``S = C(j) + (add ? H[seg][j] : 0)``, clamped
to [0, 2^24]. With ``hold``, H[seg][j] takes S.

The coverage code is ``code = min(255, (S + 2^15) >> 16)``: S in units of
1/256 pixel, rounded half up to 8 bits and saturated at 255.

The dose factor F is unsigned 1.7, from entry ``tag`` of the 64-entry dose
table. The dose is ``min(255, (code * F + 64) >> 7)``: rounded half up and
saturated at 255.

The merge unit writes max(old, dose) for each pixel.

Known deviation
~~~~~~~~~~~~~~~

Where an edge crosses a pixel boundary inside a row, the area needs the
inverse slope, which has no finite binary form for most slopes. Every G(b) is
rounded up, so its error e lies in [0, 10) units:

- the trapezoid case rounds HF down, so e < 1;
- in the triangle case, m exceeds 2^37 / a_n by less than 1, and
  (d_int << z) < 2^24 because d < \|s\| h, so t exceeds the exact height by
  less than 2^24 / 2^21 + 1 = 9 units, and T exceeds the exact area by less
  than (d / 2) 9 + 1 <= 10 units, since d < 2.

A lane's coverage C(j) combines four G values with two signs, so its error
before the offset lies in (-20, 20) units, and the offset of 20 makes it lie
in [0, 40). The coverage of a pixel is therefore never below its exact area.
An exact area on a rounding threshold rounds as it should, and an exact area
below a threshold can round one code high only if it lies less than 40 units
per part below it. The clamps at 0 and one pixel keep this bound.

Stated as the arithmetic's known deviation: for a pixel covered by n parts
(n = 1 without continuation), let A be the exact covered area in square
pixels and the exactly rounded code min(255, floor(256 A + 1/2)). The computed
code equals it, or is one higher, and the second case occurs only when
256 A + 1/2 lies within n * 40 / 65536 below an integer. The reference model
checks every pixel of every run against this rule.

Raster tile
-----------

The tile takes one command per cycle on its ``row_*`` inputs and gives the
result 14 register stages later on its ``dose_*`` outputs. A command sampled
at clock edge n is in the output register after edge n + 13, and the merge
slice samples it at edge n + 14. The latency never depends on data, kind or
stall, because the tile never stalls.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - input register; the height and edge fields are registered three times
       (left edge, right edge, lanes) to keep the fanout of each register low
   * - 2
     - s h and fb for both edges
   * - 3
     - classification at the five boundaries; a crossed boundary is always
       floor(min(f, fb)) + 1 (near unit) or + 2 (far unit), so each edge has
       two triangle units; d << z and fmid
   * - 4
     - first multiplies, (d << z) m in two halves, and h fmid with HF
   * - 5
     - sum of the halves, t
   * - 6
     - second multiply, d t in two halves
   * - 7
     - sum of the halves, T
   * - 8
     - G at the five boundaries, per-lane differences and C(j)
   * - 9
     - coverage sum with the held sum, clamp, held-sum write
   * - 10
     - code, dose-factor lookup, table write
   * - 11 to 12
     - dose multiply in two halves, then their sum
   * - 13
     - dose rounding and saturation
   * - 14
     - output register

A table write changes the entry at stage 10, so a segment command issued after
it uses the new factor and one issued before it the old. A table read returns
the entry as it stands after every earlier command, and a table write comes
out with the written entry, so that its completion is seen. Both put the entry
in ``dose_data[7:0]`` and 0 in the other lanes; a stripe end has 0 in every
lane.

Each stage's data registers are clock-gated by the valid of the command that
enters it. Each dose-table entry is clock-gated by its write.

Tile ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``row_valid``
     - 1
     - a command is present
   * - ``row_kind``
     - 2
     - 0 segment, 1 stripe end, 2 table write, 3 table read
   * - ``row_bank``, ``row_addr``
     - 1, 8
     - buffer bank and word (4 row + segment)
   * - ``row_tag``
     - 6
     - dose-table index (also for table accesses)
   * - ``row_hold``, ``row_add``
     - 1, 1
     - partial-sum flags
   * - ``row_height``
     - 9
     - h, 1 to 256
   * - ``row_left_offset``, ``row_right_offset``
     - 27, 27
     - f_L, f_R, signed Q5.22
   * - ``row_left_slope``, ``row_right_slope``
     - 16, 16
     - signed 2.14
   * - ``row_left_inverse``, ``row_right_inverse``
     - 23, 23
     - m
   * - ``row_left_shift``, ``row_right_shift``
     - 4, 4
     - z
   * - ``row_table_data``
     - 8
     - data of a table write
   * - ``dose_valid``
     - 1
     - a result is present
   * - ``dose_kind``, ``dose_bank``, ``dose_addr``
     - 2, 1, 8
     - copied from the command
   * - ``dose_data``
     - 8 LANES
     - lane j in bits 8j+7:8j; for a table read, the entry in bits 7:0
   * - ``clk``, ``rst_n``
     - 1, 1
     - clock and the top's synchronized reset
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - scan enable; reset-synchronizer bypass
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - scan chains 0 to 7 of the tile

Every input is registered in stage 1 and every output comes from the stage 14
register. Outside the tile, each port path is budgeted at 60% of the period
(4.285 ns), which leaves 2.857 ns less setup, clock-to-output and uncertainty
inside.

``rst_n`` is asserted asynchronously. It clears every pipeline valid bit at
once, so every command in flight is lost and ``dose_valid`` is 0 until a new
command has passed all 14 stages. It also sets every dose-table entry to 0x80
and every held sum to 0. The release is counted in ``clk`` edges after
``rst_n`` rises, where edge 1 is the first edge at which ``rst_n`` meets the
recovery time of the tile's flops. A command is one with ``row_valid`` at 1
at an edge, and the edge takes it or ignores it:

.. list-table::
   :header-rows: 1

   * - Edge after the release
     - ``test_mode`` 0
     - ``test_mode`` 1
   * - 1 and 2
     - ignored
     - taken
   * - 3 and later
     - taken
     - taken

A command is also ignored while ``rst_n`` is low. An ignored command leaves
no trace. It gives no result, a table write leaves its entry at 0x80 and a
command with ``row_hold`` leaves the held sums at 0. A table write that
arrives in an ignored cycle is therefore lost and must be sent again. A
taken command gives its result 14 edges later, as in normal operation, so
in functional mode ``dose_valid`` rises after edge 16 at the earliest.

The stage 1 registers follow ``row_valid`` alone and may load a command in
edges 1 and 2, but the stage 1 valid comes out of reset only at edge 3, so
such a command goes no further. ``rst_n`` is asynchronous to the tile's clock
in functional mode. If it rises within the recovery time of an edge, that
edge may count as edge 1 or not, so the first command is taken at the third
or the fourth edge after the rise.

With ``test_mode`` at 1 the synchronizer passes ``rst_n`` straight to the
flops, so that scan controls the reset while the chains shift. In capture
(``scan_en`` at 0) the tile then works as in functional mode, but takes a
command from edge 1. The test-mode reset path is timed to meet recovery at
that edge (section *Reset paths in test mode*).

The RTL keeps ``LANES`` as a parameter (default 4) for trial synthesis. The
top instantiates it with no override.

Top data path
-------------

Record queue
~~~~~~~~~~~~

The queue holds up to 128 records in the ninth macro, each as two 32-bit
words (low word at 2i, high word at 2i + 1). Port A writes and port B reads.
A record taken on ``rec_valid`` and ``rec_ready`` lands in an input register
and is written in the next two cycles, so the queue accepts at most one record
every two cycles. ``rec_ready`` comes from a register, and is 1 only when the
enable is on, the buffer clear has finished and a slot is free. The read side
delivers at most one record every two cycles to the decoder. A word is read
only after the edge at which it was written, and a slot is written again only
after its last read, so the macro never sees a read and a write of one word
at one edge.

Decoder, reciprocal unit and trapezoid FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder applies the record rules above and passes each trapezoid, array
copy and stripe end in order. Table accesses do not pass through it: the
register bridge hands them straight to the feeder. The reciprocal unit
takes one slope per cycle, so a trapezoid with two new slopes takes two cycles
and one with unchanged or zero slopes one cycle. Its pipeline holds when the
trapezoid FIFO (four entries) is full, so its latency never costs throughput.

Row feeder
~~~~~~~~~~

The feeder takes trapezoids from the FIFO with no bubble between them, and
issues one command per cycle to all four tiles. Each tile has its own copy of
the output register, with intercepts relative to that tile's first pixel.
For each trapezoid it computes the rows, heights, intercepts and segments as
above, with ``hold`` and ``add`` as given under *Continuation*. It inserts a
pending table access between two trapezoids, and a stripe end after the last
trapezoid of its stripe tile.

A stripe tile is written into one bank. The feeder starts a stripe tile
(issues its first command) only in a bank that the drain has reported free,
and marks the bank busy itself when it starts, so that the delay of the free
signal can only stall it. Banks alternate: 0, 1, 0, and so on after reset.

Merge slice
~~~~~~~~~~~

Slice k sits between tile k and its two macros. Word 4 row + segment of bank
macro k holds pixels 16 segment + 4 k to 16 segment + 4 k + 3 of that row,
lowest pixel in the lowest byte.

1. Cycle 1: the slice registers the tile output and drives the read of the
   word on port A of the command's bank.
2. Cycle 2: the macro's read data are registered.
3. Cycle 3: the address and bank are compared with a history of the last
   three cycles, the newest matching write is forwarded in place of the read
   data, and the byte-wise maximum with the doses is taken.
4. The result register drives port B, and the write lands on the following
   edge.

The history shifts every cycle, and each stage is valid only if its cycle
wrote. A read whose word is written on port B at the same edge is dropped
(``A_MEN`` low), and the forwarded value is used. A table read result passes
to ``apb_bridge``. A stripe end is passed to the drain once the last write
before it has landed.

Drain engine
~~~~~~~~~~~~

When a stripe end has passed the merge slices, the drain reads that bank in
address order on port A, one word per cycle while its FIFO has room, and
writes zero back to each word on port B one cycle after reading it. The four
macros' words form one 128-bit word: ``bmp_data`` bits 32k+31:32k come from
macro k, so byte i holds pixel 16 s + i of the row. The 256 words of a stripe
tile leave in address order (row 0 segments 0 to 3, then row 1, and so on),
and ``bmp_last`` marks word 255.

Each slice keeps a 15-word FIFO of 32 bits between its macro and the bitmap
port, under the drain's common pointers. The drain reports the bank free when
at most 12 reads of it remain and the FIFO has room for all of them, so those
reads can no longer wait on ``bmp_ready``. The first command of the next
stripe tile in that bank reaches the merge slice at least 16 cycles after the
feeder sees the bank free, which is after the drain's last clear of it. The
feeder therefore never touches a bank while its drain runs.

Table accesses
~~~~~~~~~~~~~~

The dose table is compute-domain state, held in every tile (64 entries of 8
bits each). A write from APB is inserted by the feeder between two
trapezoids, travels to all four tiles, and updates every copy at stage 10. A
read travels the same way, and the entry returns from tile 0 through merge
slice 0. Segment commands issued before the access use the old entry, and
those issued after it the new one.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - ``CTRL.ENABLE``
     - ``apb_clk`` to ``clk``
     - level, two-stage synchronizer
   * - table request
     - ``apb_clk`` to ``clk``
     - four-phase request and acknowledge, two-stage synchronizers; command
       held in registers that only a new request loads
   * - table result and acknowledge
     - ``clk`` to ``apb_clk``
     - result held while the acknowledge is high
   * - ``READY`` (compute ready)
     - ``clk`` to ``apb_clk``
     - level, two-stage synchronizer
   * - status snapshot
     - ``clk`` to ``apb_clk``
     - four-phase handshake, repeated continuously; snapshot of 113 bits
       (``STATUS.ACTIVE``, ``RECORD_COUNT``, ``STRIPE_COUNT``,
       ``ERROR_COUNT`` and ``BMP_STALLS``) loaded only at the edge that
       raises its acknowledge, and held until it is copied

Every path from a crossing's source register to its first destination
register is bounded by one ``clk`` period (7.142 ns, or 6.25 ns in the 160 MHz
grade). The held command and the
held results are captured at least one destination cycle after they settle,
because their request or acknowledge passes two synchronizer stages.

After a compute reset, the compute side takes a new table request only after
it has seen the request low. After an APB reset, the register block issues a
new request only when the acknowledge is low and ``READY`` is high.

Register map
------------

The registers are 32 bits wide and word aligned at byte addresses on
``apb_paddr``. Bits [1:0] of the address are not decoded, so that 0x021 to
0x023, for example, address ``BMP_STALLS``. The registers lie at 0x000 to
0x020 and the table window at 0x100 to 0x1FC. Every other word (0x024 to
0x0FC and 0x200 to 0xFFC) is outside the map. An access outside the map
reads 0, ends with ``apb_pslverr`` and changes nothing. Accesses to registers
and outside the map complete without wait states, and accesses to the table
window wait for the compute side. A write to a read-only register,
``BMP_STALLS`` among them, completes without error and changes nothing, and
writes to read-only bits are ignored. Bits not listed read 0 and ignore
writes. A read returns the value that the register holds in the cycle which
ends at the ``apb_clk`` edge ending its setup phase. A write takes effect at
the edge that completes the access.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - [0] ENABLE
     - RW
     - 0
     - records are accepted while 1
   * - 0x004
     - ``STATUS``
     - [0] READY, [1] ACTIVE
     - RO
     - 0
     - READY: compute side out of reset, clear done, no orphan; ACTIVE:
       records queued or being decoded, trapezoids, stripe ends and table
       accesses in the feeder, tiles and merge slices, and closed banks not
       yet drained. A ``TRAP_TOP`` that waits for its ``TRAP_BOTTOM`` and a
       bank without its ``STRIPE_END`` do not count.
   * - 0x008
     - ``EVENTS``
     - [0] UNKNOWN, [1] MALFORMED, [2] STRIPE_DONE
     - W1C
     - 0
     - sticky, set when the matching count changes to a nonzero value
   * - 0x00C
     - ``IRQ_ENABLE``
     - [2:0]
     - RW
     - 0
     - ``apb_irq`` = OR of (EVENTS and IRQ_ENABLE)
   * - 0x010
     - ``RECORD_COUNT``
     - [31:0]
     - RO
     - 0
     - records accepted on the record port, wraps
   * - 0x014
     - ``STRIPE_COUNT``
     - [31:0]
     - RO
     - 0
     - stripe tiles whose word 255 has been taken, wraps
   * - 0x018
     - ``ERROR_COUNT``
     - [7:0] unknown, [15:8] malformed
     - RO
     - 0
     - records dropped, each saturating at 255
   * - 0x01C
     - ``ID``
     - [31:0]
     - RO
     - 0x52415354
     - block identifier
   * - 0x020
     - ``BMP_STALLS``
     - [31:0]
     - RO
     - 0
     - ``clk`` cycles in which ``bmp_valid`` was 1 and ``bmp_ready`` 0,
       wraps (revision B)
   * - 0x100 to 0x1FC
     - ``DOSE[i]``
     - [7:0]
     - RW
     - 0x80 (by ``rst_n``)
     - dose-table entry i = (address - 0x100) / 4

The counts and ``STATUS.ACTIVE`` are copies of compute-side values, taken by
the status snapshot. ``apb_irq`` comes from a register.

Software tells the revisions apart by a read of 0x020, which ends with
``apb_pslverr`` in revision A and without it in revisions B and C. The data
do not tell them apart, because ``ID`` is the same in all three and
``BMP_STALLS`` can read 0. Software cannot tell revision C from revision B.
Both have the same registers and responses, and they differ only in what
the counts read around a compute reset (section *Status snapshot*).

Status snapshot
~~~~~~~~~~~~~~~

The compute side keeps the counts in ``clk``: ``RECORD_COUNT``,
``STRIPE_COUNT``, the two fields of ``ERROR_COUNT`` and ``BMP_STALLS``. A cycle
is counted in ``BMP_STALLS`` when the ``clk`` edge that ends it sees
``bmp_valid`` at 1 and ``bmp_ready`` at 0, as at the ports, and the count
wraps to 0 after 2^32 such cycles (about 30.7 s of stall at 140 MHz and
26.8 s at 160 MHz). A
four-phase handshake, repeated continuously, copies the counts and
``STATUS.ACTIVE`` (113 bits) into the register block:

1. The register block raises the request at an ``apb_clk`` edge.
2. The request passes two synchronizer stages in ``clk``, and at the next
   ``clk`` edge the compute side loads every snapshot word, all from the same
   compute cycle, and raises the acknowledge.
3. The acknowledge passes two synchronizer stages in ``apb_clk``, and at the
   next ``apb_clk`` edge the register block loads its copies from the
   snapshot words, sets the bits of ``EVENTS`` whose counts changed to a
   nonzero value, and lowers the request.
4. The fall of the request passes the same two stages, and the compute side
   lowers the acknowledge at the next ``clk`` edge. The fall of the
   acknowledge passes two stages in ``apb_clk``, and the register block
   raises the request again at the next ``apb_clk`` edge.

Each count read, ``BMP_STALLS`` included, is the compute-side count in a
``clk`` cycle that ends at most 12 ``apb_clk`` periods plus 8 ``clk`` periods
(297 ns at 50 and 140 MHz, 290 ns at 50 and 160 MHz) before the ``apb_clk`` edge that ends the read's
setup phase, when both domains have been out of reset for that whole time.
The snapshot loaded at ``clk`` edge N holds the counts of the cycle that edge
N ends, so it includes the stalls seen at edges up to N - 1 and not one seen
at edge N. It includes the records accepted and the words 255 taken at edges
up to N - 2. Each crossing of the handshake takes at most four periods of its
destination clock: its path is held to one ``clk`` period (section
*Crossings*), no longer than a period of either clock, so the first edge that
takes a change comes at most two periods after the source edge, and the
second synchronizer stage and the acting register add one period each. A read
returns the copies loaded at the last copy edge before the edge that ends its
setup phase, and the next copy edge comes at or after that edge. From the
snapshot of the former to the copy edge of the latter lie three crossings
into ``apb_clk`` (the acknowledge rises, falls and rises) and two into
``clk`` (the request falls and rises).

After an APB reset the copies, ``BMP_STALLS`` included, read 0 until the
first snapshot after the reset has been copied. The reset synchronizer
releases the register block at most three ``apb_clk`` periods after
``apb_rst_n`` rises (the path from the port is held to one ``clk`` period,
and the synchronizer has two stages). The acknowledge has fallen during the
reset, whose minimum length covers it, so the request rises at the next
edge, and the two crossings that follow take at most 4 ``clk`` periods and 4
``apb_clk`` periods. With the compute side out of reset, the first snapshot
is therefore copied at most 8 ``apb_clk`` periods plus 4 ``clk`` periods
(189 ns at 50 and 140 MHz, 185 ns at 50 and 160 MHz) after ``apb_rst_n`` rises, the release of the
reset synchronizer included. A read whose setup phase ends at that copy edge
or earlier reads 0. That first snapshot only fills the copies and sets no
event bit, so that counts taken before the reset raise no event.

Every copy edge loads all the copies, but a read returns only one register,
so two counts read one after the other can come from different snapshots.

The 113 snapshot bits have no reset, the word of ``BMP_STALLS`` like the
others. In revision C every copy is coherent, because the snapshot words do
not change from their load edge until the copy edge that takes them, a
compute reset included. A compute reset clears the compute-side counts and
the acknowledge at once. While it is asserted, the compute side neither loads
the snapshot words nor raises the acknowledge. A copy is still made if the
register block has a request high and its synchronizer shows the old
acknowledge high at one of the two ``apb_clk`` edges after it has fallen
(section *Minimum reset lengths*), and that copy takes the words of the last
load edge unchanged. Apart from that copy, the copies keep the last
snapshot. So while ``rst_n`` is low, and until the first copy after the
compute side is released, the counts and ``STATUS.ACTIVE`` read a snapshot
loaded before the reset, never the cleared counts, unless an APB reset has
set the copies to 0 in the meantime.

When the compute side is released, a waiting request is answered at the
first ``clk`` edge (load and acknowledge), and the handshake goes on as
before. Revision C changes the load only while the compute reset is
asserted, so the age bound, which needs both domains out of reset, does not
move, and the first copy after the release comes within 297 ns of the
release. That copy takes the cleared counts, because no record is accepted
and no bitmap word offered before the buffer clear has finished (256 ``clk``
cycles, 1.83 us). It sets no event bit, because every count in it is 0.

Revisions A and B load the snapshot words at every ``clk`` edge that sees
the request high while the compute reset lasts, so that they take the
cleared counts. That is a known limitation of those revisions (design
review, *Revision B review*, finding B2). The copy made with the old
acknowledge can take the snapshot words while they change from the old
counts to the cleared ones, so that a count can read a value that it never
held, and an event bit can be set by that value. The mixed value stays
until the first copy after the release, which comes within the age bound
and is coherent. A false event bit stays set until software clears it. The
snapshot of revision C has no known limitation.

Scan and clock gating
---------------------

Every flop is a scan flop. Scan flops are swapped after the floorplan and
stitched by location after the first global placement, at both levels. Once
the clock tree is built, the flops between the fixed ends of each chain are
regrouped by the clock net that reaches them, so that most neighbours on a
chain share a leaf of the tree. Each
tile has eight chains (``scan_in[7:0]`` on its west edge, ``scan_out[7:0]`` on
its east edge). At the top, chains 0 to 31 are in the ``clk`` domain and chain
8 k + i passes through chain i of tile k, and chain 32 holds the ``apb_clk``
domain. No chain mixes domains or ends on a synchronizer's first stage.
Flops added by an ECO are stitched between the fixed ends of a chain of
their own clock (chain 32 for ``apb_clk``), next to a flop of the same clock
leaf where one lies on a chain, so that the regrouping still holds.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable. The tile's pipeline stages are gated by their
valids, each dose-table entry by its write, and the top's trapezoid, merge and
drain registers by their enables.

Throughput
----------

The sustained rate is one segment command taken by the tiles per cycle. The
workload run of the testbench prints ``FIGURE segments_per_cycle``, measured
at the ports over its main section. The window runs from the cycle in which
the last bitmap word of the section's first stripe tile leaves to the cycle in
which the last word of its last stripe tile leaves. The figure is the number
of segment commands of the stripe tiles after the first, as counted by the
reference model under the rules above, divided by the cycles of the window.
With ``bmp_ready`` at 1 the drain keeps pace, so the last words leave at the
spacing at which the feeder finishes its stripe tiles. In the main section
records arrive at full rate and ``bmp_ready`` is 1, and every stripe tile is
covered once, so no overlap inflates the figure. The limit is 0.98.

A stripe tile of 256 segments takes 257 cycles of the feeder (256 segments
and the stripe end). The merge slices report the stripe end to the drain 17
cycles after the feeder issues it, the drain then takes 256 cycles, and the
feeder reacts to the free report 2 cycles after it. Without an early report
the feeder would wait about 17 cycles for a bank every second stripe tile,
which gives 512 / 531 = 0.964 for full stripe tiles. With the report at 12
remaining reads the wait is about 5 to 7 cycles, so full stripe tiles run at
about 512 / 519 = 0.986.

The record rate is one record per two cycles, so an absolute trapezoid (two
records) must give at least four segments, and a delta trapezoid two, to keep
the tiles busy. The workload also has a section of small curved shapes, sent
as four-row delta trapezoids of one or two segments per row, whose rate is
printed as ``FIGURE curved_segments_per_cycle``.

Floorplan
---------

The top is a rectangle about twice as wide as it is tall. Records enter on the west edge,
the bitmap leaves on the east edge and APB sits on the north edge.

- West region, about 780 um wide: the record-queue macro upright against
  the west edge at the foot of the region, its pins facing east, the
  queue's input register beside the record pins, the decoder, reciprocal
  unit and feeder north-east of the macro, the feeder's output registers
  along the tile column, and the register block in the north-west corner
  under the APB pins (release 1.8; the derivation is in the west region
  floorplan notes).
- Tile column: four tiles stacked south to north (``u_tile0`` at the bottom),
  each 440 um tall, 25 um apart, all in orientation R0. Each tile takes its
  commands on its west edge and delivers its doses on its east edge. Its
  ``clk`` pin stands at the middle of its north edge, so that the tile's
  tree reaches both ends of the tile in equal steps, and the top feeds it
  along the channel above the tile (for ``u_tile3`` the band along the north
  die edge).
- East column: one macro pair for each tile row, level with its tile, bank 1
  on top with orientation N and bank 0 below it with orientation FS, so that
  both pin edges face the merge channel between them. The channel is
  440 - 2 x 136.97 = 166 um tall and holds merge slice k and its drain FIFO.
  The drain control sits at the middle of the east column, and ``bmp_data``
  bits 32k+31:32k leave beside pair k. The stall count is placed beside the
  drain's ``bmp_valid`` register, because ``bmp_ready`` cannot reach the
  north-west corner within its budget, and the count travels to its snapshot
  word there in a full ``clk`` cycle.
- Layers: the tiles route signals on Metal1 to Metal4 and build their grid on
  Metal4 and Metal5, with supply pins on Metal5. The top routes signals up to
  Metal5 and builds its grid on TopMetal1 and TopMetal2. The merge SRAMs'
  Metal4 supply pins are crossed by Metal5 stripes joined up to TopMetal1,
  and those of the upright queue macro, which run east and west, by the
  TopMetal1 stripes through stacked vias.
- Static IR drop: 1.5% of the supply at each level, so that the two levels
  add to the 3% allowed per rail.

The tile height is the macro pair's height with its merge channel. At the
plan's 90 um channel (364 um) the tile of the first synthesis would be
2,487 um wide and the top 2.6:1, and the channel would hold only about
50,000 um2 of rows against the 60,000 um2 that a slice with its scan flops
needs. The tile height is therefore raised to 440 um, which gives a 166 um
merge channel and a top of about 2:1.

The tile width is derived from synthesis as
W = (cell area + 14.5 um2 for each flop that becomes a scan flop) /
(0.58 x the height of the tile's rows), plus the side margins. The rows take
434.7 um of the 440 um, so that the utilization after the scan swap is
58%. The top width is W plus the two side columns. In the placement runs of
runs/ (tile-f, top-s) the tile is 2,084.16 x 440.00 um and the top
3,651.84 x 1,875.30 um (1.95:1). The merge channels hold 39 rows of the
SRAM width after the halos, and a slice with its FIFO and the repairs fills
about 75% of them.

The outlines were fixed at RTL freeze (commit 57474be):

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Area (mm2)
   * - ``raster_tile``
     - 2,084.16
     - 440.00
     - 0.917
   * - ``palmira_rast``
     - 3,651.84
     - 1,875.30
     - 6.848

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - Logic per cycle, slow corner
     - about 5.9 ns
     - 7.142 ns less 0.2 ns uncertainty, 5% derate, scan mux, clock-to-output
       and setup
   * - SRAM read to register
     - 5.5 ns plus wire
     - nothing but a register follows ``*_DOUT``
   * - Record input to first register
     - about 3.3 ns
     - 7.142 ns less 3.2 ns, uncertainty and setup
   * - Bitmap input to first register
     - about 2.9 ns
     - 7.142 ns less 3.6 ns, uncertainty and setup
   * - Register to bitmap output
     - about 2.8 ns
     - 7.142 ns less 3.6 ns, uncertainty and clock-to-output
   * - Tile port, inside the tile
     - 2.857 ns
     - 40% of the period; 60% is budgeted outside
   * - APB input and output
     - 8 ns of 20 ns
     - the APB budget
   * - Macro input hold
     - up to 1.0 ns, slow corner
     - about 100 hold cells a macro, fixed by the flow

The SRAM timing figures rest on the kit's SRAM Liberty views.
