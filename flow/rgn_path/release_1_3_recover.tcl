# sizing recovery on the routed layout

# setup stays 0.10 ns above the 0.10 ns that the release keeps at slow: rewiring the resized pins
# and extracting again took the partition's worst path from 0.150 to 0.118 ns on release 1.0's
# netlist and from 0.152 to 0.103 ns on release 1.3's, and flat timing reads a little less again
set recover_setup_margin 0.20

# a smaller cell's edges stay under the slew that post-route repair aims at (60% of 1.0 ns)
set recover_slew_aim 0.6
