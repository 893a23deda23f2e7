Functional ECO: BMP_STALLS (top-al)
===================================

Revision B of the specification adds ``BMP_STALLS`` at 0x020, the ``clk``
cycles in which the bitmap port waits on ``bmp_ready``. We put it into
release 1.2's routed top as a functional ECO on the routed database, not
by a new layout. Run top-al is the ECO'd top, and tile-s the whole
sign-off run of the tile, whose layout is tile-q's bit for bit.

Start
-----

The start is release 1.2's routed top, top-ak. ``rtl/`` holds revision B,
and the flow restores revision A by applying ``rtl/revision_b.patch`` in
reverse to copies of ``rtl/`` and the top's constraints in
``build/revision_a``, which must match the checksums of release 1.2's files
(``rtl/revision_a.md5``; both written by ``scripts/revision_patch.sh`` from
the history). We chose the reverse patch over a checkout of commit
``5747947`` because it needs no history, so a shallow clone or an exported
tree rebuilds the start as well, and because the patch is the ECO's change
itself, short enough to read (three RTL files and one constraint line).
The layout stages 2 to 12 then run as in release 1.2, and ``make
start-check`` compares the DEF of stage 12 with top-ak's checksum
(``runs/top-ak.def.md5``) and the tile's with tile-q's
(``runs/tile-q.def.md5``)::

    PASS start: build/palmira_rast/12_eco.def equals top-ak's DEF
    PASS start: build/raster_tile/final.def equals tile-q's DEF

Release 1.2's own commit still rebuilds release 1.2 with its own flow.

Stage
-----

Stage ``13_func_eco`` (``flow/eco/patch.tcl``, settings in
``flow/settings/palmira_rast/eco.tcl``) applies a plan that
``flow/eco/diff.py`` computes from the routed start netlist and the
resynthesized revision B netlist. Synthesis of revision B restructured
unchanged logic all over the flattened top (some 1,300 compare points
differ in structure), so the comparison matches nets by function: random
simulation proposes pairs, and truth tables over small cuts or a small SAT
solver prove each one, from the registers upwards. A plan is written only
if the start with the plan applied matches revision B at every register,
output and macro input (27,782 points; ``--bad`` drops one new gate and
shows the check fail). The stage then:

- creates the new registers as scan flops and the new gates with revision
  B's masters, reconnects the changed registers' data pins, and sweeps the
  cells left without a load (138, mostly the old read mux);
- places each new register beside start registers that its setting names
  (the stall count by the drain's ``bmp_valid`` register on the east edge,
  because ``bmp_ready`` leaves only 3.34 ns of the period inside; the
  snapshot word and its copy in the register block's corner) and each new
  gate beside the registers that it feeds;
- joins each pin that needs a value of the start to the nearest start net
  with that value and room for a load, or else to a fanout tree of its
  own, and puts strong repeaters on new wires longer than 500 um, round the
  tiles;
- joins the new flops to clock leaves with room, or to a copy of the
  nearest leaf buffer, and stitches each into a chain of its clock next to
  a flop of its leaf, with the chains' ends unchanged and at most 16 new
  flops a chain while another has room;
- locks every start cell, legalizes the new cells, repairs slews and loads
  of the changed nets only, routes, extracts, repairs setup and hold of
  the patch on the extracted wires, routes the changes again, and fills.

The stage stops if a start cell moved, changed its master or disappeared
other than by the sweep. The names that the sign-off comparison with the
start may find changed are generated into
``signoff/palmira_rast.frozen.toml`` (``make frozen-except``).

Netlist difference
------------------

From ``build/palmira_rast/eco/diff.txt``:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Registers in revision B / in the start
     - 8,040 / 7,944
   * - New registers (``bmp_stall_count``, ``status_bmp_stalls``,
       ``bmp_stalls_copy``, 32 each)
     - 96
   * - Changed registers (``apb_prdata[31:0]`` and ``apb_pslverr``, data
       input)
     - 33
   * - Changed registers outside the register block, changed outputs and
       macro inputs
     - 0
   * - New gates copied from revision B (32 of them tie cells)
     - 392
   * - Start nets reused as sources of the new logic
     - 394
   * - Dead cells swept
     - 138

The stage added around the patch 253 repeaters on the count's wires to the
north-west corner, 31 fanout trees, 8 clock leaf buffers and 6 buffers that
split a full net. Four scan-path buffers fell idle where new flops joined
the chains and were removed. Six pins found every start net with their
value full; each moved behind a buffer of its own (two of them start
pins, ``_15574_/A1`` and ``_15239_/C``).

Sign-off comparison with the start (``frozen`` check of top-al)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 142 changes
            note: clock_tree: frozen.except allows 104 changes
    cells_added=1009 cells_removed=142 cells_resized=0 cells_moved=0 nets_rerouted=1739

Timing and power
----------------

Sign-off slack of top-rel12 (release 1.2, top-ak's layout) and top-al, in
ns, with extracted parasitics at each corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.421
     - +0.355
     - +0.309
     - +0.305
   * - func, typical
     - +1.690
     - +1.605
     - +0.173
     - +0.176
   * - func, fast
     - +2.280
     - +2.237
     - +0.096
     - +0.097
   * - shift, slow
     - +2.310
     - +2.310
     - +0.309
     - +0.305
   * - shift, typical
     - +2.648
     - +2.648
     - +0.173
     - +0.176
   * - shift, fast
     - +2.830
     - +2.830
     - +0.096
     - +0.097

The worst setup path of the top is now the new count's increment, from
``bmp_stall_count[1]`` to ``bmp_stall_count[31]``, at the slow corner;
before, it was a path from the trapezoid FIFO into the feeder, which the
ECO did not touch. The new paths, read by the flow's timer on top-al's
slow extraction (without the removal of clock reconvergence pessimism,
so up to 0.12 ns below the sign-off reading)::

    bmp_ready            -> bmp_stall_count     setup slack 0.396 ns
    bmp_ready            -> u_drain             setup slack 0.388 ns
    bmp_stall_count      -> bmp_stall_count     setup slack 0.238 ns
    bmp_stall_count      -> status_bmp_stalls   setup slack 2.486 ns
    status_bmp_stalls    -> bmp_stalls_copy     setup slack 5.318 ns (crossing bound 7.142 ns)

Hold changed by a few ps at most. Flat timing of both levels as one design
(``make flat-timing``) reads as in release 1.2: setup +0.172 ns and hold
+0.076 ns, both inside a tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-rel12
     - top-al
   * - Cells (fill aside)
     - 43,934
     - 44,801
   * - Cell area (um2)
     - 862,323
     - 885,868
   * - Wire length (um)
     - 2,627,869
     - 2,836,361
   * - Registers of the top
     - 7,944
     - 8,040
   * - Power on the workload, typical corner, with the tiles (mW)
     - 139.45
     - 140.11
   * - Clock latency, slow corner (ns)
     - 2.877
     - 2.883
   * - Clock skew (ns)
     - 0.198
     - 0.199
   * - Static IR drop of the top (% of VDD)
     - 0.072
     - 0.072

The power grew by 0.66 mW, mostly in the 96 new flops' clock pins and the
count's repeaters; the clock network of the top's own cells reads 24.39 mW
against 24.17 mW (``make power-groups``).

Cause and fix
-------------

The first runs of the stage repaired timing on estimated wires. The
start's own paths read up to 0.1 ns short there, and the repair, which
goes by the worst end, took back every change to the patch on their
account: the count's carry chain stayed at +0.07 to +0.12 ns at sign-off,
and with logic rebuilding allowed, area recovery shrank the count's
repeaters to ``sg13g2_buf_1`` and the count missed its snapshot by 0.05 ns.
The stage now repairs the patch's timing on the extracted wires of a first
route, holds the repeaters' sizes and taps the drain's stall term near its
source; the count paths then met with 0.355 ns at the slow corner. Before
that, synthesis had folded the stall into the count's carry chain, 15
levels from ``bmp_ready`` (-1.0 ns on the stage's estimate); revision B
keeps the next count apart from the enable, so that ``bmp_ready`` passes
one mux. A trial with the carries of four-bit groups kept apart gave no
gain and was dropped.

Run times
---------

On this machine at 14 threads: the comparison and plan 20 s, the stage
11 s of its own reckoning and about 40 s of wall time with its two routes,
the final views and GDS merge about 25 s. The whole flow of both levels with
the ECO, from an empty build folder, is timed in the release run
(``release-1.3.rst``).

Pictures
--------

``doc/images/eco_top.png`` shows the added cells over the whole top,
``doc/images/eco_east.png`` the stall count in the strip east of the
SRAMs by the bitmap port, and ``doc/images/eco_northwest.png`` the
snapshot word, its copy and the read mux in the register block's corner.

.. image:: ../doc/images/eco_east.png
   :width: 240

.. image:: ../doc/images/eco_northwest.png
   :width: 320

Not run or not shown
--------------------

- The incremental global routes left 1,589 and 248 tracks of overflow
  before their rerouting passes (counted over the reduced capacities of
  the layer adjustments; the start had 990), and the router does not
  print what was left after them. The detailed route closed with no
  violation, and antennas are clean.
- Chain lengths changed (chains 11, 12, 27, 31 and 32), so test patterns
  must be generated again; no ATPG was run.
- The stage's placement of new gates is by rule, not by a placer, and its
  pictures were read by eye only.
