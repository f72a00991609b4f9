include = "signoff/rgn_path.limits.toml"
design = "designs/rgn_path.json"
name = "rgn_path_2_4-$variant"

[files]
synth = "build/release_2_4/rgn_path/synth/rgn_path.v"
def = "build/release_2_4/rgn_path/final/rgn_path.def"
gds = "build/release_2_4/rgn_path/final/rgn_path.gds"

# release 2.4 keeps release 2.0's outline, ports, pin positions and pin order
[frozen]
start = "build/release_2_0/rgn_path/final/rgn_path.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 is release 2.3 with the top's clock tree aimed anew at the partitions and is laid out again inside release 2.0's outline; the partition's ports, pins, pin order and outline stay release 2.0's"

# the compact outline, as release 2.0
[[goal]]
figure = "die_area_um2"
max = 1292000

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
files = ["rtl/rgn_clock_mux.sv", "rtl/rgn_reset_sync.sv", "rtl/rgn_rrc_coefficients.sv", "rtl/rgn_sram_1p.sv", "rtl/rgn_sync.sv", "rtl/rgn_top.sv", "rtl/rgn_top_antenna.sv", "rtl/rgn_top_bist.sv", "rtl/rgn_top_canceller.sv", "rtl/rgn_top_clocks.sv", "rtl/rgn_top_combiner.sv", "rtl/rgn_top_crossing.sv", "rtl/rgn_top_fifo.sv", "rtl/rgn_top_march.sv", "rtl/rgn_top_queue.sv", "rtl/rgn_tie_option.sv", "rtl/rgn_top_registers.sv", "rtl/rgn_top_shaping.sv", "rtl/rgn_top_shaping_channel.sv", "rtl/rgn_top_splitter.sv", "rtl/rgn_top_timebase.sv", "tb_gates/rgn_gates_tb.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]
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
  ["TopMetal1", 63.84, 54.18], ["TopMetal1", 123.84, 54.18], ["TopMetal1", 183.84, 54.18], ["TopMetal1", 243.84, 54.18], ["TopMetal1", 303.84, 54.18], ["TopMetal1", 363.84, 54.18], ["TopMetal1", 423.84, 54.18], ["TopMetal1", 483.84, 54.18], ["TopMetal1", 543.84, 54.18], ["TopMetal1", 603.84, 54.18], ["TopMetal1", 663.84, 54.18], ["TopMetal1", 723.84, 54.18], ["TopMetal1", 783.84, 54.18], ["TopMetal1", 843.84, 54.18], ["TopMetal1", 903.84, 54.18], ["TopMetal1", 963.84, 54.18], ["TopMetal1", 1023.84, 54.18], ["TopMetal1", 1083.84, 54.18], ["TopMetal1", 1143.84, 54.18], ["TopMetal1", 1203.84, 54.18], ["TopMetal1", 1263.84, 54.18], ["TopMetal1", 1323.84, 54.18], ["TopMetal1", 1383.84, 54.18],
  ["TopMetal1", 63.84, 114.18], ["TopMetal1", 123.84, 114.18], ["TopMetal1", 183.84, 114.18], ["TopMetal1", 243.84, 114.18], ["TopMetal1", 303.84, 114.18], ["TopMetal1", 363.84, 114.18], ["TopMetal1", 423.84, 114.18], ["TopMetal1", 483.84, 114.18], ["TopMetal1", 543.84, 114.18], ["TopMetal1", 603.84, 114.18], ["TopMetal1", 663.84, 114.18], ["TopMetal1", 723.84, 114.18], ["TopMetal1", 783.84, 114.18], ["TopMetal1", 843.84, 114.18], ["TopMetal1", 903.84, 114.18], ["TopMetal1", 963.84, 114.18], ["TopMetal1", 1023.84, 114.18], ["TopMetal1", 1083.84, 114.18], ["TopMetal1", 1143.84, 114.18], ["TopMetal1", 1203.84, 114.18], ["TopMetal1", 1263.84, 114.18], ["TopMetal1", 1323.84, 114.18], ["TopMetal1", 1383.84, 114.18],
  ["TopMetal1", 63.84, 174.18], ["TopMetal1", 123.84, 174.18], ["TopMetal1", 183.84, 174.18], ["TopMetal1", 243.84, 174.18], ["TopMetal1", 303.84, 174.18], ["TopMetal1", 363.84, 174.18], ["TopMetal1", 423.84, 174.18], ["TopMetal1", 483.84, 174.18], ["TopMetal1", 543.84, 174.18], ["TopMetal1", 603.84, 174.18], ["TopMetal1", 663.84, 174.18], ["TopMetal1", 723.84, 174.18], ["TopMetal1", 783.84, 174.18], ["TopMetal1", 843.84, 174.18], ["TopMetal1", 903.84, 174.18], ["TopMetal1", 963.84, 174.18], ["TopMetal1", 1023.84, 174.18], ["TopMetal1", 1083.84, 174.18], ["TopMetal1", 1143.84, 174.18], ["TopMetal1", 1203.84, 174.18], ["TopMetal1", 1263.84, 174.18], ["TopMetal1", 1323.84, 174.18], ["TopMetal1", 1383.84, 174.18],
  ["TopMetal1", 63.84, 234.18], ["TopMetal1", 123.84, 234.18], ["TopMetal1", 183.84, 234.18], ["TopMetal1", 243.84, 234.18], ["TopMetal1", 303.84, 234.18], ["TopMetal1", 363.84, 234.18], ["TopMetal1", 423.84, 234.18], ["TopMetal1", 483.84, 234.18], ["TopMetal1", 543.84, 234.18], ["TopMetal1", 603.84, 234.18], ["TopMetal1", 663.84, 234.18], ["TopMetal1", 723.84, 234.18], ["TopMetal1", 783.84, 234.18], ["TopMetal1", 843.84, 234.18], ["TopMetal1", 903.84, 234.18], ["TopMetal1", 963.84, 234.18], ["TopMetal1", 1023.84, 234.18], ["TopMetal1", 1083.84, 234.18], ["TopMetal1", 1143.84, 234.18], ["TopMetal1", 1203.84, 234.18], ["TopMetal1", 1263.84, 234.18], ["TopMetal1", 1323.84, 234.18], ["TopMetal1", 1383.84, 234.18],
  ["TopMetal1", 63.84, 294.18], ["TopMetal1", 123.84, 294.18], ["TopMetal1", 183.84, 294.18], ["TopMetal1", 243.84, 294.18], ["TopMetal1", 303.84, 294.18], ["TopMetal1", 363.84, 294.18], ["TopMetal1", 423.84, 294.18], ["TopMetal1", 483.84, 294.18], ["TopMetal1", 543.84, 294.18], ["TopMetal1", 603.84, 294.18], ["TopMetal1", 663.84, 294.18], ["TopMetal1", 723.84, 294.18], ["TopMetal1", 783.84, 294.18], ["TopMetal1", 843.84, 294.18], ["TopMetal1", 903.84, 294.18], ["TopMetal1", 963.84, 294.18], ["TopMetal1", 1023.84, 294.18], ["TopMetal1", 1083.84, 294.18], ["TopMetal1", 1143.84, 294.18], ["TopMetal1", 1203.84, 294.18], ["TopMetal1", 1263.84, 294.18], ["TopMetal1", 1323.84, 294.18], ["TopMetal1", 1383.84, 294.18],
  ["TopMetal1", 63.84, 354.18], ["TopMetal1", 123.84, 354.18], ["TopMetal1", 183.84, 354.18], ["TopMetal1", 243.84, 354.18], ["TopMetal1", 303.84, 354.18], ["TopMetal1", 363.84, 354.18], ["TopMetal1", 423.84, 354.18], ["TopMetal1", 483.84, 354.18], ["TopMetal1", 543.84, 354.18], ["TopMetal1", 603.84, 354.18], ["TopMetal1", 663.84, 354.18], ["TopMetal1", 723.84, 354.18], ["TopMetal1", 783.84, 354.18], ["TopMetal1", 843.84, 354.18], ["TopMetal1", 903.84, 354.18], ["TopMetal1", 963.84, 354.18], ["TopMetal1", 1023.84, 354.18], ["TopMetal1", 1083.84, 354.18], ["TopMetal1", 1143.84, 354.18], ["TopMetal1", 1203.84, 354.18], ["TopMetal1", 1263.84, 354.18], ["TopMetal1", 1323.84, 354.18], ["TopMetal1", 1383.84, 354.18],
  ["TopMetal1", 63.84, 414.18], ["TopMetal1", 123.84, 414.18], ["TopMetal1", 183.84, 414.18], ["TopMetal1", 243.84, 414.18], ["TopMetal1", 303.84, 414.18], ["TopMetal1", 363.84, 414.18], ["TopMetal1", 423.84, 414.18], ["TopMetal1", 483.84, 414.18], ["TopMetal1", 543.84, 414.18], ["TopMetal1", 603.84, 414.18], ["TopMetal1", 663.84, 414.18], ["TopMetal1", 723.84, 414.18], ["TopMetal1", 783.84, 414.18], ["TopMetal1", 843.84, 414.18], ["TopMetal1", 903.84, 414.18], ["TopMetal1", 963.84, 414.18], ["TopMetal1", 1023.84, 414.18], ["TopMetal1", 1083.84, 414.18], ["TopMetal1", 1143.84, 414.18], ["TopMetal1", 1203.84, 414.18], ["TopMetal1", 1263.84, 414.18], ["TopMetal1", 1323.84, 414.18], ["TopMetal1", 1383.84, 414.18],
  ["TopMetal1", 63.84, 474.18], ["TopMetal1", 123.84, 474.18], ["TopMetal1", 183.84, 474.18], ["TopMetal1", 243.84, 474.18], ["TopMetal1", 303.84, 474.18], ["TopMetal1", 363.84, 474.18], ["TopMetal1", 423.84, 474.18], ["TopMetal1", 483.84, 474.18], ["TopMetal1", 543.84, 474.18], ["TopMetal1", 603.84, 474.18], ["TopMetal1", 663.84, 474.18], ["TopMetal1", 723.84, 474.18], ["TopMetal1", 783.84, 474.18], ["TopMetal1", 843.84, 474.18], ["TopMetal1", 903.84, 474.18], ["TopMetal1", 963.84, 474.18], ["TopMetal1", 1023.84, 474.18], ["TopMetal1", 1083.84, 474.18], ["TopMetal1", 1143.84, 474.18], ["TopMetal1", 1203.84, 474.18], ["TopMetal1", 1263.84, 474.18], ["TopMetal1", 1323.84, 474.18], ["TopMetal1", 1383.84, 474.18],
  ["TopMetal1", 63.84, 534.18], ["TopMetal1", 123.84, 534.18], ["TopMetal1", 183.84, 534.18], ["TopMetal1", 243.84, 534.18], ["TopMetal1", 303.84, 534.18], ["TopMetal1", 363.84, 534.18], ["TopMetal1", 423.84, 534.18], ["TopMetal1", 483.84, 534.18], ["TopMetal1", 543.84, 534.18], ["TopMetal1", 603.84, 534.18], ["TopMetal1", 663.84, 534.18], ["TopMetal1", 723.84, 534.18], ["TopMetal1", 783.84, 534.18], ["TopMetal1", 843.84, 534.18], ["TopMetal1", 903.84, 534.18], ["TopMetal1", 963.84, 534.18], ["TopMetal1", 1023.84, 534.18], ["TopMetal1", 1083.84, 534.18], ["TopMetal1", 1143.84, 534.18], ["TopMetal1", 1203.84, 534.18], ["TopMetal1", 1263.84, 534.18], ["TopMetal1", 1323.84, 534.18], ["TopMetal1", 1383.84, 534.18],
  ["TopMetal1", 63.84, 594.18], ["TopMetal1", 123.84, 594.18], ["TopMetal1", 183.84, 594.18], ["TopMetal1", 243.84, 594.18], ["TopMetal1", 303.84, 594.18], ["TopMetal1", 363.84, 594.18], ["TopMetal1", 423.84, 594.18], ["TopMetal1", 483.84, 594.18], ["TopMetal1", 543.84, 594.18], ["TopMetal1", 603.84, 594.18], ["TopMetal1", 663.84, 594.18], ["TopMetal1", 723.84, 594.18], ["TopMetal1", 783.84, 594.18], ["TopMetal1", 843.84, 594.18], ["TopMetal1", 903.84, 594.18], ["TopMetal1", 963.84, 594.18], ["TopMetal1", 1023.84, 594.18], ["TopMetal1", 1083.84, 594.18], ["TopMetal1", 1143.84, 594.18], ["TopMetal1", 1203.84, 594.18], ["TopMetal1", 1263.84, 594.18], ["TopMetal1", 1323.84, 594.18], ["TopMetal1", 1383.84, 594.18],
  ["TopMetal1", 63.84, 654.18], ["TopMetal1", 123.84, 654.18], ["TopMetal1", 183.84, 654.18], ["TopMetal1", 243.84, 654.18], ["TopMetal1", 303.84, 654.18], ["TopMetal1", 363.84, 654.18], ["TopMetal1", 423.84, 654.18], ["TopMetal1", 483.84, 654.18], ["TopMetal1", 543.84, 654.18], ["TopMetal1", 603.84, 654.18], ["TopMetal1", 663.84, 654.18], ["TopMetal1", 723.84, 654.18], ["TopMetal1", 783.84, 654.18], ["TopMetal1", 843.84, 654.18], ["TopMetal1", 903.84, 654.18], ["TopMetal1", 963.84, 654.18], ["TopMetal1", 1023.84, 654.18], ["TopMetal1", 1083.84, 654.18], ["TopMetal1", 1143.84, 654.18], ["TopMetal1", 1203.84, 654.18], ["TopMetal1", 1263.84, 654.18], ["TopMetal1", 1323.84, 654.18], ["TopMetal1", 1383.84, 654.18],
  ["TopMetal1", 63.84, 714.18], ["TopMetal1", 123.84, 714.18], ["TopMetal1", 183.84, 714.18], ["TopMetal1", 243.84, 714.18], ["TopMetal1", 303.84, 714.18], ["TopMetal1", 363.84, 714.18], ["TopMetal1", 423.84, 714.18], ["TopMetal1", 483.84, 714.18], ["TopMetal1", 543.84, 714.18], ["TopMetal1", 603.84, 714.18], ["TopMetal1", 663.84, 714.18], ["TopMetal1", 723.84, 714.18], ["TopMetal1", 783.84, 714.18], ["TopMetal1", 843.84, 714.18], ["TopMetal1", 903.84, 714.18], ["TopMetal1", 963.84, 714.18], ["TopMetal1", 1023.84, 714.18], ["TopMetal1", 1083.84, 714.18], ["TopMetal1", 1143.84, 714.18], ["TopMetal1", 1203.84, 714.18], ["TopMetal1", 1263.84, 714.18], ["TopMetal1", 1323.84, 714.18], ["TopMetal1", 1383.84, 714.18],
  ["TopMetal1", 63.84, 774.18], ["TopMetal1", 123.84, 774.18], ["TopMetal1", 183.84, 774.18], ["TopMetal1", 243.84, 774.18], ["TopMetal1", 303.84, 774.18], ["TopMetal1", 363.84, 774.18], ["TopMetal1", 423.84, 774.18], ["TopMetal1", 483.84, 774.18], ["TopMetal1", 543.84, 774.18], ["TopMetal1", 603.84, 774.18], ["TopMetal1", 663.84, 774.18], ["TopMetal1", 723.84, 774.18], ["TopMetal1", 783.84, 774.18], ["TopMetal1", 843.84, 774.18], ["TopMetal1", 903.84, 774.18], ["TopMetal1", 963.84, 774.18], ["TopMetal1", 1023.84, 774.18], ["TopMetal1", 1083.84, 774.18], ["TopMetal1", 1143.84, 774.18], ["TopMetal1", 1203.84, 774.18], ["TopMetal1", 1263.84, 774.18], ["TopMetal1", 1323.84, 774.18], ["TopMetal1", 1383.84, 774.18],
  ["TopMetal1", 63.84, 834.18], ["TopMetal1", 123.84, 834.18], ["TopMetal1", 183.84, 834.18], ["TopMetal1", 243.84, 834.18], ["TopMetal1", 303.84, 834.18], ["TopMetal1", 363.84, 834.18], ["TopMetal1", 423.84, 834.18], ["TopMetal1", 483.84, 834.18], ["TopMetal1", 543.84, 834.18], ["TopMetal1", 603.84, 834.18], ["TopMetal1", 663.84, 834.18], ["TopMetal1", 723.84, 834.18], ["TopMetal1", 783.84, 834.18], ["TopMetal1", 843.84, 834.18], ["TopMetal1", 903.84, 834.18], ["TopMetal1", 963.84, 834.18], ["TopMetal1", 1023.84, 834.18], ["TopMetal1", 1083.84, 834.18], ["TopMetal1", 1143.84, 834.18], ["TopMetal1", 1203.84, 834.18], ["TopMetal1", 1263.84, 834.18], ["TopMetal1", 1323.84, 834.18], ["TopMetal1", 1383.84, 834.18],
]
sources.VSS = [
  ["TopMetal1", 33.84, 24.18], ["TopMetal1", 93.84, 24.18], ["TopMetal1", 153.84, 24.18], ["TopMetal1", 213.84, 24.18], ["TopMetal1", 273.84, 24.18], ["TopMetal1", 333.84, 24.18], ["TopMetal1", 393.84, 24.18], ["TopMetal1", 453.84, 24.18], ["TopMetal1", 513.84, 24.18], ["TopMetal1", 573.84, 24.18], ["TopMetal1", 633.84, 24.18], ["TopMetal1", 693.84, 24.18], ["TopMetal1", 753.84, 24.18], ["TopMetal1", 813.84, 24.18], ["TopMetal1", 873.84, 24.18], ["TopMetal1", 933.84, 24.18], ["TopMetal1", 993.84, 24.18], ["TopMetal1", 1053.84, 24.18], ["TopMetal1", 1113.84, 24.18], ["TopMetal1", 1173.84, 24.18], ["TopMetal1", 1233.84, 24.18], ["TopMetal1", 1293.84, 24.18], ["TopMetal1", 1353.84, 24.18], ["TopMetal1", 1413.84, 24.18],
  ["TopMetal1", 33.84, 84.18], ["TopMetal1", 93.84, 84.18], ["TopMetal1", 153.84, 84.18], ["TopMetal1", 213.84, 84.18], ["TopMetal1", 273.84, 84.18], ["TopMetal1", 333.84, 84.18], ["TopMetal1", 393.84, 84.18], ["TopMetal1", 453.84, 84.18], ["TopMetal1", 513.84, 84.18], ["TopMetal1", 573.84, 84.18], ["TopMetal1", 633.84, 84.18], ["TopMetal1", 693.84, 84.18], ["TopMetal1", 753.84, 84.18], ["TopMetal1", 813.84, 84.18], ["TopMetal1", 873.84, 84.18], ["TopMetal1", 933.84, 84.18], ["TopMetal1", 993.84, 84.18], ["TopMetal1", 1053.84, 84.18], ["TopMetal1", 1113.84, 84.18], ["TopMetal1", 1173.84, 84.18], ["TopMetal1", 1233.84, 84.18], ["TopMetal1", 1293.84, 84.18], ["TopMetal1", 1353.84, 84.18], ["TopMetal1", 1413.84, 84.18],
  ["TopMetal1", 33.84, 144.18], ["TopMetal1", 93.84, 144.18], ["TopMetal1", 153.84, 144.18], ["TopMetal1", 213.84, 144.18], ["TopMetal1", 273.84, 144.18], ["TopMetal1", 333.84, 144.18], ["TopMetal1", 393.84, 144.18], ["TopMetal1", 453.84, 144.18], ["TopMetal1", 513.84, 144.18], ["TopMetal1", 573.84, 144.18], ["TopMetal1", 633.84, 144.18], ["TopMetal1", 693.84, 144.18], ["TopMetal1", 753.84, 144.18], ["TopMetal1", 813.84, 144.18], ["TopMetal1", 873.84, 144.18], ["TopMetal1", 933.84, 144.18], ["TopMetal1", 993.84, 144.18], ["TopMetal1", 1053.84, 144.18], ["TopMetal1", 1113.84, 144.18], ["TopMetal1", 1173.84, 144.18], ["TopMetal1", 1233.84, 144.18], ["TopMetal1", 1293.84, 144.18], ["TopMetal1", 1353.84, 144.18], ["TopMetal1", 1413.84, 144.18],
  ["TopMetal1", 33.84, 204.18], ["TopMetal1", 93.84, 204.18], ["TopMetal1", 153.84, 204.18], ["TopMetal1", 213.84, 204.18], ["TopMetal1", 273.84, 204.18], ["TopMetal1", 333.84, 204.18], ["TopMetal1", 393.84, 204.18], ["TopMetal1", 453.84, 204.18], ["TopMetal1", 513.84, 204.18], ["TopMetal1", 573.84, 204.18], ["TopMetal1", 633.84, 204.18], ["TopMetal1", 693.84, 204.18], ["TopMetal1", 753.84, 204.18], ["TopMetal1", 813.84, 204.18], ["TopMetal1", 873.84, 204.18], ["TopMetal1", 933.84, 204.18], ["TopMetal1", 993.84, 204.18], ["TopMetal1", 1053.84, 204.18], ["TopMetal1", 1113.84, 204.18], ["TopMetal1", 1173.84, 204.18], ["TopMetal1", 1233.84, 204.18], ["TopMetal1", 1293.84, 204.18], ["TopMetal1", 1353.84, 204.18], ["TopMetal1", 1413.84, 204.18],
  ["TopMetal1", 33.84, 264.18], ["TopMetal1", 93.84, 264.18], ["TopMetal1", 153.84, 264.18], ["TopMetal1", 213.84, 264.18], ["TopMetal1", 273.84, 264.18], ["TopMetal1", 333.84, 264.18], ["TopMetal1", 393.84, 264.18], ["TopMetal1", 453.84, 264.18], ["TopMetal1", 513.84, 264.18], ["TopMetal1", 573.84, 264.18], ["TopMetal1", 633.84, 264.18], ["TopMetal1", 693.84, 264.18], ["TopMetal1", 753.84, 264.18], ["TopMetal1", 813.84, 264.18], ["TopMetal1", 873.84, 264.18], ["TopMetal1", 933.84, 264.18], ["TopMetal1", 993.84, 264.18], ["TopMetal1", 1053.84, 264.18], ["TopMetal1", 1113.84, 264.18], ["TopMetal1", 1173.84, 264.18], ["TopMetal1", 1233.84, 264.18], ["TopMetal1", 1293.84, 264.18], ["TopMetal1", 1353.84, 264.18], ["TopMetal1", 1413.84, 264.18],
  ["TopMetal1", 33.84, 324.18], ["TopMetal1", 93.84, 324.18], ["TopMetal1", 153.84, 324.18], ["TopMetal1", 213.84, 324.18], ["TopMetal1", 273.84, 324.18], ["TopMetal1", 333.84, 324.18], ["TopMetal1", 393.84, 324.18], ["TopMetal1", 453.84, 324.18], ["TopMetal1", 513.84, 324.18], ["TopMetal1", 573.84, 324.18], ["TopMetal1", 633.84, 324.18], ["TopMetal1", 693.84, 324.18], ["TopMetal1", 753.84, 324.18], ["TopMetal1", 813.84, 324.18], ["TopMetal1", 873.84, 324.18], ["TopMetal1", 933.84, 324.18], ["TopMetal1", 993.84, 324.18], ["TopMetal1", 1053.84, 324.18], ["TopMetal1", 1113.84, 324.18], ["TopMetal1", 1173.84, 324.18], ["TopMetal1", 1233.84, 324.18], ["TopMetal1", 1293.84, 324.18], ["TopMetal1", 1353.84, 324.18], ["TopMetal1", 1413.84, 324.18],
  ["TopMetal1", 33.84, 384.18], ["TopMetal1", 93.84, 384.18], ["TopMetal1", 153.84, 384.18], ["TopMetal1", 213.84, 384.18], ["TopMetal1", 273.84, 384.18], ["TopMetal1", 333.84, 384.18], ["TopMetal1", 393.84, 384.18], ["TopMetal1", 453.84, 384.18], ["TopMetal1", 513.84, 384.18], ["TopMetal1", 573.84, 384.18], ["TopMetal1", 633.84, 384.18], ["TopMetal1", 693.84, 384.18], ["TopMetal1", 753.84, 384.18], ["TopMetal1", 813.84, 384.18], ["TopMetal1", 873.84, 384.18], ["TopMetal1", 933.84, 384.18], ["TopMetal1", 993.84, 384.18], ["TopMetal1", 1053.84, 384.18], ["TopMetal1", 1113.84, 384.18], ["TopMetal1", 1173.84, 384.18], ["TopMetal1", 1233.84, 384.18], ["TopMetal1", 1293.84, 384.18], ["TopMetal1", 1353.84, 384.18], ["TopMetal1", 1413.84, 384.18],
  ["TopMetal1", 33.84, 444.18], ["TopMetal1", 93.84, 444.18], ["TopMetal1", 153.84, 444.18], ["TopMetal1", 213.84, 444.18], ["TopMetal1", 273.84, 444.18], ["TopMetal1", 333.84, 444.18], ["TopMetal1", 393.84, 444.18], ["TopMetal1", 453.84, 444.18], ["TopMetal1", 513.84, 444.18], ["TopMetal1", 573.84, 444.18], ["TopMetal1", 633.84, 444.18], ["TopMetal1", 693.84, 444.18], ["TopMetal1", 753.84, 444.18], ["TopMetal1", 813.84, 444.18], ["TopMetal1", 873.84, 444.18], ["TopMetal1", 933.84, 444.18], ["TopMetal1", 993.84, 444.18], ["TopMetal1", 1053.84, 444.18], ["TopMetal1", 1113.84, 444.18], ["TopMetal1", 1173.84, 444.18], ["TopMetal1", 1233.84, 444.18], ["TopMetal1", 1293.84, 444.18], ["TopMetal1", 1353.84, 444.18], ["TopMetal1", 1413.84, 444.18],
  ["TopMetal1", 33.84, 504.18], ["TopMetal1", 93.84, 504.18], ["TopMetal1", 153.84, 504.18], ["TopMetal1", 213.84, 504.18], ["TopMetal1", 273.84, 504.18], ["TopMetal1", 333.84, 504.18], ["TopMetal1", 393.84, 504.18], ["TopMetal1", 453.84, 504.18], ["TopMetal1", 513.84, 504.18], ["TopMetal1", 573.84, 504.18], ["TopMetal1", 633.84, 504.18], ["TopMetal1", 693.84, 504.18], ["TopMetal1", 753.84, 504.18], ["TopMetal1", 813.84, 504.18], ["TopMetal1", 873.84, 504.18], ["TopMetal1", 933.84, 504.18], ["TopMetal1", 993.84, 504.18], ["TopMetal1", 1053.84, 504.18], ["TopMetal1", 1113.84, 504.18], ["TopMetal1", 1173.84, 504.18], ["TopMetal1", 1233.84, 504.18], ["TopMetal1", 1293.84, 504.18], ["TopMetal1", 1353.84, 504.18], ["TopMetal1", 1413.84, 504.18],
  ["TopMetal1", 33.84, 564.18], ["TopMetal1", 93.84, 564.18], ["TopMetal1", 153.84, 564.18], ["TopMetal1", 213.84, 564.18], ["TopMetal1", 273.84, 564.18], ["TopMetal1", 333.84, 564.18], ["TopMetal1", 393.84, 564.18], ["TopMetal1", 453.84, 564.18], ["TopMetal1", 513.84, 564.18], ["TopMetal1", 573.84, 564.18], ["TopMetal1", 633.84, 564.18], ["TopMetal1", 693.84, 564.18], ["TopMetal1", 753.84, 564.18], ["TopMetal1", 813.84, 564.18], ["TopMetal1", 873.84, 564.18], ["TopMetal1", 933.84, 564.18], ["TopMetal1", 993.84, 564.18], ["TopMetal1", 1053.84, 564.18], ["TopMetal1", 1113.84, 564.18], ["TopMetal1", 1173.84, 564.18], ["TopMetal1", 1233.84, 564.18], ["TopMetal1", 1293.84, 564.18], ["TopMetal1", 1353.84, 564.18], ["TopMetal1", 1413.84, 564.18],
  ["TopMetal1", 33.84, 624.18], ["TopMetal1", 93.84, 624.18], ["TopMetal1", 153.84, 624.18], ["TopMetal1", 213.84, 624.18], ["TopMetal1", 273.84, 624.18], ["TopMetal1", 333.84, 624.18], ["TopMetal1", 393.84, 624.18], ["TopMetal1", 453.84, 624.18], ["TopMetal1", 513.84, 624.18], ["TopMetal1", 573.84, 624.18], ["TopMetal1", 633.84, 624.18], ["TopMetal1", 693.84, 624.18], ["TopMetal1", 753.84, 624.18], ["TopMetal1", 813.84, 624.18], ["TopMetal1", 873.84, 624.18], ["TopMetal1", 933.84, 624.18], ["TopMetal1", 993.84, 624.18], ["TopMetal1", 1053.84, 624.18], ["TopMetal1", 1113.84, 624.18], ["TopMetal1", 1173.84, 624.18], ["TopMetal1", 1233.84, 624.18], ["TopMetal1", 1293.84, 624.18], ["TopMetal1", 1353.84, 624.18], ["TopMetal1", 1413.84, 624.18],
  ["TopMetal1", 33.84, 684.18], ["TopMetal1", 93.84, 684.18], ["TopMetal1", 153.84, 684.18], ["TopMetal1", 213.84, 684.18], ["TopMetal1", 273.84, 684.18], ["TopMetal1", 333.84, 684.18], ["TopMetal1", 393.84, 684.18], ["TopMetal1", 453.84, 684.18], ["TopMetal1", 513.84, 684.18], ["TopMetal1", 573.84, 684.18], ["TopMetal1", 633.84, 684.18], ["TopMetal1", 693.84, 684.18], ["TopMetal1", 753.84, 684.18], ["TopMetal1", 813.84, 684.18], ["TopMetal1", 873.84, 684.18], ["TopMetal1", 933.84, 684.18], ["TopMetal1", 993.84, 684.18], ["TopMetal1", 1053.84, 684.18], ["TopMetal1", 1113.84, 684.18], ["TopMetal1", 1173.84, 684.18], ["TopMetal1", 1233.84, 684.18], ["TopMetal1", 1293.84, 684.18], ["TopMetal1", 1353.84, 684.18], ["TopMetal1", 1413.84, 684.18],
  ["TopMetal1", 33.84, 744.18], ["TopMetal1", 93.84, 744.18], ["TopMetal1", 153.84, 744.18], ["TopMetal1", 213.84, 744.18], ["TopMetal1", 273.84, 744.18], ["TopMetal1", 333.84, 744.18], ["TopMetal1", 393.84, 744.18], ["TopMetal1", 453.84, 744.18], ["TopMetal1", 513.84, 744.18], ["TopMetal1", 573.84, 744.18], ["TopMetal1", 633.84, 744.18], ["TopMetal1", 693.84, 744.18], ["TopMetal1", 753.84, 744.18], ["TopMetal1", 813.84, 744.18], ["TopMetal1", 873.84, 744.18], ["TopMetal1", 933.84, 744.18], ["TopMetal1", 993.84, 744.18], ["TopMetal1", 1053.84, 744.18], ["TopMetal1", 1113.84, 744.18], ["TopMetal1", 1173.84, 744.18], ["TopMetal1", 1233.84, 744.18], ["TopMetal1", 1293.84, 744.18], ["TopMetal1", 1353.84, 744.18], ["TopMetal1", 1413.84, 744.18],
  ["TopMetal1", 33.84, 804.18], ["TopMetal1", 93.84, 804.18], ["TopMetal1", 153.84, 804.18], ["TopMetal1", 213.84, 804.18], ["TopMetal1", 273.84, 804.18], ["TopMetal1", 333.84, 804.18], ["TopMetal1", 393.84, 804.18], ["TopMetal1", 453.84, 804.18], ["TopMetal1", 513.84, 804.18], ["TopMetal1", 573.84, 804.18], ["TopMetal1", 633.84, 804.18], ["TopMetal1", 693.84, 804.18], ["TopMetal1", 753.84, 804.18], ["TopMetal1", 813.84, 804.18], ["TopMetal1", 873.84, 804.18], ["TopMetal1", 933.84, 804.18], ["TopMetal1", 993.84, 804.18], ["TopMetal1", 1053.84, 804.18], ["TopMetal1", 1113.84, 804.18], ["TopMetal1", 1173.84, 804.18], ["TopMetal1", 1233.84, 804.18], ["TopMetal1", 1293.84, 804.18], ["TopMetal1", 1353.84, 804.18], ["TopMetal1", 1413.84, 804.18],
  ["TopMetal1", 33.84, 864.18], ["TopMetal1", 93.84, 864.18], ["TopMetal1", 153.84, 864.18], ["TopMetal1", 213.84, 864.18], ["TopMetal1", 273.84, 864.18], ["TopMetal1", 333.84, 864.18], ["TopMetal1", 393.84, 864.18], ["TopMetal1", 453.84, 864.18], ["TopMetal1", 513.84, 864.18], ["TopMetal1", 573.84, 864.18], ["TopMetal1", 633.84, 864.18], ["TopMetal1", 693.84, 864.18], ["TopMetal1", 753.84, 864.18], ["TopMetal1", 813.84, 864.18], ["TopMetal1", 873.84, 864.18], ["TopMetal1", 933.84, 864.18], ["TopMetal1", 993.84, 864.18], ["TopMetal1", 1053.84, 864.18], ["TopMetal1", 1113.84, 864.18], ["TopMetal1", 1173.84, 864.18], ["TopMetal1", 1233.84, 864.18], ["TopMetal1", 1293.84, 864.18], ["TopMetal1", 1353.84, 864.18], ["TopMetal1", 1413.84, 864.18],
]
