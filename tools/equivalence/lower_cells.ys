read_verilog -icells @REFERENCE@
read_verilog -lib @BOXES@
read_liberty -lib @LIBERTY@
hierarchy -top rgn_top
techmap
rename -wire t:$_DFF_*
opt_clean -purge
setundef -zero
write_verilog -noattr -noexpr @OUT@
