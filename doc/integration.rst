Integration notes
=================

Palmira-RAST is handed to chip integration as one hard macro per stripe
channel. These notes give what the chip needs around it. Ports, registers
and outcomes are in the interface description, and the arithmetic, resets
and floorplan in the specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Source
     - State
   * - GDS, LEF
     - the routed top database
     - ``make handoff`` into ``build/handoff``, read back by ``make handoff-check``
   * - Netlist
     - the final top netlist, tiles as their own netlist
     - ``make handoff`` into ``build/handoff``, read back by ``make handoff-check``
   * - Liberty, slow and fast
     - one session per corner, from an SDC without driving cells
     - ``make handoff`` into ``build/handoff``, read back by ``make handoff-check``
   * - SPEF
     - extraction of the final layout
     - ``make handoff`` into ``build/handoff``, read back by ``make handoff-check``
   * - SDC
     - ``constraints/palmira_rast.func.sdc`` and ``.shift.sdc``
     - available
   * - Clone record
     - ``runs/palmira_rast-row-clones.rst``,
       ``runs/raster_tile-row-clones.rst``
     - available from placement

Placement in the chip
---------------------

- The macro is about twice as wide as it is tall (3,651.84 x 1,875.30 um in
  the current placement). Records enter on the west edge, the bitmap leaves
  on the east edge, APB and test pins sit on the north edge.
- ``bmp_data`` bits 32k+31:32k leave beside SRAM pair k, so that the
  blanking serializer's inputs can be routed without crossing.
- The macro routes signals up to Metal5 and builds its grid on TopMetal1 and
  TopMetal2. The chip must not route over it below TopMetal2 and should
  connect its supply on TopMetal2.
- The static IR drop inside the macro is held to 1.5% of the supply, so the
  chip grid has 1.5% of its own for the path to the macro's pins.

Clocks, resets and timing
-------------------------

- ``clk`` at 140 MHz and ``apb_clk`` at 50 MHz are asynchronous. Both run in
  scan shift at 25 MHz.
- ``rst_n`` and ``apb_rst_n`` must each be held low for at least 80 ns with
  both clocks running. They may be asserted at any time and in any order.
- The record port needs its inputs 3.2 ns after the clock at the macro's
  pins, and gives its outputs 3.2 ns before the next edge; the bitmap port
  3.6 ns, and APB 8 ns of its 20 ns period. The budgets count from the mean
  clock arrival at the macro's port registers.
- Clock latency from the macro's ``clk`` pin at the slow corner is 2.29 to
  2.63 ns to every register, tile registers included, and 0.41 to 0.42 ns
  from ``apb_clk`` (tile-k, top-ad, ``make clock-report``). The four copies
  are balanced by driving each ``clk`` pin from the chip tree with equal
  delay; the Liberty views give the latency to budget.
- In test mode ``rst_n`` reaches every flop within one ``clk`` period of
  the macro's pin; the chip must deliver it with its own part of the shift
  budget.
- ``scan_en`` and ``test_mode`` are 0 in functional operation. In shift mode
  both are 1, every chain stays in one clock domain, and the chip supplies
  the 33 chains from its own test controller.

Software
--------

- After ``rst_n`` the block clears its buffer for 256 cycles. Software sets
  ``CTRL.ENABLE`` and may then send records.
- The dose table returns to 0x80 after ``rst_n`` and keeps its values across
  ``apb_rst_n``. Table writes take effect between two trapezoids.
- A table access ends with ``apb_pslverr`` while ``STATUS.READY`` is 0.
