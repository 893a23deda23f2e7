Top east column: width and SRAM side
====================================

The east column holds one SRAM pair for each tile row, with merge slice k
in the 90 um channel between bank 1 (N) and bank 0 (FS). The floorplan
section of the specification gives the column about 760 um.

Findings (top-a)
----------------

The first top placement missed setup by 7.77 ns. The worst path ran
between merge-slice registers over long wires::

    Startpoint: u_merge2.result_data[1]$_DFFE_PP_
    Endpoint: u_merge2.result_data[3]$_DFFE_PP_
       2.50    3.57 v _21031_/Y (sg13g2_inv_16)
       2.03   10.93 v remap17037/X (sg13g2_or2_2)
              -7.77   slack (VIOLATED)

The merge slices' registers were spread from x = 500 um (the west region)
to x = 3,990 um. A synthesis of ``merge_slice`` alone gives 1,977 cells
and 48,800 um2 of logic besides its two SRAMs, about 60,000 um2 once its
752 flops are scan flops. The channel holds 19 rows of 703 um after the
8 um macro halos, about 50,000 um2, so a slice does not fit in it, and the
placer pushed the rest out of the east column.

Fix
---

- The east column is 880 um wide. The 152 um strip that this leaves east
  of the SRAMs takes what the channels cannot hold.
- The SRAMs stand against the tile column (16.32 um, the two halos), and
  the strip lies along the east edge, beside the ``bmp_data`` pins and the
  handshake pins in the middle. With the strip west of the SRAMs (top-c)
  the path from ``bmp_ready`` to the drain's credit counter missed by
  4.1 ns, because the drain sat 800 um from its pin.
- Detailed placement mends slews and loads again after legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - East column
     - Strip
     - WNS (ns)
     - TNS (ns)
   * - top-a
     - 760 um
     - none
     - -7.770
     - -204.8
   * - top-c
     - 880 um
     - west of the SRAMs
     - -4.126
     - -10.160
   * - top-d
     - 880 um
     - east of the SRAMs
     - -2.152
     - -24.290

Run top-b tried fences on the named flops of the merge slices. The placer
keeps every other cell out of a fence, so the slices' gates stayed outside
while their flops stood inside, and setup missed by 106.6 ns. Fences now
hold whole units only, and only during global placement
(``top-placement-guides.rst``).

Left open
---------

The wider column makes the top 4,147.20 um wide. The east column's rows
are 61 % full (top-g), and routing of the channels, where both SRAMs'
pins meet the slice, has not been tried.
