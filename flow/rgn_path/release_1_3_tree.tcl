# clock trees of release 1.3

# inverters only: a buffer draws about three times the internal power of an inverter of equal
# drive at typical (sg13g2_buf_8 11.3 uW, sg13g2_inv_8 3.3 uW in release 1.2's tree)
set clock_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# a leaf takes up to the fanout limit of 8 from within 150 um; within 60 um the registers'
# spacing held release 1.2's leaves to 3.6 sinks each
set clock_cluster_size 8
set clock_cluster_diameter 150

# leaves aim at 150 ps at slow, which came to 90 ps at typical against the limit of 150 ps there
set clock_max_slew 0.15
set clock_max_skew 0.15
