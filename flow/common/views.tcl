source flow/common/setup.tcl
read_db $build/final/$design.odb

# the views leave the port drivers to the level above
rename set_driving_cell set_driving_cell_of_level
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_level set_driving_cell
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
read_spef $build/final/${design}_$corner.spef

# the timing model of a mode other than func carries the mode in its name
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
file mkdir $build/views
set view ${design}_[expr {$mode eq "func" ? "" : "${mode}_"}][dict get $corner_suffix $corner]
write_timing_model -library_name $view $build/views/$view.lib

# the abstract closes every signal layer over the block
if {$corner eq "slow" && $mode eq "func"} {
  # port budgets as the timer holds them, one port a line, for the pin order
  write_sdc -no_timestamp $build/views/${design}_resolved.sdc

  set lef $build/views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # keep-out: every box that the floorplan obstructs on all routing layers
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set routing_layers [llength [lsearch -all [lmap layer [$tech getLayers] {$layer getType}] ROUTING]]
  set layers_over [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    dict lappend layers_over $rect [[$box getTechLayer] getName]
  }
  set keepouts [dict keys [dict filter $layers_over script {rect layers} {
    expr {[llength [lsort -unique $layers]] == $routing_layers}
  }]]

  # the writer merges routing obstructions into the closed layers and drops cut ones, so the
  # keep-out goes into the abstract afterwards, on every routing and cut layer, for the chip to see
  if {[llength $keepouts]} {
    set obstructions "  OBS\n"
    foreach layer [$tech getLayers] {
      if {[$layer getType] in {ROUTING CUT}} {
        append obstructions "    LAYER [$layer getName] ;\n"
        foreach rect $keepouts {
          append obstructions "     RECT  [join $rect] ;\n"
        }
      }
    }
    set file [open $lef]
    set text [read $file]
    close $file
    if {[regexp -all {\n  OBS\n} $text] != 1} {
      error "views: no single OBS section in $lef"
    }
    set file [open $lef w]
    puts -nonewline $file [string map [list "\n  OBS\n" "\n$obstructions"] $text]
    close $file
    puts "views: keep-out [join $keepouts {, }] in the abstract's OBS"
  }
}
