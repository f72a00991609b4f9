set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source flow/$level/setup.tcl

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
foreach block $blocks {
  read_lef $root/$block/views/$block.lef
}
read_def $::env(DEF)

gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 500.0}] $::env(PICTURE)
