# Target density a little above the 58 % utilization, so that the placer
# leaves room for the repair buffers.
set place_density 0.64
set place_options {-timing_driven}
