# SPEED GRADE
# The 140 MHz grade runs clk at 7.142 ns; palmira_rast_160.func.sdc gives the
# 160 MHz grade's 6.25 ns. The crossing bound of the common constraints is
# one such period in every mode.
set compute_period 7.142

source [file join [file dirname [info script]] palmira_rast.func_mode.sdc]
