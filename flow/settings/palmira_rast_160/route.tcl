# The 160 MHz grade takes the 140 MHz grade's settings.
source flow/settings/palmira_rast/route.tcl

# Flat timing on the sign-off extraction and the kit's Liberty reads the
# top's paths slower and its shortest paths faster than the stage does: the
# feeder's path from the trapezoid FIFO at +0.021 ns where the stage saw
# +0.127 ns, and a scan path inside u_merge2 at +0.002 ns of hold at the
# fast corner against +0.031 ns (trial fp-f). The repairs on the routes
# therefore work to wider margins.
set setup_margin 0.2    ;# ns
set hold_margin  0.07   ;# ns
