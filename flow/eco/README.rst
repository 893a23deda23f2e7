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
