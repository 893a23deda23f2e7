Palmira-RAST interface
======================

This note describes what is seen at the ports and registers of
``palmira_rast``, fully enough to verify the block from outside. The
arithmetic, the record rules and the register map are those of the
specification (sections *Record format*, *Geometry and arithmetic* and
*Register map*); they are not repeated here. This note follows revision C of
the specification. Revision B added ``BMP_STALLS`` at 0x020, and revision C
keeps the status snapshot unchanged during a compute reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - compute clock, 140 MHz (160 MHz in the 160 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - compute reset, active low
   * - ``rec_valid``, ``rec_data``
     - in
     - 1, 64
     - ``clk``
     - west
     - record stream
   * - ``rec_ready``
     - out
     - 1
     - ``clk``
     - west
     - record accepted when ``rec_valid`` and ``rec_ready`` are 1 at an edge
   * - ``bmp_valid``, ``bmp_last``, ``bmp_data``
     - out
     - 1, 1, 128
     - ``clk``
     - east
     - bitmap stream; ``bmp_data`` bits 32k+31:32k beside macro pair k
   * - ``bmp_ready``
     - in
     - 1
     - ``clk``
     - east
     - bitmap word taken when ``bmp_valid`` and ``bmp_ready`` are 1
   * - ``apb_clk``
     - in
     - 1
     -
     - north
     - register clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``apb_clk``
     - north
     - APB requester signals
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``apb_clk``
     - north
     - APB completer signals
   * - ``apb_irq``
     - out
     - 1
     - ``apb_clk``
     - north
     - interrupt, level, from a register
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - north
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 33, 33
     - per chain
     - north
     - chains 0 to 31 on ``clk``, chain 32 on ``apb_clk``

Streams
-------

Both streams follow the usual valid and ready rules. A source holds its data
and valid until the transfer, and ready may change in any cycle. Neither port
accepts or offers a transfer while the logic behind it is in reset.

Records
~~~~~~~

``rec_ready`` is 1 only while ``CTRL.ENABLE`` is 1 (as seen in ``clk``, at
most four ``clk`` cycles after the register changes), the compute side is out
of reset, the buffer clear after reset has finished and the queue has a free
slot. After each accepted record ``rec_ready`` is 0 for at least one cycle, so
at most one record is accepted every two cycles. With the queue full,
``rec_ready`` stays 0 until a record has been read out. Records are processed
strictly in the order of acceptance. ``RECORD_COUNT`` counts every accepted
record, including unknown and malformed ones.

Bitmap
~~~~~~

Every ``STRIPE_END`` record produces exactly 256 bitmap words, in buffer
address order: word w holds row w / 4, pixels 16 (w mod 4) to
16 (w mod 4) + 15, pixel 16 (w mod 4) + i in bits 8i+7:8i. ``bmp_last`` is 1
on word 255 only. Stripe tiles leave in the order of their ``STRIPE_END``
records. A pixel's value is the maximum over all doses written into it since
the start of its stripe tile, and 0 where nothing was written. A stripe tile
with no trapezoid gives 256 zero words.

``bmp_ready`` may be held at 0 for any time. The drain then stops, the other
bank fills and closes, the feeder waits for a free bank, the queue fills and
``rec_ready`` falls. No data is lost, and the stream continues when
``bmp_ready`` rises.

``BMP_STALLS`` counts every ``clk`` cycle in which ``bmp_valid`` is 1 and
``bmp_ready`` is 0 at the edge that ends it, so that it grows by one for each
cycle that a word offered on the port waits. It wraps from 0xFFFFFFFF to 0,
and ``rst_n`` clears it.

APB
---

The register block is an APB completer with wait states and error response.
A register access completes in its first access cycle (``apb_pready`` 1 with
``apb_penable``). An access to ``DOSE[i]`` waits for the compute side and
completes with ``apb_pready`` when the entry has been written or read in every
tile. A table access completes at most 7 ``apb_clk`` periods plus 28 ``clk``
periods after its setup phase ends (340 ns at 140 MHz, 315 ns at 160 MHz),
plus one ``clk`` period for each segment command or empty row that the
current trapezoid has still to pass (at most 256), unless the feeder waits
for a free bank. The bound applies the crossing rule of the specification
(section *Status snapshot*) to the fall of a previous access's acknowledge
and to the rises of the request and the acknowledge, and adds 20 ``clk``
cycles from the compute side's take of the request through the feeder, a
tile and merge slice 0 to the acknowledge. ``apb_prdata`` is valid in the
completing cycle of a read. An access to an address outside the map
completes at once with ``apb_pslverr`` and reads 0; a write to it changes
nothing. The addresses in and outside the map, the undecoded address bits
and writes to read-only registers are given in the specification (section
*Register map*).

While ``apb_rst_n`` is low, and until its synchronizer releases the register
block (at most three ``apb_clk`` periods after it rises), ``apb_pready`` is
0 and no access completes. An access started in that window waits and then
completes normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two segment commands on one buffer word in consecutive cycles, or up
       to three cycles apart
     - Both take effect. The word holds the byte-wise maximum of both doses
       and its earlier value. The merge slice forwards its own pending
       writes, so results never depend on the spacing.
   * - A read and a write of one SRAM word at one edge
     - Never occurs. The merge slice drops the read and uses the forwarded
       value; the queue and the drain cannot produce it.
   * - A stripe tile reuses a bank drained earlier
     - The bank starts at zero; no value from an earlier stripe tile is
       forwarded or kept.
   * - Two or more trapezoids of one shape in one pixel row (continuation)
     - Their unrounded areas are added before rounding, for any number of
       parts, and the pixel ends with the code of the total. The result
       does not depend on when the continuation record arrives.
   * - Overlapping trapezoids of different shapes
     - The pixel keeps the maximum dose, never a sum.
   * - ``DOSE[i]`` write while trapezoids are in flight
     - The write takes effect between two trapezoids. Rows of trapezoids
       decoded from records accepted after the write completed use the new
       entry. For trapezoids already queued when the write was issued, the
       order is free: each whole trapezoid uses either the old or the new
       entry, and every trapezoid after one that used the new entry also
       uses it.
   * - ``DOSE[i]`` read while trapezoids are in flight
     - Returns the entry as it stands at the point in the stream where the
       read was inserted; completes after the current trapezoid.
   * - ``DOSE[i]`` access while the feeder waits for a free bank
     - The access can wait, and completes after the current trapezoid once
       a bank is free.
   * - A write of 1 to an ``EVENTS`` bit at the ``apb_clk`` edge at which a
       copy sets that bit
     - The bit stays set.
   * - Table access while ``STATUS.READY`` is 0 (compute reset, buffer clear,
       orphaned access)
     - Completes at once with ``apb_pslverr``; a write changes nothing, a
       read returns 0.
   * - ``rst_n`` asserted while a table access waits
     - The access completes with ``apb_pslverr`` once ``READY`` is seen low.
   * - ``apb_rst_n`` asserted while a table access is in flight
     - The compute side completes the access with its own index and data
       (a write updates the table) or does not start it; no other entry is
       changed. Its result is discarded. ``READY`` stays 0 until it has
       completed, and table accesses until then end with ``apb_pslverr``.
       The next access then returns its own entry.
   * - ``apb_rst_n`` alone in mid-traffic
     - ``CTRL.ENABLE`` returns to 0, ``rec_ready`` falls, accepted records
       finish and their stripe tiles drain. The dose table is unchanged.
   * - ``rst_n`` alone in mid-traffic
     - All queued records, trapezoids and buffer contents are lost, the
       dose table returns to 0x80 in every entry, the counts return to 0
       (reads show it from the first snapshot copied after the release),
       and no partial stripe tile is output after the reset. The APB
       registers keep their values, and records are accepted again when the
       clear has finished, if ``CTRL.ENABLE`` is 1.
   * - A bitmap word offered when ``rst_n`` is asserted
     - ``bmp_valid`` falls with the reset; the word is not repeated.

Resets and their lengths
------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Back in service
   * - ``rst_n``
     - 80 ns (4 ``apb_clk`` cycles)
     - ``rec_ready`` can be 1 from ``clk`` edge 259 after ``rst_n`` rises,
       edge 1 being the first edge at which ``rst_n`` meets the recovery
       time; ``STATUS.READY`` reads 1 in every read whose setup phase ends 4
       ``apb_clk`` periods or more after that edge
   * - ``apb_rst_n``
     - 80 ns (4 ``apb_clk`` cycles)
     - an access that waits across the release completes at the second
       ``apb_clk`` edge after the register block's release, at most 5
       ``apb_clk`` periods after ``apb_rst_n`` rises; registers read their
       reset values

Either reset may be asserted at any time, in any cycle of a transfer between
the clocks, and together with the other. Both clocks must run during a reset.
The state after each is described in the specification (section *Clocks,
resets and modes*).

Each raster tile also has a contract of its own at its ports for the cycles
after its reset, with and without ``test_mode``, and the tile's testbench
checks it (specification, section *Tile ports*). The tile's synchronizer
adds its own cycles to the release of ``rst_n``, but these are not seen at
the block's ports, because the feeder sends no command before the buffer
clear has finished.

Status and events
-----------------

``STATUS.ACTIVE`` and the counts, ``BMP_STALLS`` included, are copies taken
together by a continuous handshake, and a read returns a compute-side value
of bounded age (specification, section *Status snapshot*). An event bit in
``EVENTS`` is set when its count changes to a nonzero value, and is cleared
by writing 1 to it. ``BMP_STALLS`` has no event bit. ``apb_irq`` is 1 while
any enabled event bit is set.

While ``rst_n`` is low, and until the first snapshot after the compute side
is released has been copied, the counts and ``STATUS.ACTIVE`` read a
snapshot loaded before the reset: the last one copied, which can be one
that the register block copies during the reset. Each count then reads a
value that it held before the reset, never the cleared count and never a
mix, and such a copy sets event bits only for counts that had changed
before the reset. The first copy after the release shows the cleared
counts and sets no event bit. It comes within the snapshot's age bound
(297 ns) of the compute side's release (2 ``clk`` cycles after ``rst_n``
rises), so a read whose setup phase ends 297 ns or more after that release
returns counts taken after it. Revisions A and B can instead show a mixed
count and a false event bit when a copy is under way as ``rst_n`` falls
(specification, section *Status snapshot*, a known limitation of those
revisions).

After an APB reset the counts read 0 until the first snapshot, which shows
the compute-side counts again, unchanged by the reset, and sets no event
bit. When both resets overlap, the counts read 0 from the APB reset until
the first copy after both have been released.

Throughput
----------

With records at full rate and ``bmp_ready`` at 1, the tiles take one segment
command per cycle, apart from one stall of up to 7 cycles per stripe tile
when both banks are busy. The specification (section *Throughput*) defines
the figure and its window.
