# The feeder's output registers hold one copy of the row setup for each
# tile, each next to its tile's command pins.
set clone_patterns {u_feeder.g_tile*}

# A register is cloned when its worst path slack is under the margin that
# the clock tree and routing will take, or when it drives more loads than
# the fanout rule allows.
set clone_slack  0.25   ;# ns
set clone_loads  16
set clone_listed 40     ;# registers listed in the record besides the clones
