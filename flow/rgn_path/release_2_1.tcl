source flow/rgn_path/release_2_0.tcl

# the macros' reset branch: its buffer stands in the first row, this far west of the pin, so that
# its input wire stays short
set macro_reset_offset 2.88
