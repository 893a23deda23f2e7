Integration notes
=================

Palmira-RAST is handed to chip integration as one hard macro per stripe
channel, four copies on the chip. These notes give what the chip needs to
place, connect, time and test them. Ports, registers and outcomes are in
the interface description, and the arithmetic, resets and floorplan in the
specification. Figures name the run that made them (``runs/README.rst``).
Unless a section names older runs, they come from the whole sign-off runs
of release 1.8: top-r18 and tile-r18 in the 140 MHz grade (layouts top-ar
and tile-z), top160-r18 and tile160-r18 in the 160 MHz grade (top160-h and
tile160-e). Both levels are laid out from revision C's RTL, and the tiles
are release 1.7's, so their figures equal those of tile-r17 and
tile160-r17.

Release 1.8
-----------

Release 1.8 lays out the top of both grades anew with the queue SRAM
upright in the west region. For the chip this means:

- Every pin of both LEFs keeps its name, direction, layer and shape
  (``make lef-pins`` against ``runs/release-1.3.pins``), and the outline
  and supply straps are unchanged, so the chip's floorplan and routing to
  the macro stay as they are.
- The GDS, LEF obstructions, netlists, parasitics and timing views of the
  top change, and must be taken again for either grade. The tiles inside
  are release 1.7's.
- The timing views keep every arc with new values. The top's worst setup
  is +0.421 ns (140 MHz, top-r18) and +0.339 ns (160 MHz, top160-r18)
  inside the macro, and ``make handoff-check`` holds every port arc within
  30 ps of flat timing at all three corners (worst 4.2 ps at 140 MHz,
  6.6 ps at 160 MHz, both at the slow corner).

Speed grades
------------

Release 1.7 hands off the macro in two speed grades, 140 MHz and 160 MHz
on ``clk``, laid out from the same RTL. Either grade fits the same place
on the chip: the outline (3,651.84 x 1,875.30 um), every signal pin's
name, layer and shape, the supply straps and the tile's LEF pins are the
same in both, and both LEFs pass ``make lef-pins`` against
``runs/release-1.3.pins``. The modules keep their names in both grades
(``palmira_rast``, ``raster_tile``), so a chip takes one grade's set of
views and never mixes views of the two. What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - 140 MHz grade
     - 160 MHz grade
   * - Views
     - ``make handoff``: ``build/handoff``
     - ``make handoff GRADE=160``: ``build/grade_160/handoff``
   * - SDC, ``func``
     - ``clk`` at 7.142 ns
     - ``clk`` at 6.25 ns; the port budgets outside the macro stay 3.2 ns
       (records), 3.6 ns (bitmap) and 8 ns (APB), so the chip's paths to
       and from the macro get the same time as in the 140 MHz grade
   * - SDC, ``shift``
     - 25 MHz on both clocks; the test-mode reset within one ``clk``
       period, 7.142 ns
     - 25 MHz on both clocks; the test-mode reset within 6.25 ns, the
       shares of 3.2 ns (top) and 3.0 ns (tile) unchanged
   * - Timing views
     - the arcs of release 1.8's layout (top-r18)
     - the same arcs with the 160 MHz layout's values; the ``clk``
       pin's insertion delay, mean over every register, 2.548 ns slow
       and 1.125 ns fast (top160-r18; section *Clocks* gives the 140 MHz
       grade's)
   * - Power, sustained workload, typical corner
     - 126.2 mW with the four tiles (18.65 mW a tile)
     - 145.5 mW with the four tiles (21.81 mW a tile), against aims of
       22.4 and 151.5 mW; static IR drop on VDD 0.060% in the tile and
       0.090% in the top (tile160-r18, top160-r18)
   * - Netlists, GDS, parasitics
     - release 1.8's layout (top-ar, with tile-z inside)
     - a layout of its own (top160-h, with tile160-e inside): other cells,
       tree and routes inside the same outline
   * - Scan
     - 33 chains
     - 33 chains with the same ports, in another order inside, so test
       patterns are made for each grade from its own netlist

The chip's tree must be balanced to the views of the grade that it
places. The crossing bound between ``apb_clk`` and ``clk`` is one ``clk``
period in each grade (specification, *Crossings*); software sees no
difference but the wrap time of ``BMP_STALLS`` (section *Software*).

Views
-----

``make handoff`` builds every view into ``build/handoff`` from the routed
top and tile databases after ``make signoff``; ``make handoff-check``
reads them back in fresh sessions (LEF and Liberty together, one instance of
the macro, 351 signal pins against the port table of the interface
description, and every port arc of each Liberty view against flat timing
of the hand-off netlists with their parasitics, within 30 ps). In release
1.8 every arc passes at all three corners in both grades (section
*Release 1.8*). In release 1.4 every arc passes at all three corners, the
worst 6.4 ps from flat timing (slow; 9.0 ps in release 1.3). In release
1.1 the four arcs of ``scan_out[0]`` had missed the tolerance by up to
11 ps (``runs/top-scan-out.rst``).

Release 1.6 is a new layout of both levels, so every view changes against
release 1.5: GDS, LEF obstructions, netlists, timing views, parasitics and
SDC. For chip integration this means:

- LEF: every pin keeps its name, direction, layer and shape (``make
  lef-pins`` against ``runs/release-1.3.pins``), and the outline is
  unchanged.
- Timing views: the same arcs with new values. The ``clk`` pin's insertion
  delay is about 0.2 ns shorter at the slow corner (2.47 against 2.65 ns,
  mean over every register, section *Clocks*), because the top's clock
  tree has fewer levels. The chip's tree must be balanced again to the new
  views.
- Power: 126.3 mW for the macro with its four tiles on the sustained
  workload, against 138.7 mW in release 1.5 (section *Power*).
- Function: revision C, as in release 1.5. Scan chains keep their count
  and ports but not their order inside, so test patterns must be made
  again for release 1.6.

Release 1.5 was release 1.4's routed top with revision C put in by a
metal-only ECO on one spare AND gate, which changed Metal1 to Metal3 in the
north-west corner only.

Release 1.4 is a new layout of both levels, so every view changes against
release 1.3: GDS, LEF obstructions, netlists, timing views, parasitics and
SDC. Every pin of the LEF keeps its name, direction, layer and shape
(``make lef-pins`` compares all 353 pins and their 413 shapes with
``runs/release-1.3.pins``, the list of release 1.3's hand-off LEF, from
which the top's floorplan places them). The timing views carry the same
arcs with new values; the ``clk`` pin's insertion delay is shorter (below).
Inside, the tile's clock pin moved to the middle of its north edge, the top
feeds the tiles' clock pins by a tree of its own, and both levels carry
spare cells.

.. list-table::
   :header-rows: 1

   * - View
     - Source
     - Made by
   * - ``palmira_rast.gds``
     - the top's final GDS, with the tiles' layout merged in and the nine
       SRAMs as the kit's own cells (``RM_IHPSG13_2P_256x32_c2_bm_bist``)
     - top-r18 (tile-r18 inside)
   * - ``palmira_rast.lef``
     - abstract of the routed top: outline, signal pins, supply pins,
       obstructions by layer
     - top-r18
   * - ``palmira_rast.v``, ``palmira_rast.pg.v``, ``raster_tile.v``,
       ``raster_tile.pg.v``
     - final netlists of both levels, without and with supply connections;
       the top instantiates ``raster_tile`` four times
     - top-r18, tile-r18
   * - ``palmira_rast_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, each written in a session with that corner alone,
       from constraints without driving cells or derates, with the tiles'
       views written the same way
     - top-r18, tile-r18
   * - ``palmira_rast_CORNER.spef``, ``raster_tile_CORNER.spef``
     - the sign-off runs' extractions of each level at each corner
     - top-r18, tile-r18
   * - ``palmira_rast.func.sdc``, ``palmira_rast.shift.sdc``
     - the constraints of each mode, with the port budgets written out as
       numbers against the ``clk`` and ``apb_clk`` pins
     - top-r18
   * - Clone record
     - ``runs/raster_tile-row-clones-routed.rst``,
       ``runs/palmira_rast-row-clones-routed.rst`` (every row-setup
       candidate with its routed slack), beside the clone stage's own
       records ``runs/*-row-clones.rst``
     - tile-r18, top-r18 (``make clone-record``)

Outline and pins
----------------

- Outline 3,651.84 x 1,875.30 um (6.848 mm2), origin at the lower left.
  The pin map below is for the macro as drawn (R0).
- West edge, Metal3: ``clk``, ``rst_n``, ``rec_valid``, ``rec_data[63:0]``
  and ``rec_ready``.
- East edge, Metal3: ``bmp_valid``, ``bmp_last``, ``bmp_data[127:0]`` and
  ``bmp_ready``. ``bmp_data`` bits 32k+31:32k leave beside SRAM pair k
  (k = 0 at the bottom), level with tile k, so that the blanking
  serializer's inputs can be routed without crossing.
- North edge, Metal4: the APB port with ``apb_clk`` and ``apb_rst_n``,
  ``apb_irq``, ``scan_en``, ``test_mode``, ``scan_in[32:0]`` and
  ``scan_out[32:0]``.
- The south edge has no pins. The LEF holds the exact pin rectangles.

Supply and grid
---------------

- One supply, ``VDD`` and ``VSS`` at 1.2 V nominal (1.08 V at the slow
  corner). The SRAMs' array supply is joined to ``VDD`` inside the macro.
- The grid: Metal1 rails, TopMetal1 straps 5 um wide and TopMetal2 straps
  6 um wide, each net at a 60 um pitch, stacked down between the macros
  by vias four cuts wide; Metal5 stripes over the flat SRAMs, and stacked
  vias from TopMetal1 to the upright queue SRAM's Metal4 pins; the tiles'
  Metal5 stripes joined from TopMetal1.
- The supply pins are the TopMetal2 straps, level across the whole width,
  ``VDD`` and ``VSS`` alternating every 30 um (for example ``VDD`` at
  y = 1,845.78 to 1,851.78 um and ``VSS`` at 1,815.78 to 1,821.78 um). The
  chip joins them with its own TopMetal2 or its pads' feeds, along their
  length where it can.
- The LEF blocks every layer from Metal1 to TopMetal1 over the whole
  macro. The chip may route over the macro only on TopMetal2, level, in
  the 24 um gaps between the straps.
- Static IR drop inside the macro, on the sustained workload's power, fed
  from the TopMetal2 straps: VDD 0.066% in the tile and 0.085% in the top,
  0.150% in all; VSS 0.052% and 0.083%, 0.135% in all (top-r18, tile-r18,
  ``scripts/check_ir_sum.py``). The specification gives each level 1.5% of
  the supply and each rail 3% in all, so the chip's grid has 3% less the
  macro's own drop for the path from its supply to the straps.

Clocks
------

- ``clk`` at 140 MHz (7.142 ns) and ``apb_clk`` at 50 MHz are
  asynchronous to each other. Both run at 25 MHz in scan shift.
- Latency from the macro's ``clk`` pin, the midpoint of early and late
  arrival, from the final trees (``make clock-report`` on top-r18 and
  tile-r18):

  .. list-table::
     :header-rows: 1

     * - Clock, sinks
       - Slow corner: least, mean, most
       - Fast corner: least, mean, most
     * - ``clk``, every register, tile registers included
       - 2.346, 2.433, 2.495 ns
       - 1.017, 1.065, 1.129 ns
     * - ``clk``, the top's own registers
       - 2.346, 2.417, 2.495 ns
       - 1.030, 1.066, 1.129 ns
     * - ``clk`` pins of the four tiles
       - 1.224 to 1.230 ns
       - 0.531 to 0.535 ns
     * - ``apb_clk``, every register
       - 0.441, 0.446, 0.452 ns
       - 0.194, 0.198, 0.202 ns

- The Liberty views give the ``clk`` and ``apb_clk`` pins their insertion
  delay and every port arc counted from the pin, so the chip's tree takes
  each macro as one sink with that delay. The four copies are identical
  and balance when the chip drives their four ``clk`` pins with equal
  insertion delay from a common point; the same holds for ``apb_clk``.
  Any skew between the copies' ``clk`` pins comes straight off the
  chip-level paths between copies; the macros exchange no signal among
  themselves.

Port budgets
------------

The budgets are shares of the period outside the macro, counted at the
macro's pins from the mean clock arrival at the macro's registers (the
register nearest that mean is the reference). In the Liberty views they
appear as setup, hold and clock-to-output arcs from the clock pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the macro
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - ``clk``
     - 3.2 ns of the 7.142 ns period
   * - ``bmp_valid``, ``bmp_last``, ``bmp_data``, ``bmp_ready``
     - ``clk``
     - 3.6 ns
   * - APB inputs and outputs, ``apb_irq``
     - ``apb_clk``
     - 8.0 ns of the 20 ns period
   * - ``scan_in``, ``scan_out`` in func mode
     - their chain's clock
     - 30% of the period (they carry nothing there)
   * - ``scan_in``, ``scan_out`` in shift mode
     - 25 MHz
     - 12 ns of the 40 ns period

Every input has a hold budget of 0 ns against the same reference. The
top's own sign-off run meets them with setup slack +0.421 ns and hold
slack +0.092 ns at the worst corner (top-r18), and flat timing of both
levels as one design with setup slack +0.343 ns and hold slack +0.070 ns
at the worst mode and corner (``make flat-timing`` on tile-r18 and
top-r18). The 160 MHz grade meets the same budgets in ns within 6.25 ns:
setup slack +0.339 ns and hold slack +0.066 ns at the top's own worst
corner (top160-r18), and flat +0.180 ns and +0.041 ns (``make flat-timing
GRADE=160`` on tile160-r18 and top160-r18).

Resets
------

- ``rst_n`` (compute) and ``apb_rst_n`` (registers) are asserted
  asynchronously and released through two-stage synchronizers of their own
  domains; the tiles synchronize ``rst_n`` again at their own edge.
- Each must stay low for at least 4 ``apb_clk`` cycles (80 ns) with both
  clocks running. They may be asserted at any time, in any order and
  overlapping in any way.
- After ``rst_n`` the block clears its stripe buffer for 256 ``clk``
  cycles, and ``rec_ready`` stays 0 until that has finished and
  ``CTRL.ENABLE`` is 1.
- In test mode both resets bypass their synchronizers. ``rst_n`` then
  reaches every flop, tile flops included, within one ``clk`` period of the
  macro's pin: 3.2 ns in the top and 3.0 ns in each tile, with the tile
  view's setup arc in the reserve (specification, *Reset paths in test
  mode*). The chip delivers it with its own share of the shift budget.

Scan
----

- 33 chains. Chains 0 to 31 shift on ``clk``: chain i runs from
  ``scan_in[i]`` through top flops and through chain i mod 8 of tile
  i / 8 to ``scan_out[i]``: 245 or 246 top flops each and 425 or 426 tile
  flops. Chain 32 shifts on ``apb_clk`` through the 182 flops of the APB
  domain. The lengths are in the chain report of the clock tree stage
  (``build/palmira_rast/reports/10_cts_chains.txt``), and are checked by
  ``make scan-check``, which shifts a random sequence through every chain
  of the netlist. The chains are ordered anew in every layout, so test
  patterns must be generated for release 1.8's chains from its own
  netlist. No spare flop is on a chain.
- ``scan_en`` selects shift and opens every clock gate through its test
  enable; ``test_mode`` bypasses both reset synchronizers. Both are 0 in functional
  operation and 1 while the chains shift.
- Shift runs at 25 MHz on both clocks, with the port budgets above.
- Every chain stays in one clock domain and ends on no synchronizer's
  first stage.
- Each ``scan_out`` port is driven through a buffer of its own beside the
  chain's last flop. Where that flop also drives a tile pin, the tile pin
  hangs on a second buffer beside it, so the scan-out arcs of the timing
  views do not depend on how a tile's input load is modelled.

Power
-----

On the sustained workload (``+test=workload`` of the bench, stripe tiles
covered once), the sign-off power check gives 126.2 mW for the macro with
its four tiles at the typical corner (top-r18; 18.65 mW of it for each
tile, tile-r18), against 126.3 mW in release 1.7 and 138.7 mW in release
1.5. Of the top's own 30.5 mW, the clock network takes 19.6 mW, 8.9 mW of
it in the registers' clock pins (``make power-groups``,
``runs/power-recovery.rst``). Activity comes from a simulation without
cell delays, so glitch power is left out. The 160 MHz grade takes
145.5 mW on the same workload (top160-r18; 21.81 mW a tile, tile160-r18),
2.2% more energy for the workload than the 140 MHz grade; its clock
network takes 22.4 mW of the top's own (``make power-groups
GRADE=160``).

Software
--------

- After ``rst_n`` the block clears its buffer for 256 cycles. Software sets
  ``CTRL.ENABLE`` and may then send records.
- The dose table returns to 0x80 after ``rst_n`` and keeps its values across
  ``apb_rst_n``. Table writes take effect between two trapezoids.
- A table access ends with ``apb_pslverr`` while ``STATUS.READY`` is 0.
- Software that takes differences of ``BMP_STALLS`` must read it at least
  once every 25 s, because the count wraps after 2^32 cycles of stall
  (30.7 s at 140 MHz, 26.8 s at 160 MHz)
  (specification, section *Status snapshot*). A compute reset also sets it
  back to 0, and the count alone does not tell that from a wrap.
  ``STATUS.READY`` reads 0 during the reset and the buffer clear that
  follows, and ``RECORD_COUNT`` drops unless it was 0, so software can tell
  from these, or from owning ``rst_n``.
- Two counts read one after the other can come from different snapshots. To
  pair ``BMP_STALLS`` with ``STRIPE_COUNT``, software reads ``STRIPE_COUNT``,
  ``BMP_STALLS`` and ``STRIPE_COUNT`` again, and repeats the three reads if
  the two ``STRIPE_COUNT`` values differ.
- In revisions A and B a snapshot copied just as ``rst_n`` falls can leave
  a mixed count and a false event bit (specification, section *Status
  snapshot*). Software that resets the compute side should hold
  ``CTRL.ENABLE`` at 0 across the reset, and clear ``EVENTS`` once
  ``STATUS.READY`` has returned to 1, before it sets ``CTRL.ENABLE`` again.
  Software cannot tell revision C from revision B, so it keeps this step
  on every release (section *Revisions A, B and C*).

Revisions A, B and C
--------------------

Release 1.2 implements revision A of the specification, releases 1.3 and
1.4 revision B, and release 1.5 revision C. Revision B adds ``BMP_STALLS``
at 0x020, the ``clk`` cycles in which the bitmap port waited on
``bmp_ready``, and changes nothing else that software sees. ``ID`` reads
0x52415354 in all three.

- Software tells revision A from B and C by one read of 0x020, which
  ends with ``apb_pslverr`` only in revision A (specification, section
  *Register map*).
- The read changes no state in any revision and needs no wait for the
  compute side, so it may be made at any time after the register block's
  reset has been released, also while ``STATUS.READY`` is 0.
- The chip's bus must pass ``apb_pslverr`` on to software, as an error
  response or a bus fault that the probe can catch.

Software cannot tell revision C from revision B. ``ID`` is the same,
``BMP_STALLS`` exists in both and revision C adds no register. The two
differ only in what the counts read around a compute reset:

- In revisions A and B, a snapshot copied as ``rst_n`` falls can show a
  count that was never held, or set a false event bit. The count is right
  again after the next copy, and the event bit stays set until software
  clears it.
- In revision C, every count read during a compute reset returns the last
  snapshot taken before the reset, never the cleared count. The reads show
  the cleared counts from the first copy after the release on, within the
  snapshot's age bound (specification, section *Status snapshot*).

Software that may run on either keeps the reset sequence of section
*Software*. In revision C a count read during a compute reset does not
show the reset, so software learns of it from ``STATUS.READY`` or from
owning ``rst_n``.

Spare cells
-----------

Both levels carry spare cells for a fix in the metal layers alone. The
tile has 24 clusters on an 8 x 3 grid over its core, and the top 35: nine
down the middle of the west region, fifteen in the channels and bands
across the tile column, nine in the east column and one each beside the
register block (``u_regs``) and the APB bridge (``u_bridge``) in the
north-west corner. A cluster holds two ``sg13g2_sdfrbp_1`` flops meant for
``clk`` (four for ``apb_clk`` beside the APB units), four each of NAND2,
NOR2 and INV, two each of MUX2, AND2, OR2, XOR2 and BUF2, one BUF8 and a
spare tie-high cell. Every spare instance and tie net is named
``spare_<cluster>_...``, and ``reports/9_spares.txt`` of each level lists
every cluster with its place. In the spares' own state every input is tied
low, every output is open and each flop is held in reset with its clock pin
low, so they are in no clock tree, scan chain or reset tree, and they
change neither the macro's pins nor its timing views. From release 1.6
every grid cluster also holds a spare ``sg13g2_slgcp_1`` clock gate and
every cluster two antenna diodes, all tied low. In release 1.6 the spares
take 1.22 % of the tile's row area (864 cells, 11,061 um2) and 0.80 % of
the top's (1,264 cells, 16,359 um2), and both tops of release 1.8 carry
the same (top-ar, top160-h). In the scratch runs tile-sp1 and top-sp1 on
release 1.3's placement they leaked 0.13 and 0.19 uW at the typical
corner.

A metal-only change takes the cells of the cluster nearest the fault. Each
input that it uses is taken off its tie net and joined to the design net,
and the output is joined to its load. A flop's ``CLK`` goes to a nearby
leaf net of its clock's tree, ``RESET_B`` to the reset tree of that clock
and ``SCE`` to ``scan_en`` where the flop joins a scan chain. Only the
changed nets are routed again, so the base layers and every cell's place
stay those of the release, and a new GDS differs in the metal and via
layers alone. Release 1.5 is such a change: it takes the AND2 of the
cluster beside ``u_bridge`` for revision C (section *Views*).
