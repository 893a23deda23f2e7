Top RTL check (top-ac to top-ad)
================================

The sign-off rtl check of top-ac reported 2,656 of 7,941 registers and the
queue SRAM's ``B_MEN`` and ``B_REN`` as differing from the RTL, while the
equivalence check against the synthesized netlist, gate simulation and the
power run passed::

    FAIL  rtl          4 of 6 items passed, 403 s
            fail registers: 2656 of 7941 registers' next states differ from the RTL
            fail macros: 2 of 3528 macro inputs differ from the RTL:
              u_queue.u_ram.u_macro/B_MEN, u_queue.u_ram.u_macro/B_REN

Diagnosis
---------

The steps below were taken in order.

1. The same check on the floorplan DEF of the synthesized netlist (a trial
   configuration, ``--only rtl``) failed in the same way, so the layout
   stages were not the cause.
2. The equivalence tool proved the synthesized top equal to its RTL
   (tiles and SRAMs as boxes, both clocks, control rule off): ``EQUIVALENT``,
   with registers free and not paired one to one. Synthesis therefore keeps
   the function, and the difference lies in how the check pairs registers.
3. The cone of ``B_REN`` in the netlist reads ``u_queue.stored``,
   ``read_high``, ``reserved[1]``, the queue's output entries and, through
   ``queue_ready``, the decoder, the reciprocal pipeline and the trapezoid
   FIFO count. Nothing in it is undriven or unknown, and the synthesis log
   has no warning about undefined values.
4. The reference that the equivalence tool writes lists ten memories in the
   RTL: ``entry`` of the record queue and the nine stage arrays
   ``stage_valid`` to ``stage_data`` of the slope reciprocal. All ten are
   unpacked arrays. The check reads them as memories and maps them to
   registers of generated names, which it cannot pair with the netlist's
   named flops. None of the 2,656 points is one of these registers, but
   every differing register and both SRAM pins lie downstream of them: the
   queue's output entries feed ``queue_ready`` and hence ``B_REN``, and the
   reciprocal stages feed the FIFO, the feeder and the status. The drain
   and the merge slices, which have no unpacked arrays, passed.

Fix
---

The ten arrays are now packed (``logic [1:0][63:0] entry`` and
``logic [LAST:0][W-1:0] stage_*``). The function is unchanged, since every
access uses a constant or a one-bit index. The same trial configuration on
the new synthesized netlist then passed the check::

    FAIL  rtl          7 of 8 items passed, 171 s
            fail pending/*: nothing fails under the pending row palmira_rast:rtl: remove the row
            note: not a full proof: 92 of 27526 compare points rest on 20000 random cycles

The only failure left was the pending row itself, which has been removed.
The 92 points that rest on random runs are feeder registers behind the
reciprocal's divider (``u_feeder.setup_left_final`` and similar). No
``[[retimed]]`` entry is needed.

.. list-table::
   :header-rows: 1

   * - Check
     - top-ac (unpacked arrays)
     - Trial on the new synthesis
   * - rtl registers
     - 2,656 of 7,941 differ
     - all proved or held by random runs (92 points)
   * - rtl macros
     - ``B_MEN``, ``B_REN`` differ
     - pass
   * - Check time
     - 403 s
     - 171 s
