source flow/rgn_path/release_2_0.tcl

# the macros' reset branch: its buffer stands in the first row, this far west of the pin, so that
# its input wire stays short
set macro_reset_offset 2.88

# an input whose first cell stands farther than this from its pin gets a buffer at the pin
set port_buffer_reach 100.0
set port_buffer_cell sg13g2_buf_4
