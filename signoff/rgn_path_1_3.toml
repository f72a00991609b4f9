include = "signoff/rgn_path.limits.toml"
design = "eco/release_2_0/rgn_path.json"
name = "rgn_path_1_3-$variant"

[files]
synth = "build/release_1_3/rgn_path/synth/rgn_path.v"
def = "build/release_1_3/rgn_path/final/rgn_path.def"
gds = "build/release_1_3/rgn_path/final/rgn_path.gds"

# release 1.3 lays out every layer again from its own RTL, and the chip keeps release 1.2's
# partition outline, ports and pins; make macro-compare-1.3 holds the macros to their places
[frozen]
start = "build/release_1_2/rgn_path/final/rgn_path.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "new base layers under release 1.2's outline, ports, pin shapes and pin order"

[[mode]]
name = "func"
sdc = ["sdc/rgn_path_func.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/rgn_path_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rgn_path_shift.sdc"]


# the tests of release 1.3's clock gates, beside the locked testbench
[[extra_bench]]
top = "rgn_gates_tb"
timescale = "1ns/1ps"
files = ["build/release_2_0/src/rtl/rgn_clock_mux.sv", "build/release_2_0/src/rtl/rgn_reset_sync.sv", "build/release_2_0/src/rtl/rgn_rrc_coefficients.sv", "build/release_2_0/src/rtl/rgn_sram_1p.sv", "build/release_2_0/src/rtl/rgn_sync.sv", "build/release_2_0/src/rtl/rgn_top.sv", "build/release_2_0/src/rtl/rgn_top_antenna.sv", "build/release_2_0/src/rtl/rgn_top_bist.sv", "build/release_2_0/src/rtl/rgn_top_canceller.sv", "build/release_2_0/src/rtl/rgn_top_clocks.sv", "build/release_2_0/src/rtl/rgn_top_combiner.sv", "build/release_2_0/src/rtl/rgn_top_crossing.sv", "build/release_2_0/src/rtl/rgn_top_fifo.sv", "build/release_2_0/src/rtl/rgn_top_march.sv", "build/release_2_0/src/rtl/rgn_top_queue.sv", "build/release_2_0/src/rtl/rgn_tie_option.sv", "build/release_2_0/src/rtl/rgn_top_registers.sv", "build/release_2_0/src/rtl/rgn_top_shaping.sv", "build/release_2_0/src/rtl/rgn_top_shaping_channel.sv", "build/release_2_0/src/rtl/rgn_top_splitter.sv", "build/release_2_0/src/rtl/rgn_top_timebase.sv", "tb_gates/rgn_gates_tb.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]
plusargs = ["+test=fill_after_bist +fault=u_ant_bank1:stuck:117:3:1", "+test=traffic_bist", "+test=core_reset_in_bist +fault=u_ant_bank2:stuck:200:17:1", "+test=fabric_reset_in_bist +fault=u_ant_bank3:stuck:7:30:1", "+test=both_resets"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# drivers and loads: a repeater of the top's wire on every input, clocks included,
# and 200 um of wire with its repeater on every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 40

# port budgets, derived from the top's wire lengths in the timing plan
[[timing.port]]
name = "chip_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sym_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "est_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sum_*"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "time_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cfg_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "bist_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "run_ready"
modes = ["func", "bist", "shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# interface fields that the partition ignores
[[allow]]
what = "unread_input"
names = ["chip_data[39]", "chip_data[38]", "sym_data[63]", "sym_data[62]", "est_data[63]", "est_data[62]"]
reason = "the partition bits of the user and context numbers, which the top's splitters have already used"

[[allow]]
what = "unread_input"
names = ["chip_data[26]", "chip_data[25]", "chip_data[24]", "sym_data[54]", "sym_data[53]", "sym_data[52]", "sym_data[51]", "sym_data[50]", "sym_data[49]", "sym_data[48]", "est_data[44]", "est_data[43]", "est_data[42]", "est_data[41]", "est_data[40]", "est_data[39]", "est_data[38]", "est_data[37]", "est_data[36]", "est_data[35]", "est_data[34]", "est_data[33]", "est_data[32]"]
reason = "reserved fields of the chip, symbol and estimate beats"

[[allow]]
what = "unread_input"
names = ["est_data[18]", "est_data[17]", "est_data[16]", "est_data[2]", "est_data[1]", "est_data[0]"]
reason = "an estimate is stored rounded to 12 bits, and its three lowest bits cannot change the rounded value"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout; the RTL ties scan_out low"

# power in the mode of the variant, on its testbench run: -D variant=bist -D workload=test=bist
[vars]
variant = "func"
workload = "test=workload"

# one window serves both runs: in test=bist every macro of the partition is in its
# first march throughout, and in test=workload all streams run at their full rate
[power]
mode = "$variant"
workload = "$workload"
from_ns = 38000
to_ns = 70600

# fed only where the top's TopMetal2 straps land on the TopMetal1 pins, for each net in the copy
# with the fewest such vias, as scripts/power_sources.py finds them in both final layouts
sources.VDD = [
  ["TopMetal1", 63.84, 56.34], ["TopMetal1", 123.84, 56.34], ["TopMetal1", 183.84, 56.34], ["TopMetal1", 243.84, 56.34], ["TopMetal1", 303.84, 56.34], ["TopMetal1", 363.84, 56.34], ["TopMetal1", 423.84, 56.34], ["TopMetal1", 483.84, 56.34], ["TopMetal1", 543.84, 56.34], ["TopMetal1", 603.84, 56.34], ["TopMetal1", 663.84, 56.34], ["TopMetal1", 723.84, 56.34], ["TopMetal1", 783.84, 56.34], ["TopMetal1", 843.84, 56.34], ["TopMetal1", 903.84, 56.34], ["TopMetal1", 963.84, 56.34], ["TopMetal1", 1023.84, 56.34], ["TopMetal1", 1083.84, 56.34], ["TopMetal1", 1143.84, 56.34], ["TopMetal1", 1203.84, 56.34], ["TopMetal1", 1263.84, 56.34], ["TopMetal1", 1323.84, 56.34], ["TopMetal1", 1383.84, 56.34], ["TopMetal1", 1443.84, 56.34],
  ["TopMetal1", 63.84, 116.34], ["TopMetal1", 123.84, 116.34], ["TopMetal1", 183.84, 116.34], ["TopMetal1", 243.84, 116.34], ["TopMetal1", 303.84, 116.34], ["TopMetal1", 363.84, 116.34], ["TopMetal1", 423.84, 116.34], ["TopMetal1", 483.84, 116.34], ["TopMetal1", 543.84, 116.34], ["TopMetal1", 603.84, 116.34], ["TopMetal1", 663.84, 116.34], ["TopMetal1", 723.84, 116.34], ["TopMetal1", 783.84, 116.34], ["TopMetal1", 843.84, 116.34], ["TopMetal1", 903.84, 116.34], ["TopMetal1", 963.84, 116.34], ["TopMetal1", 1023.84, 116.34], ["TopMetal1", 1083.84, 116.34], ["TopMetal1", 1143.84, 116.34], ["TopMetal1", 1203.84, 116.34], ["TopMetal1", 1263.84, 116.34], ["TopMetal1", 1323.84, 116.34], ["TopMetal1", 1383.84, 116.34], ["TopMetal1", 1443.84, 116.34],
  ["TopMetal1", 63.84, 176.34], ["TopMetal1", 123.84, 176.34], ["TopMetal1", 183.84, 176.34], ["TopMetal1", 243.84, 176.34], ["TopMetal1", 303.84, 176.34], ["TopMetal1", 363.84, 176.34], ["TopMetal1", 423.84, 176.34], ["TopMetal1", 483.84, 176.34], ["TopMetal1", 543.84, 176.34], ["TopMetal1", 603.84, 176.34], ["TopMetal1", 663.84, 176.34], ["TopMetal1", 723.84, 176.34], ["TopMetal1", 783.84, 176.34], ["TopMetal1", 843.84, 176.34], ["TopMetal1", 903.84, 176.34], ["TopMetal1", 963.84, 176.34], ["TopMetal1", 1023.84, 176.34], ["TopMetal1", 1083.84, 176.34], ["TopMetal1", 1143.84, 176.34], ["TopMetal1", 1203.84, 176.34], ["TopMetal1", 1263.84, 176.34], ["TopMetal1", 1323.84, 176.34], ["TopMetal1", 1383.84, 176.34], ["TopMetal1", 1443.84, 176.34],
  ["TopMetal1", 63.84, 236.34], ["TopMetal1", 123.84, 236.34], ["TopMetal1", 183.84, 236.34], ["TopMetal1", 243.84, 236.34], ["TopMetal1", 303.84, 236.34], ["TopMetal1", 363.84, 236.34], ["TopMetal1", 423.84, 236.34], ["TopMetal1", 483.84, 236.34], ["TopMetal1", 543.84, 236.34], ["TopMetal1", 603.84, 236.34], ["TopMetal1", 663.84, 236.34], ["TopMetal1", 723.84, 236.34], ["TopMetal1", 783.84, 236.34], ["TopMetal1", 843.84, 236.34], ["TopMetal1", 903.84, 236.34], ["TopMetal1", 963.84, 236.34], ["TopMetal1", 1023.84, 236.34], ["TopMetal1", 1083.84, 236.34], ["TopMetal1", 1143.84, 236.34], ["TopMetal1", 1203.84, 236.34], ["TopMetal1", 1263.84, 236.34], ["TopMetal1", 1323.84, 236.34], ["TopMetal1", 1383.84, 236.34], ["TopMetal1", 1443.84, 236.34],
  ["TopMetal1", 63.84, 296.34], ["TopMetal1", 123.84, 296.34], ["TopMetal1", 183.84, 296.34], ["TopMetal1", 243.84, 296.34], ["TopMetal1", 303.84, 296.34], ["TopMetal1", 363.84, 296.34], ["TopMetal1", 423.84, 296.34], ["TopMetal1", 483.84, 296.34], ["TopMetal1", 543.84, 296.34], ["TopMetal1", 603.84, 296.34], ["TopMetal1", 663.84, 296.34], ["TopMetal1", 723.84, 296.34], ["TopMetal1", 783.84, 296.34], ["TopMetal1", 843.84, 296.34], ["TopMetal1", 903.84, 296.34], ["TopMetal1", 963.84, 296.34], ["TopMetal1", 1023.84, 296.34], ["TopMetal1", 1083.84, 296.34], ["TopMetal1", 1143.84, 296.34], ["TopMetal1", 1203.84, 296.34], ["TopMetal1", 1263.84, 296.34], ["TopMetal1", 1323.84, 296.34], ["TopMetal1", 1383.84, 296.34], ["TopMetal1", 1443.84, 296.34],
  ["TopMetal1", 63.84, 356.34], ["TopMetal1", 123.84, 356.34], ["TopMetal1", 183.84, 356.34], ["TopMetal1", 243.84, 356.34], ["TopMetal1", 303.84, 356.34], ["TopMetal1", 363.84, 356.34], ["TopMetal1", 423.84, 356.34], ["TopMetal1", 483.84, 356.34], ["TopMetal1", 543.84, 356.34], ["TopMetal1", 603.84, 356.34], ["TopMetal1", 663.84, 356.34], ["TopMetal1", 723.84, 356.34], ["TopMetal1", 783.84, 356.34], ["TopMetal1", 843.84, 356.34], ["TopMetal1", 903.84, 356.34], ["TopMetal1", 963.84, 356.34], ["TopMetal1", 1023.84, 356.34], ["TopMetal1", 1083.84, 356.34], ["TopMetal1", 1143.84, 356.34], ["TopMetal1", 1203.84, 356.34], ["TopMetal1", 1263.84, 356.34], ["TopMetal1", 1323.84, 356.34], ["TopMetal1", 1383.84, 356.34], ["TopMetal1", 1443.84, 356.34],
  ["TopMetal1", 63.84, 416.34], ["TopMetal1", 123.84, 416.34], ["TopMetal1", 183.84, 416.34], ["TopMetal1", 243.84, 416.34], ["TopMetal1", 303.84, 416.34], ["TopMetal1", 363.84, 416.34], ["TopMetal1", 423.84, 416.34], ["TopMetal1", 483.84, 416.34], ["TopMetal1", 543.84, 416.34], ["TopMetal1", 603.84, 416.34], ["TopMetal1", 663.84, 416.34], ["TopMetal1", 723.84, 416.34], ["TopMetal1", 783.84, 416.34], ["TopMetal1", 843.84, 416.34], ["TopMetal1", 903.84, 416.34], ["TopMetal1", 963.84, 416.34], ["TopMetal1", 1023.84, 416.34], ["TopMetal1", 1083.84, 416.34], ["TopMetal1", 1143.84, 416.34], ["TopMetal1", 1203.84, 416.34], ["TopMetal1", 1263.84, 416.34], ["TopMetal1", 1323.84, 416.34], ["TopMetal1", 1383.84, 416.34], ["TopMetal1", 1443.84, 416.34],
  ["TopMetal1", 63.84, 476.34], ["TopMetal1", 123.84, 476.34], ["TopMetal1", 183.84, 476.34], ["TopMetal1", 243.84, 476.34], ["TopMetal1", 303.84, 476.34], ["TopMetal1", 363.84, 476.34], ["TopMetal1", 423.84, 476.34], ["TopMetal1", 483.84, 476.34], ["TopMetal1", 543.84, 476.34], ["TopMetal1", 603.84, 476.34], ["TopMetal1", 663.84, 476.34], ["TopMetal1", 723.84, 476.34], ["TopMetal1", 783.84, 476.34], ["TopMetal1", 843.84, 476.34], ["TopMetal1", 903.84, 476.34], ["TopMetal1", 963.84, 476.34], ["TopMetal1", 1023.84, 476.34], ["TopMetal1", 1083.84, 476.34], ["TopMetal1", 1143.84, 476.34], ["TopMetal1", 1203.84, 476.34], ["TopMetal1", 1263.84, 476.34], ["TopMetal1", 1323.84, 476.34], ["TopMetal1", 1383.84, 476.34], ["TopMetal1", 1443.84, 476.34],
  ["TopMetal1", 63.84, 536.34], ["TopMetal1", 123.84, 536.34], ["TopMetal1", 183.84, 536.34], ["TopMetal1", 243.84, 536.34], ["TopMetal1", 303.84, 536.34], ["TopMetal1", 363.84, 536.34], ["TopMetal1", 423.84, 536.34], ["TopMetal1", 483.84, 536.34], ["TopMetal1", 543.84, 536.34], ["TopMetal1", 603.84, 536.34], ["TopMetal1", 663.84, 536.34], ["TopMetal1", 723.84, 536.34], ["TopMetal1", 783.84, 536.34], ["TopMetal1", 843.84, 536.34], ["TopMetal1", 903.84, 536.34], ["TopMetal1", 963.84, 536.34], ["TopMetal1", 1023.84, 536.34], ["TopMetal1", 1083.84, 536.34], ["TopMetal1", 1143.84, 536.34], ["TopMetal1", 1203.84, 536.34], ["TopMetal1", 1263.84, 536.34], ["TopMetal1", 1323.84, 536.34], ["TopMetal1", 1383.84, 536.34], ["TopMetal1", 1443.84, 536.34],
  ["TopMetal1", 63.84, 596.34], ["TopMetal1", 123.84, 596.34], ["TopMetal1", 183.84, 596.34], ["TopMetal1", 243.84, 596.34], ["TopMetal1", 303.84, 596.34], ["TopMetal1", 363.84, 596.34], ["TopMetal1", 423.84, 596.34], ["TopMetal1", 483.84, 596.34], ["TopMetal1", 543.84, 596.34], ["TopMetal1", 603.84, 596.34], ["TopMetal1", 663.84, 596.34], ["TopMetal1", 723.84, 596.34], ["TopMetal1", 783.84, 596.34], ["TopMetal1", 843.84, 596.34], ["TopMetal1", 903.84, 596.34], ["TopMetal1", 963.84, 596.34], ["TopMetal1", 1023.84, 596.34], ["TopMetal1", 1083.84, 596.34], ["TopMetal1", 1143.84, 596.34], ["TopMetal1", 1203.84, 596.34], ["TopMetal1", 1263.84, 596.34], ["TopMetal1", 1323.84, 596.34], ["TopMetal1", 1383.84, 596.34], ["TopMetal1", 1443.84, 596.34],
  ["TopMetal1", 63.84, 656.34], ["TopMetal1", 123.84, 656.34], ["TopMetal1", 183.84, 656.34], ["TopMetal1", 243.84, 656.34], ["TopMetal1", 303.84, 656.34], ["TopMetal1", 363.84, 656.34], ["TopMetal1", 423.84, 656.34], ["TopMetal1", 483.84, 656.34], ["TopMetal1", 543.84, 656.34], ["TopMetal1", 603.84, 656.34], ["TopMetal1", 663.84, 656.34], ["TopMetal1", 723.84, 656.34], ["TopMetal1", 783.84, 656.34], ["TopMetal1", 843.84, 656.34], ["TopMetal1", 903.84, 656.34], ["TopMetal1", 963.84, 656.34], ["TopMetal1", 1023.84, 656.34], ["TopMetal1", 1083.84, 656.34], ["TopMetal1", 1143.84, 656.34], ["TopMetal1", 1203.84, 656.34], ["TopMetal1", 1263.84, 656.34], ["TopMetal1", 1323.84, 656.34], ["TopMetal1", 1383.84, 656.34], ["TopMetal1", 1443.84, 656.34],
  ["TopMetal1", 63.84, 716.34], ["TopMetal1", 123.84, 716.34], ["TopMetal1", 183.84, 716.34], ["TopMetal1", 243.84, 716.34], ["TopMetal1", 303.84, 716.34], ["TopMetal1", 363.84, 716.34], ["TopMetal1", 423.84, 716.34], ["TopMetal1", 483.84, 716.34], ["TopMetal1", 543.84, 716.34], ["TopMetal1", 603.84, 716.34], ["TopMetal1", 663.84, 716.34], ["TopMetal1", 723.84, 716.34], ["TopMetal1", 783.84, 716.34], ["TopMetal1", 843.84, 716.34], ["TopMetal1", 903.84, 716.34], ["TopMetal1", 963.84, 716.34], ["TopMetal1", 1023.84, 716.34], ["TopMetal1", 1083.84, 716.34], ["TopMetal1", 1143.84, 716.34], ["TopMetal1", 1203.84, 716.34], ["TopMetal1", 1263.84, 716.34], ["TopMetal1", 1323.84, 716.34], ["TopMetal1", 1383.84, 716.34], ["TopMetal1", 1443.84, 716.34],
  ["TopMetal1", 63.84, 776.34], ["TopMetal1", 123.84, 776.34], ["TopMetal1", 183.84, 776.34], ["TopMetal1", 243.84, 776.34], ["TopMetal1", 303.84, 776.34], ["TopMetal1", 363.84, 776.34], ["TopMetal1", 423.84, 776.34], ["TopMetal1", 483.84, 776.34], ["TopMetal1", 543.84, 776.34], ["TopMetal1", 603.84, 776.34], ["TopMetal1", 663.84, 776.34], ["TopMetal1", 723.84, 776.34], ["TopMetal1", 783.84, 776.34], ["TopMetal1", 843.84, 776.34], ["TopMetal1", 903.84, 776.34], ["TopMetal1", 963.84, 776.34], ["TopMetal1", 1023.84, 776.34], ["TopMetal1", 1083.84, 776.34], ["TopMetal1", 1143.84, 776.34], ["TopMetal1", 1203.84, 776.34], ["TopMetal1", 1263.84, 776.34], ["TopMetal1", 1323.84, 776.34], ["TopMetal1", 1383.84, 776.34], ["TopMetal1", 1443.84, 776.34],
  ["TopMetal1", 63.84, 836.34], ["TopMetal1", 123.84, 836.34], ["TopMetal1", 183.84, 836.34], ["TopMetal1", 243.84, 836.34], ["TopMetal1", 303.84, 836.34], ["TopMetal1", 363.84, 836.34], ["TopMetal1", 423.84, 836.34], ["TopMetal1", 483.84, 836.34], ["TopMetal1", 543.84, 836.34], ["TopMetal1", 603.84, 836.34], ["TopMetal1", 663.84, 836.34], ["TopMetal1", 723.84, 836.34], ["TopMetal1", 783.84, 836.34], ["TopMetal1", 843.84, 836.34], ["TopMetal1", 903.84, 836.34], ["TopMetal1", 963.84, 836.34], ["TopMetal1", 1023.84, 836.34], ["TopMetal1", 1083.84, 836.34], ["TopMetal1", 1143.84, 836.34], ["TopMetal1", 1203.84, 836.34], ["TopMetal1", 1263.84, 836.34], ["TopMetal1", 1323.84, 836.34], ["TopMetal1", 1383.84, 836.34], ["TopMetal1", 1443.84, 836.34],
  ["TopMetal1", 63.84, 896.34], ["TopMetal1", 123.84, 896.34], ["TopMetal1", 183.84, 896.34], ["TopMetal1", 243.84, 896.34], ["TopMetal1", 303.84, 896.34], ["TopMetal1", 363.84, 896.34], ["TopMetal1", 423.84, 896.34], ["TopMetal1", 483.84, 896.34], ["TopMetal1", 543.84, 896.34], ["TopMetal1", 603.84, 896.34], ["TopMetal1", 663.84, 896.34], ["TopMetal1", 723.84, 896.34], ["TopMetal1", 783.84, 896.34], ["TopMetal1", 843.84, 896.34], ["TopMetal1", 903.84, 896.34], ["TopMetal1", 963.84, 896.34], ["TopMetal1", 1023.84, 896.34], ["TopMetal1", 1083.84, 896.34], ["TopMetal1", 1143.84, 896.34], ["TopMetal1", 1203.84, 896.34], ["TopMetal1", 1263.84, 896.34], ["TopMetal1", 1323.84, 896.34], ["TopMetal1", 1383.84, 896.34], ["TopMetal1", 1443.84, 896.34],
]
sources.VSS = [
  ["TopMetal1", 33.84, 19.92], ["TopMetal1", 93.84, 19.92], ["TopMetal1", 153.84, 19.92], ["TopMetal1", 213.84, 19.92], ["TopMetal1", 273.84, 19.92], ["TopMetal1", 333.84, 19.92], ["TopMetal1", 393.84, 19.92], ["TopMetal1", 453.84, 19.92], ["TopMetal1", 513.84, 19.92], ["TopMetal1", 573.84, 19.92], ["TopMetal1", 633.84, 19.92], ["TopMetal1", 693.84, 19.92], ["TopMetal1", 753.84, 19.92], ["TopMetal1", 813.84, 19.92], ["TopMetal1", 873.84, 19.92], ["TopMetal1", 933.84, 19.92], ["TopMetal1", 993.84, 19.92], ["TopMetal1", 1053.84, 19.92], ["TopMetal1", 1113.84, 19.92], ["TopMetal1", 1173.84, 19.92], ["TopMetal1", 1233.84, 19.92], ["TopMetal1", 1293.84, 19.92], ["TopMetal1", 1353.84, 19.92], ["TopMetal1", 1413.84, 19.92], ["TopMetal1", 1473.84, 19.92],
  ["TopMetal1", 33.84, 79.92], ["TopMetal1", 93.84, 79.92], ["TopMetal1", 153.84, 79.92], ["TopMetal1", 213.84, 79.92], ["TopMetal1", 273.84, 79.92], ["TopMetal1", 333.84, 79.92], ["TopMetal1", 393.84, 79.92], ["TopMetal1", 453.84, 79.92], ["TopMetal1", 513.84, 79.92], ["TopMetal1", 573.84, 79.92], ["TopMetal1", 633.84, 79.92], ["TopMetal1", 693.84, 79.92], ["TopMetal1", 753.84, 79.92], ["TopMetal1", 813.84, 79.92], ["TopMetal1", 873.84, 79.92], ["TopMetal1", 933.84, 79.92], ["TopMetal1", 993.84, 79.92], ["TopMetal1", 1053.84, 79.92], ["TopMetal1", 1113.84, 79.92], ["TopMetal1", 1173.84, 79.92], ["TopMetal1", 1233.84, 79.92], ["TopMetal1", 1293.84, 79.92], ["TopMetal1", 1353.84, 79.92], ["TopMetal1", 1413.84, 79.92], ["TopMetal1", 1473.84, 79.92],
  ["TopMetal1", 33.84, 139.92], ["TopMetal1", 93.84, 139.92], ["TopMetal1", 153.84, 139.92], ["TopMetal1", 213.84, 139.92], ["TopMetal1", 273.84, 139.92], ["TopMetal1", 333.84, 139.92], ["TopMetal1", 393.84, 139.92], ["TopMetal1", 453.84, 139.92], ["TopMetal1", 513.84, 139.92], ["TopMetal1", 573.84, 139.92], ["TopMetal1", 633.84, 139.92], ["TopMetal1", 693.84, 139.92], ["TopMetal1", 753.84, 139.92], ["TopMetal1", 813.84, 139.92], ["TopMetal1", 873.84, 139.92], ["TopMetal1", 933.84, 139.92], ["TopMetal1", 993.84, 139.92], ["TopMetal1", 1053.84, 139.92], ["TopMetal1", 1113.84, 139.92], ["TopMetal1", 1173.84, 139.92], ["TopMetal1", 1233.84, 139.92], ["TopMetal1", 1293.84, 139.92], ["TopMetal1", 1353.84, 139.92], ["TopMetal1", 1413.84, 139.92], ["TopMetal1", 1473.84, 139.92],
  ["TopMetal1", 33.84, 199.92], ["TopMetal1", 93.84, 199.92], ["TopMetal1", 153.84, 199.92], ["TopMetal1", 213.84, 199.92], ["TopMetal1", 273.84, 199.92], ["TopMetal1", 333.84, 199.92], ["TopMetal1", 393.84, 199.92], ["TopMetal1", 453.84, 199.92], ["TopMetal1", 513.84, 199.92], ["TopMetal1", 573.84, 199.92], ["TopMetal1", 633.84, 199.92], ["TopMetal1", 693.84, 199.92], ["TopMetal1", 753.84, 199.92], ["TopMetal1", 813.84, 199.92], ["TopMetal1", 873.84, 199.92], ["TopMetal1", 933.84, 199.92], ["TopMetal1", 993.84, 199.92], ["TopMetal1", 1053.84, 199.92], ["TopMetal1", 1113.84, 199.92], ["TopMetal1", 1173.84, 199.92], ["TopMetal1", 1233.84, 199.92], ["TopMetal1", 1293.84, 199.92], ["TopMetal1", 1353.84, 199.92], ["TopMetal1", 1413.84, 199.92], ["TopMetal1", 1473.84, 199.92],
  ["TopMetal1", 33.84, 259.92], ["TopMetal1", 93.84, 259.92], ["TopMetal1", 153.84, 259.92], ["TopMetal1", 213.84, 259.92], ["TopMetal1", 273.84, 259.92], ["TopMetal1", 333.84, 259.92], ["TopMetal1", 393.84, 259.92], ["TopMetal1", 453.84, 259.92], ["TopMetal1", 513.84, 259.92], ["TopMetal1", 573.84, 259.92], ["TopMetal1", 633.84, 259.92], ["TopMetal1", 693.84, 259.92], ["TopMetal1", 753.84, 259.92], ["TopMetal1", 813.84, 259.92], ["TopMetal1", 873.84, 259.92], ["TopMetal1", 933.84, 259.92], ["TopMetal1", 993.84, 259.92], ["TopMetal1", 1053.84, 259.92], ["TopMetal1", 1113.84, 259.92], ["TopMetal1", 1173.84, 259.92], ["TopMetal1", 1233.84, 259.92], ["TopMetal1", 1293.84, 259.92], ["TopMetal1", 1353.84, 259.92], ["TopMetal1", 1413.84, 259.92], ["TopMetal1", 1473.84, 259.92],
  ["TopMetal1", 33.84, 319.92], ["TopMetal1", 93.84, 319.92], ["TopMetal1", 153.84, 319.92], ["TopMetal1", 213.84, 319.92], ["TopMetal1", 273.84, 319.92], ["TopMetal1", 333.84, 319.92], ["TopMetal1", 393.84, 319.92], ["TopMetal1", 453.84, 319.92], ["TopMetal1", 513.84, 319.92], ["TopMetal1", 573.84, 319.92], ["TopMetal1", 633.84, 319.92], ["TopMetal1", 693.84, 319.92], ["TopMetal1", 753.84, 319.92], ["TopMetal1", 813.84, 319.92], ["TopMetal1", 873.84, 319.92], ["TopMetal1", 933.84, 319.92], ["TopMetal1", 993.84, 319.92], ["TopMetal1", 1053.84, 319.92], ["TopMetal1", 1113.84, 319.92], ["TopMetal1", 1173.84, 319.92], ["TopMetal1", 1233.84, 319.92], ["TopMetal1", 1293.84, 319.92], ["TopMetal1", 1353.84, 319.92], ["TopMetal1", 1413.84, 319.92], ["TopMetal1", 1473.84, 319.92],
  ["TopMetal1", 6.02, 379.46],
  ["TopMetal1", 33.84, 379.92], ["TopMetal1", 93.84, 379.92], ["TopMetal1", 153.84, 379.92], ["TopMetal1", 213.84, 379.92], ["TopMetal1", 273.84, 379.92], ["TopMetal1", 333.84, 379.92], ["TopMetal1", 393.84, 379.92], ["TopMetal1", 453.84, 379.92], ["TopMetal1", 513.84, 379.92], ["TopMetal1", 573.84, 379.92], ["TopMetal1", 633.84, 379.92], ["TopMetal1", 693.84, 379.92], ["TopMetal1", 753.84, 379.92], ["TopMetal1", 813.84, 379.92], ["TopMetal1", 873.84, 379.92], ["TopMetal1", 933.84, 379.92], ["TopMetal1", 993.84, 379.92], ["TopMetal1", 1053.84, 379.92], ["TopMetal1", 1113.84, 379.92], ["TopMetal1", 1173.84, 379.92], ["TopMetal1", 1233.84, 379.92], ["TopMetal1", 1293.84, 379.92], ["TopMetal1", 1353.84, 379.92], ["TopMetal1", 1413.84, 379.92], ["TopMetal1", 1473.84, 379.92],
  ["TopMetal1", 33.84, 439.92], ["TopMetal1", 93.84, 439.92], ["TopMetal1", 153.84, 439.92], ["TopMetal1", 213.84, 439.92], ["TopMetal1", 273.84, 439.92], ["TopMetal1", 333.84, 439.92], ["TopMetal1", 393.84, 439.92], ["TopMetal1", 453.84, 439.92], ["TopMetal1", 513.84, 439.92], ["TopMetal1", 573.84, 439.92], ["TopMetal1", 633.84, 439.92], ["TopMetal1", 693.84, 439.92], ["TopMetal1", 753.84, 439.92], ["TopMetal1", 813.84, 439.92], ["TopMetal1", 873.84, 439.92], ["TopMetal1", 933.84, 439.92], ["TopMetal1", 993.84, 439.92], ["TopMetal1", 1053.84, 439.92], ["TopMetal1", 1113.84, 439.92], ["TopMetal1", 1173.84, 439.92], ["TopMetal1", 1233.84, 439.92], ["TopMetal1", 1293.84, 439.92], ["TopMetal1", 1353.84, 439.92], ["TopMetal1", 1413.84, 439.92], ["TopMetal1", 1473.84, 439.92],
  ["TopMetal1", 33.84, 499.92], ["TopMetal1", 93.84, 499.92], ["TopMetal1", 153.84, 499.92], ["TopMetal1", 213.84, 499.92], ["TopMetal1", 273.84, 499.92], ["TopMetal1", 333.84, 499.92], ["TopMetal1", 393.84, 499.92], ["TopMetal1", 453.84, 499.92], ["TopMetal1", 513.84, 499.92], ["TopMetal1", 573.84, 499.92], ["TopMetal1", 633.84, 499.92], ["TopMetal1", 693.84, 499.92], ["TopMetal1", 753.84, 499.92], ["TopMetal1", 813.84, 499.92], ["TopMetal1", 873.84, 499.92], ["TopMetal1", 933.84, 499.92], ["TopMetal1", 993.84, 499.92], ["TopMetal1", 1053.84, 499.92], ["TopMetal1", 1113.84, 499.92], ["TopMetal1", 1173.84, 499.92], ["TopMetal1", 1233.84, 499.92], ["TopMetal1", 1293.84, 499.92], ["TopMetal1", 1353.84, 499.92], ["TopMetal1", 1413.84, 499.92], ["TopMetal1", 1473.84, 499.92],
  ["TopMetal1", 33.84, 559.92], ["TopMetal1", 93.84, 559.92], ["TopMetal1", 153.84, 559.92], ["TopMetal1", 213.84, 559.92], ["TopMetal1", 273.84, 559.92], ["TopMetal1", 333.84, 559.92], ["TopMetal1", 393.84, 559.92], ["TopMetal1", 453.84, 559.92], ["TopMetal1", 513.84, 559.92], ["TopMetal1", 573.84, 559.92], ["TopMetal1", 633.84, 559.92], ["TopMetal1", 693.84, 559.92], ["TopMetal1", 753.84, 559.92], ["TopMetal1", 813.84, 559.92], ["TopMetal1", 873.84, 559.92], ["TopMetal1", 933.84, 559.92], ["TopMetal1", 993.84, 559.92], ["TopMetal1", 1053.84, 559.92], ["TopMetal1", 1113.84, 559.92], ["TopMetal1", 1173.84, 559.92], ["TopMetal1", 1233.84, 559.92], ["TopMetal1", 1293.84, 559.92], ["TopMetal1", 1353.84, 559.92], ["TopMetal1", 1413.84, 559.92], ["TopMetal1", 1473.84, 559.92],
  ["TopMetal1", 33.84, 619.92], ["TopMetal1", 93.84, 619.92], ["TopMetal1", 153.84, 619.92], ["TopMetal1", 213.84, 619.92], ["TopMetal1", 273.84, 619.92], ["TopMetal1", 333.84, 619.92], ["TopMetal1", 393.84, 619.92], ["TopMetal1", 453.84, 619.92], ["TopMetal1", 513.84, 619.92], ["TopMetal1", 573.84, 619.92], ["TopMetal1", 633.84, 619.92], ["TopMetal1", 693.84, 619.92], ["TopMetal1", 753.84, 619.92], ["TopMetal1", 813.84, 619.92], ["TopMetal1", 873.84, 619.92], ["TopMetal1", 933.84, 619.92], ["TopMetal1", 993.84, 619.92], ["TopMetal1", 1053.84, 619.92], ["TopMetal1", 1113.84, 619.92], ["TopMetal1", 1173.84, 619.92], ["TopMetal1", 1233.84, 619.92], ["TopMetal1", 1293.84, 619.92], ["TopMetal1", 1353.84, 619.92], ["TopMetal1", 1413.84, 619.92], ["TopMetal1", 1473.84, 619.92],
  ["TopMetal1", 33.84, 679.92], ["TopMetal1", 93.84, 679.92], ["TopMetal1", 153.84, 679.92], ["TopMetal1", 213.84, 679.92], ["TopMetal1", 273.84, 679.92], ["TopMetal1", 333.84, 679.92], ["TopMetal1", 393.84, 679.92], ["TopMetal1", 453.84, 679.92], ["TopMetal1", 513.84, 679.92], ["TopMetal1", 573.84, 679.92], ["TopMetal1", 633.84, 679.92], ["TopMetal1", 693.84, 679.92], ["TopMetal1", 753.84, 679.92], ["TopMetal1", 813.84, 679.92], ["TopMetal1", 873.84, 679.92], ["TopMetal1", 933.84, 679.92], ["TopMetal1", 993.84, 679.92], ["TopMetal1", 1053.84, 679.92], ["TopMetal1", 1113.84, 679.92], ["TopMetal1", 1173.84, 679.92], ["TopMetal1", 1233.84, 679.92], ["TopMetal1", 1293.84, 679.92], ["TopMetal1", 1353.84, 679.92], ["TopMetal1", 1413.84, 679.92], ["TopMetal1", 1473.84, 679.92],
  ["TopMetal1", 33.84, 739.92], ["TopMetal1", 93.84, 739.92], ["TopMetal1", 153.84, 739.92], ["TopMetal1", 213.84, 739.92], ["TopMetal1", 273.84, 739.92], ["TopMetal1", 333.84, 739.92], ["TopMetal1", 393.84, 739.92], ["TopMetal1", 453.84, 739.92], ["TopMetal1", 513.84, 739.92], ["TopMetal1", 573.84, 739.92], ["TopMetal1", 633.84, 739.92], ["TopMetal1", 693.84, 739.92], ["TopMetal1", 753.84, 739.92], ["TopMetal1", 813.84, 739.92], ["TopMetal1", 873.84, 739.92], ["TopMetal1", 933.84, 739.92], ["TopMetal1", 993.84, 739.92], ["TopMetal1", 1053.84, 739.92], ["TopMetal1", 1113.84, 739.92], ["TopMetal1", 1173.84, 739.92], ["TopMetal1", 1233.84, 739.92], ["TopMetal1", 1293.84, 739.92], ["TopMetal1", 1353.84, 739.92], ["TopMetal1", 1413.84, 739.92], ["TopMetal1", 1473.84, 739.92],
  ["TopMetal1", 33.84, 799.92], ["TopMetal1", 93.84, 799.92], ["TopMetal1", 153.84, 799.92], ["TopMetal1", 213.84, 799.92], ["TopMetal1", 273.84, 799.92], ["TopMetal1", 333.84, 799.92], ["TopMetal1", 393.84, 799.92], ["TopMetal1", 453.84, 799.92], ["TopMetal1", 513.84, 799.92], ["TopMetal1", 573.84, 799.92], ["TopMetal1", 633.84, 799.92], ["TopMetal1", 693.84, 799.92], ["TopMetal1", 753.84, 799.92], ["TopMetal1", 813.84, 799.92], ["TopMetal1", 873.84, 799.92], ["TopMetal1", 933.84, 799.92], ["TopMetal1", 993.84, 799.92], ["TopMetal1", 1053.84, 799.92], ["TopMetal1", 1113.84, 799.92], ["TopMetal1", 1173.84, 799.92], ["TopMetal1", 1233.84, 799.92], ["TopMetal1", 1293.84, 799.92], ["TopMetal1", 1353.84, 799.92], ["TopMetal1", 1413.84, 799.92], ["TopMetal1", 1473.84, 799.92],
  ["TopMetal1", 33.84, 859.92], ["TopMetal1", 93.84, 859.92], ["TopMetal1", 153.84, 859.92], ["TopMetal1", 213.84, 859.92], ["TopMetal1", 273.84, 859.92], ["TopMetal1", 333.84, 859.92], ["TopMetal1", 393.84, 859.92], ["TopMetal1", 453.84, 859.92], ["TopMetal1", 513.84, 859.92], ["TopMetal1", 573.84, 859.92], ["TopMetal1", 633.84, 859.92], ["TopMetal1", 693.84, 859.92], ["TopMetal1", 753.84, 859.92], ["TopMetal1", 813.84, 859.92], ["TopMetal1", 873.84, 859.92], ["TopMetal1", 933.84, 859.92], ["TopMetal1", 993.84, 859.92], ["TopMetal1", 1053.84, 859.92], ["TopMetal1", 1113.84, 859.92], ["TopMetal1", 1173.84, 859.92], ["TopMetal1", 1233.84, 859.92], ["TopMetal1", 1293.84, 859.92], ["TopMetal1", 1353.84, 859.92], ["TopMetal1", 1413.84, 859.92], ["TopMetal1", 1473.84, 859.92],
  ["TopMetal1", 33.84, 919.92], ["TopMetal1", 93.84, 919.92], ["TopMetal1", 153.84, 919.92], ["TopMetal1", 213.84, 919.92], ["TopMetal1", 273.84, 919.92], ["TopMetal1", 333.84, 919.92], ["TopMetal1", 393.84, 919.92], ["TopMetal1", 453.84, 919.92], ["TopMetal1", 513.84, 919.92], ["TopMetal1", 573.84, 919.92], ["TopMetal1", 633.84, 919.92], ["TopMetal1", 693.84, 919.92], ["TopMetal1", 753.84, 919.92], ["TopMetal1", 813.84, 919.92], ["TopMetal1", 873.84, 919.92], ["TopMetal1", 933.84, 919.92], ["TopMetal1", 993.84, 919.92], ["TopMetal1", 1053.84, 919.92], ["TopMetal1", 1113.84, 919.92], ["TopMetal1", 1173.84, 919.92], ["TopMetal1", 1233.84, 919.92], ["TopMetal1", 1293.84, 919.92], ["TopMetal1", 1353.84, 919.92], ["TopMetal1", 1413.84, 919.92], ["TopMetal1", 1473.84, 919.92],
]
