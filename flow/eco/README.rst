Functional ECO
==============

These scripts put a change of the RTL into a routed top without a new
layout. Release 1.3 used them to add revision B (``BMP_STALLS``) to release
1.2's routed top (``runs/eco-bmp-stalls.rst``). Release 1.4 and later lay out
both levels from ``rtl/``, so the build no longer runs them.

- ``diff.py`` compares the routed netlist with the resynthesized one by
  proven function and writes the plan: new and changed registers with their
  cones, and the gates that the change leaves dead.
- ``plan_tcl.py`` turns the plan into the Tcl that the patch sources.
- ``patch.tcl`` copies the cones into the routed database, sweeps the dead
  gates, places the new cells by rule next to their neighbours, stitches new
  flops into the chains of their clock, repairs the patch alone and routes
  the changed nets (settings in ``flow/settings/palmira_rast/eco.tcl``).
- ``picture.tcl`` draws the added cells.
- ``scripts/frozen_except.py`` writes the names that the sign-off comparison
  with the start may find changed.

How the next change is made
---------------------------

The next functional change comes as a patch in ``eco/`` at the project's
root. Make applies it to a copy of ``rtl/`` in the build folder and
synthesizes that copy, and the ECO stage puts the result into the routed
database of the released layout (stage ``13_eco``). ``rtl/`` and the
released layout's scripts and settings stay as they are, so the released
layout rebuilds bit for bit as the ECO's start, and a start check compares
its DEF with the release's checksum. The sign-off configuration of the ECO'd
top then gets a ``[frozen]`` table with that start and a generated list of
the names that may change, as in release 1.3's commit ``88e564c``.

The Makefile rules of release 1.3 (``REVISIONS``, ``FUNCTIONAL ECO`` and
``START CHECK``) show the wiring. They went out of the build with release
1.4, together with the restore of revision A.

Metal-only ECO
--------------

Release 1.5 puts revision C into release 1.4's routed top without a cell
added, removed, moved or resized (``runs/eco-snapshot-reset.rst``). The
stage ``14_metal_eco`` (``eco.mk``) runs after release 1.4's final stage:

- ``snapshot_reset.tcl`` finds the snapshot load gate, the compute reset
  and the nearest tied spare AND gate by query, and reconnects the spare's
  pins (settings in ``flow/settings/palmira_rast/metal_eco.tcl``);
- ``route_held.tcl`` routes the changed nets alone in a scratch session
  from the edited DEF, with every other wire near them held as fixed
  special wiring, on Metal2 and Metal3;
- ``splice.py`` puts that wiring into the edited DEF, and ``check.tcl``
  reads the result back, checks opens, router violations and antennas, and
  times the paths through the spare;
- ``wire_report.py`` gives the wire removed and added by net and layer, and
  ``metal_picture.tcl`` draws the changed nets.

A later metal-only change follows the same steps with a script of its own
in place of ``snapshot_reset.tcl``, which writes the route list that the
other steps read.
