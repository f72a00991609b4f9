set level $::env(LEVEL)
set build build/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

source flow/$level/setup.tcl

# corners of the kit
set corner_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_suffix [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# libraries and abstracts
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $sram_suffix $corner].lib
}
foreach block $blocks {
  read_lef build/$block/views/$block.lef
  read_liberty build/$block/views/${block}_$corner.lib
}
