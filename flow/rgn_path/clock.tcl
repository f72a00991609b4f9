# the tree will clock the macros ahead of their read registers, which sit at
# the data pins; until it is built the lead stands as ideal latency
set sram_lead 0.30
set_clock_latency -$sram_lead [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "name =~ *_CLK"]
