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

# the inverter tree keeps less of the macros' lead than asked: with 0.30 ns asked, the reads of
# u_ctx_est_prev got 0.17 ns and missed the SRAM margin of 0.325 ns by 0.105 ns, so more is asked
set sram_lead 0.45
set_clock_latency -$sram_lead [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "name =~ *_CLK"]
