Flow checks and the integration run
===================================

The layout stages now stop on four kinds of fault, so that the integration
run fails on them. Every stage reads the constraints the same way, and the
checks run where the fault can first appear.

.. list-table::
   :header-rows: 1

   * - Fault
     - How it is found
     - Stages
   * - A constraint that matches nothing
     - the timer's warnings while the SDC is read (an object not found, an
       exception that does nothing)
     - every stage
   * - An unconstrained endpoint, an unclocked register, a loop, a clock
       without its master
     - ``check_setup``
     - floorplan, global and detailed placement, row clones
   * - An illegal macro
     - every macro fixed, inside the core and overlapping no other
     - floorplan, global and detailed placement
   * - An unconnected supply
     - every supply pin on a net after ``global_connect``, and
       ``check_power_grid`` on VDD and VSS
     - grid and every later stage (the grid alone before the cells are
       legal)

Each was seen to fail once on a broken input in a scratch copy of the
flow:

.. list-table::
   :header-rows: 1

   * - Broken input
     - Message
   * - ``set_false_path -to [get_pins u_missing/D]`` added to the tile's SDC
     - ``constraints: 2 warnings of objects that match nothing``
   * - the dose output delays left out
     - ``Warning: There are 44 unconstrained endpoints.``, then
       ``constraints: check_setup found gaps``
   * - the queue SRAM unfixed and moved onto tile 3
     - ``macros: u_tile3 overlaps u_queue.u_ram.u_macro``
   * - the VSS connection limited to cells not named ``u*``
     - ``supply: 2148 supply pins on no net``
   * - the tile's Metal4 to Metal5 connection left out
     - ``VDD does not contain any terminals`` from ``check_power_grid``

The placement tool already refuses a macro placed onto another or out of
the core (MPL-0041, MPL-0034) and a move of a fixed macro (ODB-0359), so
the macro check guards what a script does past those commands.

Integration run
---------------

``make ci`` runs, in this order, and stops at the first failure:

1. the sign-off command on the tile with lock, design, bench and mutants,
   and on the top with lock, design and bench;
2. the tile's flow through the row clones, with the checks above;
3. the proof of the tile's last netlist against its RTL;
4. the floorplan and fanout checks of the placed tile;
5. the early sign-off run of the tile on its placed DEF;
6. the tile abstract, the top's synthesis and floorplan, and the top's
   early run on its synthesized netlist.

From a clean clone of the repository with an empty build folder, the run
passed in 2 min 39 s of wall time at 8 threads (9 min of CPU), and in
3 min 2 s in an earlier try. The mutants took 44 s, the proof about 20 s
and each early run 20 s to 30 s. ``make all`` alone takes 49 s from an
empty build folder.

Left open
---------

- In the clone, ``lock`` found no lock to compare with, and was not
  applicable. It is judged where the lock is present.
- The top's placed DEF cannot be read by the sign-off command. Its
  technology LEF names the TopMetal via rules ``viagen56`` and ``viagen67``,
  while the kit's LEF that the flow reads names them ``viaTop1Array`` and
  ``viaTop2Array``. The top's early run therefore reads its synthesized
  netlist. The flow now reads the platform's LEFs, as the sign-off command
  does, and the command reads the top's routed DEF (``top-routing.rst``).
- In the clean clone the top's testbench built and passed its placeholder
  run, although the open items list it as not building.
