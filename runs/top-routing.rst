Top clock tree and routing
==========================

The top is routed by the same four stages as the tile (``tile-routing.rst``),
on the routed tile's abstract. Two things differ at the top:

- The SRAM clock pins (``A_CLK``, ``B_CLK``) are taken off the clock before
  the tree is built, because the tree builder balances macros on a tree of
  their own. After the tree each pin joins the nearest leaf net of the
  register tree that has room under the fanout limit. In top-y 16 of the
  18 pins joined a leaf within 15 to 36 um, and two of the queue SRAM's
  pins one 145 um and 198 um away.
- Before global routing, every input of the four tiles and every gate that
  a tile output drives gets an ``sg13g2_antennanp`` beside it (968 diodes),
  because the tile's abstract carries no antenna values.

Global routing offers 0.65 less of Metal2, 0.5 less of Metal3 and 0.15
less of Metal4 and Metal5. The tiles' insertion delay, which their timing
views give, is allowed for by the tree builder.

DEF for the sign-off command (all runs)
---------------------------------------

The top's placed DEF could not be read by the sign-off command. The flow
read the kit's technology LEF (``libs.ref/sg13g2_stdcell/lef``), which
names the TopMetal via rules ``viaTop1Array`` and ``viaTop2Array``, and
the grid's vias in the DEF named those rules::

    - via5_6_2500_440_1_2_840_840 + VIARULE viaTop1Array + CUTSIZE 420 420 ...

The sign-off command reads the platform's technology LEF, in which the
same rules are ``viagen56`` and ``viagen67``, with other enclosures, a
TopMetal1 pitch of 2.28 um instead of 3.28 um and no spacing table on
TopMetal1. The flow now reads the platform's technology and cell LEFs
(``TECH_LEF`` and ``STDCELL_LEF`` in the Makefile), so that the layout is
made with the rules that it is judged by. Both levels were rebuilt from the
floorplan with them. The top's routing, antenna and clock groups then read
``build/palmira_rast/final.def``. The track pitch of TopMetal1 in
``flow/floorplan/tracks.tcl`` already followed the platform's 2.28 um.

Unread inputs after the tree (top-u)
------------------------------------

The first clock tree stage stopped in the constraint check::

    Warning: There are 26 unconstrained endpoints.
      apb_paddr[0]
      ...
    Error: tree.tcl, 111 constraints: check_setup found gaps

These are the unread APB inputs that the sign-off configuration lists as
allowed. Once the port budgets count from a register of the tree, the timer
lists an input that drives nothing as an endpoint. The check now leaves out
input ports with no load and counts them in its message.

Via cells in the GDS (top-w)
----------------------------

The first merge of the top stopped::

    merge: top palmira_rast, 268 cells, 0 empty, 6 renamed
    merge: cells without a layout or with a second name: VIA_Via1_s$1 VIA_Via3_XX$1 ...

The tile's GDS holds its own via cells, and the top's DEF makes cells of
the same names. Only via cells may now take a second name, and every other
cell must still keep its own.

Port buffers (top-x)
--------------------

The sign-off quick groups passed every item but one::

    fail port_buffers: 57 ports meet logic with no buffer or pad between:
      apb_irq, apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3] and 52 more

The top's placement had no port buffers, because the constraints give each
port its driver and load. The sign-off command asks for a buffer or pad at
every port that switches, so the top's detailed placement now puts an
``sg13g2_buf_4`` at every port, as the tile does (122 input and 199 output
buffers in top-y).

Slew margin at the top (top-y)
------------------------------

With the port buffers in place one pin was over the slew limit::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst remap18187/B 1.032 ns (at most 1)

The net runs 510 um from ``load_slew5990`` (``sg13g2_buf_2``) in the west
region, and the flow read 0.830 ns at that pin, just under the ECO's limit
of 0.85 ns. On this net the sign-off extraction is 24 % slower than the
flow's, against the 11 % that the tile's limit allows for. The top's ECO
now works to 0.75 ns (top-z), where it resized the drivers of six nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-v
     - top-w
     - top-x
     - top-y
     - top-z
   * - Tile views
     - tile-h, then tile-i
     - tile-i
     - tile-j
     - tile-j
     - tile-j
   * - Flow WNS, hold (ns)
     - +0.125, +0.114
     - +0.068, +0.100
     - +0.047, +0.111
     - +0.163, +0.103
     - +0.163, +0.103
   * - Cells, area (um2)
     - 46,288, 859,730
     - 46,380, 870,377
     - 44,374, 855,334
     - 46,175, 870,446
     - 46,175, 870,453
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Sign-off setup, hold (ns)
     - not run
     - not run
     - +0.207, +0.117
     - +0.296, +0.117
     - +0.296, +0.117
   * - Sign-off fault
     - not run
     - not run
     - 57 ports without a buffer
     - 1 slew pin
     - none

In top-v the tile's stages ran again while the top went through its
clock tree and global route, so that its later stages read the new views.
Its figures are only a guide.

The stages of top-y (top-z differs only in its ECO):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Cells
     - Utilization
   * - 8_row_clones
     - +0.685
     - -0.438 (ideal clocks)
     - 38,682
     - 39.0 %
   * - 9_cts
     - +0.065
     - +0.093
     - 40,715
     - 40.4 %
   * - 10_route_global
     - +0.142
     - +0.100
     - 42,950
     - 41.2 %
   * - 11_route_detail
     - +0.163
     - +0.092
     - 42,950
     - 41.2 %
   * - 12_eco
     - +0.163
     - +0.103
     - 46,175
     - 42.3 %

Hold repair added 1,490 buffers after the tree, 1,150 at global route and
3,225 in the ECO, about 5,900 in all, against the budget of about 100 a
macro for the SRAM inputs alone. The detailed route began with 1,691
violations and closed in nine iterations.

Global route
------------

Global routing of the top never ends without overflow against the reduced
capacity. In top-y::

    [INFO GRT-9010] 530 gcell edges exceed the adjusted capacity by 1706 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (777.6, 1555.2) (806.4, 1584.0) um: 142% of what detailed routing can fill; 0.2% of the die is above 100%.

Every such edge still has free tracks, and the detailed route closed with
no violation in every run, so detailed routing was started on it. The
tightest place is the west edge of tile 3 (x = 780 um), where the feeder's
row commands, the diodes and the tile's input pins meet.

Sign-off quick groups (top-z)
-----------------------------

``signoff run signoff/palmira_rast.toml --only
slack,electrical,clocks,routing,antenna`` read the top's final DEF and
passed every item of the five groups but the rows of ``signoff/pending``::

    FAIL  electrical   19 of 20 items passed, 64 s
            fail pending/*: nothing fails under the pending row palmira_rast:electrical: remove the row
    figures: wire_length_um=2.4063e+06 period_ns=7.142 setup_slack_ns=0.29607 hold_slack_ns=0.1171

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-x
     - top-z
   * - Setup slack, slow, typical, fast (ns)
     - +0.207, +1.397, +2.071
     - +0.296, +1.441, +2.084
   * - Hold slack, slow, typical, fast (ns)
     - +0.315, +0.205, +0.117
     - +0.321, +0.212, +0.117
   * - clk latency, slow (ns)
     - 6.79
     - 7.16
   * - Clock skew, port skew (ns)
     - 0.285, 0.165
     - 0.241, 0.098
   * - Worst slew, slow (ns)
     - not read
     - 0.849
   * - Wire length, vias
     - 2,363,212 um, 337,909
     - 2,406,301 um, 346,636
   * - Router violations
     - 0
     - 0

Left open
---------

- The clock tree of ``clk`` is long. The builder reports a latency of
  4.37 to 7.28 ns in up to 55 levels (2,343 buffers in top-y), and the
  sign-off command 7.16 ns at the slow corner in top-z. In top-x the tile
  pins were reached through a trunk of 30 buffers, 4.1 ns at the slow corner,
  where the wire alone needs about 1 ns, and the tiles add their own
  2.8 ns. The cause has not been found. The chip must allow for this
  insertion delay, and hold repair pays for the variation on it.
- The hold repair adds about 5,900 buffers at the top. Which endpoints
  take them has not been broken down.
- The ``signoff/pending`` rows of the quick groups of ``palmira_rast``
  fail only because nothing under them fails. The top's whole sign-off
  run, with its DRC, LVS, power and IR drop, has not been made.
