# HOLD REPAIR
# The place-and-route tool's hold repair also pads ends that already meet
# the margin, to keep slack in hand. Only the ends that miss it are padded.
lappend hold_repair_options -hold_missed_only
