source flow/common/setup.tcl
set stage $::env(STAGE)
set out $::env(OUT)

# a fresh database from the DEF keeps the technology LEF's resistances, which
# the wire values of the earlier stages overwrite in their databases
read_def $build/$stage/$design.def

# the kit's rules at nominal, then the slow and fast corners as the capacitance
# scaled by 1.12 and 0.88, which is how sign-off reads its maximum and minimum RC
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_typ.spef

set scales [dict create slow 1.12 fast 0.88]
dict for {name scale} $scales {
  set source [open $out/${design}_typ.spef r]
  set target [open $out/${design}_$name.spef w]
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "extraction wrote '$line', not picofarads"
      }
      set line "*C_UNIT $scale PF"
    }
    puts $target $line
  }
  close $source
  close $target
}
