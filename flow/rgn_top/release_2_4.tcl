# release 2.4 is laid out with release 2.3's settings
source flow/rgn_top/release_2_3.tcl

# clock trees: the tree builder aims each partition's registers this much after the top's own,
# counting the partition's insertion delay from its view. The partitions' registers are the
# latest target of the top's tree, so the top's registers wait for them in the trunk, which runs
# at the full clock rate, and the larger the offset, the less they wait. At 0.24 ns they come at
# their own latency; in flat timing the partitions' registers then arrive 0.07 ns after the top's
# at slow and 0.08 ns at fast, all registers of both levels within 0.307 ns at slow (record
# "Release 2.4", Clock tree)
set partition_clock_offset_2_4 0.24
