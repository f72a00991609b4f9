# clock trees of release 1.3

# buffers and inverters as the libraries give them, at release 1.2's leaf settings: the top's
# trunk runs from test_clk's south-edge pin around the partitions, which an inverter-only tree
# could only reach at 2.6 times the slew and load limits, and clusters of 150 um took buffer
# leaves whose internal power cancelled what the shorter wires saved
set clock_cells {}
set clock_max_slew 0
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.15

# in flat timing the partitions' registers arrived 0.31 ns before the top's, which took the
# spread over both levels to 0.457 ns
set partition_clock_offset 0.30
