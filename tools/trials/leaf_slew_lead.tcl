# trial on release 2.4: the top's leaves aim at 150 ps at slow, and the macros ask for 0.45 ns of
# lead, as the partition's do
lappend tree_options -max_slew 0.15
set_clock_latency -0.45 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "name =~ *_CLK"]
