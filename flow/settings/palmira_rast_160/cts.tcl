# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/palmira_rast/cts.tcl

# The SRAMs' read access (5.57 ns at the slow corner with the derate) left
# the registers behind A_DOUT 0.077 ns short at 6.25 ns in the baseline,
# where the macro was clocked 0.34 ns after them. Each SRAM clock pin whose
# read data reaches registers gets a buffer of its own, driven from the net
# three stages above those registers' leaf (flow/cts/tree.tcl), which
# clocks the macro about two stages, some 0.3 ns, ahead of them. Hanging
# the pins on nets two stages up without a buffer (top160-a)
# loaded those nets with the pins' wires: the queue SRAM stayed 0.17 ns
# behind its registers and the registers spread over 0.295 ns.
set macro_clock_lift   3
set macro_clock_buffer sg13g2_buf_8
