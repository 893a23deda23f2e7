Top sign-off (top-z to top-ac)
==============================

The first whole sign-off run of ``palmira_rast`` (top-z) found three faults
of the flow, each fixed in a run of its own. The third run (top-ac) passes
29 of the 30 checks that apply, and the rtl check stays open.

First run (top-z)
-----------------

::

    structure | drivers | 1 nets with drivers that can fight: scan_out[32]
    crossings | unlisted/func | u_regs.apb_irq (apb_clk) to u_reciprocal.entry_divisor[0] (clk)
    gatesim | final/test=directed | got 0000000082768c180000000000000000 expected 00000000...
    power | run | the workload test=workload fails on the final netlist

The tie-low net that held ``u_reciprocal.entry_divisor[0]`` at its constant
had been the net of ``scan_out[32]`` before the stitch. The stitch gave the
port a net of its own but left the constant under the port's name, so a
netlist written from the DEF joined the two. The stitch now renames the
constant (top-aa).

The equivalence and rtl checks also reported the tiles' ``scan_in`` pins as
changed, because each chain reached its tile through the top's flops. The
chains now enter each tile straight from their input port, as the RTL wires
them, and take the top's flops east of the tile and then west of it, ending
at the output ports on the north edge over the west region (top-ab).

Second run (top-ab)
-------------------

Gate simulation still failed, now on the words of slices 1 and 3, which read
unknown in the simulator. Tracing the unknown back from the bitmap output
register ended at the SRAM's read data. The clock stage had hung the SRAM
clock pins on the nearest leaf of any clock tree with registers, and some
leaves were behind merge-slice clock gates, so those SRAMs were clocked only
while their gate was open. The stage now takes only leaves whose buffers
lead back to the pin's own clock net (top-ac).

Third run (top-ac)
------------------

::

    PASS  gatesim      18 of 18 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  slack        45 of 45 items passed, 86 s
    PASS  power        4 of 4 items passed, 241 s
    PASS  ir           2 of 2 items passed, 330 s
    PASS  lvs          11 of 11 items passed, 469 s
    PASS  drc          3 of 3 items passed, 493 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  rtl          4 of 6 items passed, 403 s
            fail registers: 2656 of 7941 registers' next states differ from the RTL
            fail macros: 2 of 3528 macro inputs differ from the RTL:
              u_queue.u_ram.u_macro/B_MEN, u_queue.u_ram.u_macro/B_REN
    figures: power_mw=130.91 setup_slack_ns=0.26573 hold_slack_ns=0.12233

.. list-table::
   :header-rows: 1

   * - Figure
     - top-z
     - top-ac
   * - Setup, hold at sign-off (ns)
     - +0.296, +0.117
     - +0.266, +0.122
   * - Failed checks
     - gatesim, equiv, rtl, structure, crossings, power, ir
     - rtl
   * - Power on the workload (mW)
     - not run
     - 130.9
   * - Static IR drop, VDD and VSS
     - not run
     - 0.067 %, 0.090 %

The registers that the rtl check reports are every register of the front
units, which the sign-off equivalence check (final against synthesized
netlist) and the gate simulations pass. Repeated with the kit's own SRAM
model in place of the testbench's collision model (a trial configuration,
``--only rtl``), the check reports the same 2,656 registers and the same
two SRAM pins, so the model is not the cause. The synthesized top has not
yet been proved equal to its RTL by the team's equivalence tool, which
would show whether the synthesis or the check is at fault; that is the next
step, and the row stays in ``signoff/pending`` until then. The whole run took 8 minutes 17 seconds at
12 cores.

Fourth run (top-ad)
-------------------

On the packed arrays, the designed clock and reset trees and the split reset bound, with the tile of tile-k (whole run SIGNOFF PASS, 8 min 4 s)::

    PASS  slack        45 of 45 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  gatesim      18 of 18 items passed, 295 s
    PASS  power        4 of 4 items passed, 338 s
    PASS  rtl          7 of 7 items passed, 447 s
    PASS  ir           2 of 2 items passed, 451 s
    PASS  mutants      2 of 2 items passed, 453 s
    PASS  lvs          11 of 11 items passed, 610 s
    PASS  drc          3 of 3 items passed, 634 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS palmira_rast: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup slack +0.015 ns and hold +0.124 ns over all modes and corners, power 154.0 mW on the workload. The whole run took 10 min 39 s at 14 cores.

Fifth run (top-ae)
------------------

On commit 8fd3264: long output nets get strong repeaters led around the
macros, and the clk outputs are repaired to a hold reserve of 0.2 ns
(``runs/flat-timing.rst``), with the tile of tile-l. The run took
10 min 58 s at 14 cores::

    PASS  electrical   19 of 19 items passed, 95 s
    PASS  slack        45 of 45 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  gatesim      18 of 18 items passed, 266 s
    PASS  power        4 of 4 items passed, 334 s
    PASS  mutants      2 of 2 items passed, 444 s
    PASS  rtl          7 of 7 items passed, 452 s
    PASS  ir           2 of 2 items passed, 461 s
    PASS  lvs          11 of 11 items passed, 632 s
    PASS  drc          3 of 3 items passed, 652 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=27761 cell_area_um2=9.0576e+05 wire_length_um=2.6734e+06
      power_mw=154.08 period_ns=7.142 setup_slack_ns=0.30529 hold_slack_ns=0.098124
    SIGNOFF PASS palmira_rast: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup slack rises from +0.015 ns (top-ad) to +0.305 ns, since the scan
chain ends no longer cross the block through small buffers; hold falls
from +0.124 to +0.098 ns. Power is 154.1 mW, cells 46,697 (44,437 in
top-ad). A trial of the same flow with straight repeater chains (top-ae1)
failed the electrical group on one pin: a repeater that the legalizer
had pushed into the channel south of a tile left the router a wire around
the tile, 1.241 ns of slew at the slow corner; the chains now go around
the macros. The five worst setup and hold paths of top-ae over both modes
and all corners (``make worst-paths``)::

    setup: worst 5 of 105 listed paths
      +0.305 ns  func/slow_1p08V_125C  [clk]  u_merge3.clear_done$_DFFE_PN0P_ -> u_bridge.compute_ready$_DFF_PP0_
      +0.372 ns  func/slow_1p08V_125C  [clk]  scan_in[2] -> u_tile0
      +0.404 ns  func/slow_1p08V_125C  [clk]  scan_in[10] -> u_tile1
      +0.438 ns  func/slow_1p08V_125C  [clk]  scan_in[7] -> u_tile0
      +0.445 ns  func/slow_1p08V_125C  [clk]  scan_in[3] -> u_tile0
    hold: worst 5 of 75 listed paths
      +0.098 ns  func/fast_1p32V_m40C  [clk]  u_queue.input_record[63]$_DFFE_PP_ -> u_queue.u_ram.u_macro
      +0.116 ns  func/fast_1p32V_m40C  [clk]  u_merge2.result_data[21]$_DFFE_PP_ -> u_merge2.u_bank1.u_macro
      +0.120 ns  func/fast_1p32V_m40C  [apb_clk]  scan_in[32] -> u_apb_reset_sync.released$_DFF_PN0_
      +0.122 ns  func/fast_1p32V_m40C  [clk]  u_merge2.u_fifo.g_entry[3].value[12]$_DFF_P_ -> u_merge2.u_fifo.g_entry[5].value[21]$_DFF_P_
      +0.123 ns  func/fast_1p32V_m40C  [clk]  u_merge0.u_fifo.g_entry[5].value[18]$_DFF_P_ -> u_merge0.u_fifo.g_entry[3].value[0]$_DFF_P_

The mutant check's survivors are those that ``tb/README.rst`` explains:
8 and 26 of the general draw, 92 and 107 of the control draw. In the
stopped run of the trial layout top-ae1 the check set mutant 8 aside by
rule and drew another, and a mutant that top-ae does not hold survived
there: ``rtl/merge_slice.sv:313``, ``u_merge2.clear_address[4]`` inverted.
It is listed in ``tb/README.rst`` and not yet analysed.
