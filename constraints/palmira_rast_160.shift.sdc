# SPEED GRADE
# The 160 MHz grade runs clk at 6.25 ns; palmira_rast.shift.sdc gives the
# 140 MHz grade's 7.142 ns. The crossing bound of the common constraints is
# one such period in every mode.
set compute_period 6.25

source [file join [file dirname [info script]] palmira_rast.shift_mode.sdc]
