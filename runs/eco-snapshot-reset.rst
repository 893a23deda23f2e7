Metal-only ECO: snapshot load held in compute reset (eco-a)
============================================================

Revision C of the specification closes review finding B2: ``apb_bridge``
never loads the status snapshot while the compute reset is asserted, so a
copy that the register block still makes with the old acknowledge takes the
words of the last load edge. We put it into release 1.4's routed top as a
metal-only ECO on a spare cell that release 1.4 already placed. Run eco-a is
the whole sign-off run of the ECO'd top (``make signoff
SIGNOFF_FLAGS=--record THREADS=14`` on commit ``f5f0b77``), and tile-v that
of release 1.4's tile, unchanged.

The failing test on release 1.4
-------------------------------

``rtl/`` and ``tb/`` stay release 1.4's. The RTL change
(``eco/revision_c.patch``, one line of ``apb_bridge``) and the testbench
change (``eco/revision_c_tb.patch``, which only adds) are applied by make to
copies in ``build/revision_c``. The test patch adds the top bench run
``snapshot_reset``, which puts traffic through, keeps the counts standing,
and sweeps ``rst_n`` at its minimum length (80 ns) across every ``clk``
cycle of one handshake round, alone and with ``apb_rst_n`` in five orders,
reading every count register back to back. It also adds a unit bench of
``apb_bridge`` and ``apb_regs`` that watches the 113 snapshot bits between
each load edge and its copy edge (552 resets over five clock phases). On
release 1.4's RTL both fail::

    BENCH FAIL [19673.300 ns, cycle 2754]: rst_n alone, offset 2: RECORD_COUNT reads 0x00000000, expected 0x00000003 (the last snapshot before the reset), setup phase ended 117.0 ns after rst_n fell
    BENCH FAIL [1517.685 ns]: rst_n alone, clock phase 0, offset 2: RECORD_COUNT changed from 0x00000013 to 0x00000000 7.152 ns after the load edge, before the copy (rst_n 0, apb_rst_n 1)
    FATAL: build/revision_c/tb/snapshot_reset_tb.sv:456: BENCH FAIL: 545 changes of the snapshot between a load edge and its copy

On revision C both pass (``BENCH PASS``; the unit bench reports 552 resets,
2,174 load edges and 2,026 copy edges), and every run of release 1.4's bench
passes unchanged. ``make snapshot-check`` runs the unit bench on revision C,
and ``make snapshot-check-release-1.4`` passes only when it fails on release
1.4 with such a change. In zero-delay simulation the bad copy on release 1.4
is all zeros, not a mix, so only the ``rst_n``-first orders fail there (4 of
20 offsets in the top bench).

The fix
-------

In the routed top, one ``sg13g2_nand2b_1`` (``_15969_``) makes the snapshot
load from the acknowledge and the request as seen in ``clk``, and drives the
113 snapshot muxes in both polarities through the repair's buffers. The ECO
puts a spare AND gate in front of its request input:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
   * - Spare used
     - ``spare_u_bridge_and2_1_1`` (``sg13g2_and2_1``), cluster
       ``u_bridge``, at (425.28, 1738.80) um, 2.4 um from the load gate
   * - Its inputs
     - A: ``u_bridge.u_status_sync.sync_out`` (request as seen in ``clk``);
       B: ``reset_tree_1_root_net`` (compute reset)
   * - Its output
     - new net ``eco_snapshot_request`` to ``_15969_/B``
   * - Nets changed
     - 4: the three above and the spare's tie-low net
       ``spare_u_bridge_low_6``, which loses the spare's A and B
   * - Spares left
     - 878 logic spares of 879 (26 of 27 in cluster ``u_bridge``, with
       ``spare_u_bridge_and2_1_0`` the other AND gate), and every spare
       flop

The review of the change (``doc/design_review.rst``, *Revision C review*)
moved the reset input from the leaf that resets ``status_ack`` to the reset
tree's root net. That leaf, and the net above it, already drive the fanout
limit of 8, and through the leaf the new release path missed setup by
0.11 ns at the slow corner on our first trial. The stage walks up the
acknowledge flop's reset tree to the first net with room for a load, and the
root net (6 loads, 7 now) also carries the reset 0.7 ns earlier.

Stage
-----

The stage (``make eco-top``) runs after the final stage of release 1.4's
top:

1. ``make start-check`` compares both rebuilt final DEFs with release 1.4's
   checksums (``runs/release-1.4.md5``, written by ``make
   start-checksum``). ``make start-check-bad`` moves one cell by one
   database unit and sees the check fail.
2. ``flow/eco/snapshot_reset.tcl`` finds the load gate, the reset net and
   the nearest spare by query, disconnects the spare's tie inputs,
   reconnects the three pins, and removes the wires of the request and tie
   nets.
3. ``flow/eco/route_held.tcl`` routes the changed nets alone, in a scratch
   session from the edited DEF: every other net within 40 um of the changed
   pins is made special with its wires as fixed special wires, the reset
   net is routed as a branch from its pin nearest the spare, and routing is
   held to Metal2 and Metal3. On the first trial, without held wires, the
   router moved 168 neighbouring nets, Metal5 among them.
4. ``flow/eco/splice.py`` puts that wiring into the edited DEF, leaving out
   what the reset net's old wires already cover.
5. ``flow/eco/check.tcl`` reads the result back and finds 0 opens, 0
   router violations and 0 antenna violations, and times the paths through
   the spare. It stopped the stage twice on the way: the first splice laid
   the reset branch's via again on the old one (3 wiring faults and 5
   router violations, all on the reset net), and the second overlapped an
   old Metal2 segment (1 and 1). The splice now leaves out new paths that
   equal old ones and cuts new straight paths where old ones cover them.

Wire by layer (``build/palmira_rast_eco/reports/14_metal_eco_wires.txt``)::

    nets_changed 4
    Metal2     removed     7.46 um  added    76.53 um  net   +69.06 um
    Metal3     removed    36.42 um  added   124.68 um  net   +88.26 um
    Via1       removed     4.00  added     5.00  net    +1.00
    Via2       removed     5.00  added     8.00  net    +3.00

The masks that differ from release 1.4 are Metal1 (via landings), Via1,
Metal2, Via2 and Metal3, all in the north-west corner. Every base layer, and
every layer from Via3 up, is release 1.4's. The picture
(``doc/images/eco_snapshot_reset.png``) shows the four nets over the cells,
with the spare cluster selected; the reset branch runs about 170 um from
``reset_tree_1_51/A`` to the spare.

Sign-off
--------

``signoff/palmira_rast_eco.toml`` signs off the ECO'd top against revision
C resynthesized, with release 1.4's final DEF as the frozen start. From
eco-a::

    PASS  frozen       15 of 15 items passed, 234 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  rtl          7 of 7 items passed, 520 s
    PASS  gatesim      22 of 22 items passed, 282 s
    PASS  mutants      2 of 2 items passed, 475 s
    PASS  lvs          11 of 11 items passed, 730 s
    PASS  drc          3 of 3 items passed, 771 s
    SIGNOFF PASS palmira_rast_eco: 31 passed; not applicable: rebuilt, faults, record
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

Gate simulation runs all eleven bench runs, ``snapshot_reset`` among them,
on the ECO'd final netlist from three random starts and from all ones.

Before and after
----------------

Sign-off slack of the top alone (release 1.4: top-rel14), in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.4
     - Setup 1.5
     - Hold 1.4
     - Hold 1.5
   * - func, slow
     - +0.272
     - +0.272
     - +0.335
     - +0.335
   * - func, fast
     - +2.126
     - +2.126
     - +0.089
     - +0.089
   * - shift, slow
     - +2.326
     - +0.818
     - +0.335
     - +0.335
   * - shift, fast
     - +2.817
     - +2.817
     - +0.089
     - +0.089

Flat timing across the hierarchy (``make flat-timing``) gives the same
func figures as release 1.4 (setup +0.075 ns slow, hold +0.066 ns fast).
In ``shift`` the worst setup is now the new path, from the ``rst_n`` port
through the bypass mux, the root buffer and the spare to
``u_bridge.status_record_count[29]``: +0.591 ns against the 7.142 ns bound
of the reset paths (release 1.4: +2.780 ns on another reset path). In
``func`` the release path from ``u_reset_sync.released`` through the spare
meets setup by +0.59 ns (slow) and hold by +0.37 ns (fast) on the ECO
stage's own extraction (``14_metal_eco_request_setup.txt`` and
``_hold.txt``); it is not among the sign-off run's worst paths.

Power on the workload: 138.67 mW (eco-a) against 139.33 mW (top-ao), and
138.50 mW against 139.16 mW by group, with the clock network at 23.99 mW
against 24.13 mW. The logic did not change that much: with the patched
bench the workload run takes 10,076 cycles against 9,962 with release
1.4's bench on the same RTL (trial eco-try1), so the added processes move
the bench's random draws and with them the activity. The segment rate
stays 0.9874. Hold buffers (952), clock latency and skew, the IR-drop sum
and the LEF pins are release 1.4's figures.

What is not checked
-------------------

- A compute reset asserted close to a load edge: the review found that no
  edge can both raise the acknowledge and take a changed snapshot word, by
  a margin of 0.14 ns (slow) and 0.07 ns (fast) measured on the trial
  route. No constraint or check holds that margin.
- The formal proofs and the first-command checker (``make proofs``, ``make
  check-feeder_start``) read release 1.4's RTL and bench. The stall count
  that one proof covers is unchanged in revision C.
- Test patterns were not generated for the changed logic.
