# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/palmira_rast/cts.tcl

# The SRAMs' read access (5.57 ns at the slow corner with the derate) left
# the registers behind A_DOUT 0.077 ns short at 6.25 ns in the baseline,
# where the macro was clocked 0.34 ns after them. Their clock pins hang two
# buffers above their leaf (flow/cts/tree.tcl), some 0.3 ns earlier, which
# also eases hold at their inputs.
set macro_clock_lift 2
