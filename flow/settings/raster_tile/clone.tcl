# The stage-1 input registers take the row setup from the feeder and fan it
# out to both edge units and every lane.
set clone_patterns {stage1_*}

# A register is cloned when its worst path slack is under the margin that
# the clock tree and routing will take, or when it drives more loads than
# the fanout rule allows.
set clone_slack  0.25   ;# ns
set clone_loads  16
set clone_listed 40     ;# registers listed in the record besides the clones
