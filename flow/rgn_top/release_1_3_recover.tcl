# sizing recovery on the routed layout

# the partition's margin: 0.05 ns above the 0.10 ns that the release keeps at slow, for the
# rewiring and extraction after the resizing
set recover_setup_margin 0.15

# a smaller cell's edges stay under the slew that post-route repair aims at (60% of 1.0 ns)
set recover_slew_aim 0.6
