include = "signoff/rgn_path.limits.toml"
design = "designs/rgn_path.json"
name = "rgn_path-$variant"

[files]
synth = "build/rgn_path/synth/rgn_path.v"
def = "build/rgn_path/final/rgn_path.def"
gds = "build/rgn_path/final/rgn_path.gds"

[[mode]]
name = "func"
sdc = ["sdc/rgn_path_func.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/rgn_path_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rgn_path_shift.sdc"]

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or clock mux for test_mode to select"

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

# fed only where the top's TopMetal2 straps land on the TopMetal1 pins of u_path0,
# as scripts/power_sources.py finds them in both final layouts
sources.VDD = [
  ["TopMetal1", 63.84, 49.92], ["TopMetal1", 123.84, 49.92], ["TopMetal1", 183.84, 49.92], ["TopMetal1", 243.84, 49.92], ["TopMetal1", 303.84, 49.92], ["TopMetal1", 363.84, 49.92], ["TopMetal1", 423.84, 49.92], ["TopMetal1", 483.84, 49.92], ["TopMetal1", 543.84, 49.92], ["TopMetal1", 603.84, 49.92], ["TopMetal1", 663.84, 49.92], ["TopMetal1", 723.84, 49.92], ["TopMetal1", 783.84, 49.92], ["TopMetal1", 843.84, 49.92], ["TopMetal1", 903.84, 49.92], ["TopMetal1", 963.84, 49.92], ["TopMetal1", 1023.84, 49.92], ["TopMetal1", 1083.84, 49.92], ["TopMetal1", 1143.84, 49.92], ["TopMetal1", 1203.84, 49.92], ["TopMetal1", 1263.84, 49.92], ["TopMetal1", 1323.84, 49.92], ["TopMetal1", 1383.84, 49.92], ["TopMetal1", 1443.84, 49.92],
  ["TopMetal1", 63.84, 109.92], ["TopMetal1", 123.84, 109.92], ["TopMetal1", 183.84, 109.92], ["TopMetal1", 243.84, 109.92], ["TopMetal1", 303.84, 109.92], ["TopMetal1", 363.84, 109.92], ["TopMetal1", 423.84, 109.92], ["TopMetal1", 483.84, 109.92], ["TopMetal1", 543.84, 109.92], ["TopMetal1", 603.84, 109.92], ["TopMetal1", 663.84, 109.92], ["TopMetal1", 723.84, 109.92], ["TopMetal1", 783.84, 109.92], ["TopMetal1", 843.84, 109.92], ["TopMetal1", 903.84, 109.92], ["TopMetal1", 963.84, 109.92], ["TopMetal1", 1023.84, 109.92], ["TopMetal1", 1083.84, 109.92], ["TopMetal1", 1143.84, 109.92], ["TopMetal1", 1203.84, 109.92], ["TopMetal1", 1263.84, 109.92], ["TopMetal1", 1323.84, 109.92], ["TopMetal1", 1383.84, 109.92], ["TopMetal1", 1443.84, 109.92],
  ["TopMetal1", 63.84, 169.92], ["TopMetal1", 123.84, 169.92], ["TopMetal1", 183.84, 169.92], ["TopMetal1", 243.84, 169.92], ["TopMetal1", 303.84, 169.92], ["TopMetal1", 363.84, 169.92], ["TopMetal1", 423.84, 169.92], ["TopMetal1", 483.84, 169.92], ["TopMetal1", 543.84, 169.92], ["TopMetal1", 603.84, 169.92], ["TopMetal1", 663.84, 169.92], ["TopMetal1", 723.84, 169.92], ["TopMetal1", 783.84, 169.92], ["TopMetal1", 843.84, 169.92], ["TopMetal1", 903.84, 169.92], ["TopMetal1", 963.84, 169.92], ["TopMetal1", 1023.84, 169.92], ["TopMetal1", 1083.84, 169.92], ["TopMetal1", 1143.84, 169.92], ["TopMetal1", 1203.84, 169.92], ["TopMetal1", 1263.84, 169.92], ["TopMetal1", 1323.84, 169.92], ["TopMetal1", 1383.84, 169.92], ["TopMetal1", 1443.84, 169.92],
  ["TopMetal1", 63.84, 229.92], ["TopMetal1", 123.84, 229.92], ["TopMetal1", 183.84, 229.92], ["TopMetal1", 243.84, 229.92], ["TopMetal1", 303.84, 229.92], ["TopMetal1", 363.84, 229.92], ["TopMetal1", 423.84, 229.92], ["TopMetal1", 483.84, 229.92], ["TopMetal1", 543.84, 229.92], ["TopMetal1", 603.84, 229.92], ["TopMetal1", 663.84, 229.92], ["TopMetal1", 723.84, 229.92], ["TopMetal1", 783.84, 229.92], ["TopMetal1", 843.84, 229.92], ["TopMetal1", 903.84, 229.92], ["TopMetal1", 963.84, 229.92], ["TopMetal1", 1023.84, 229.92], ["TopMetal1", 1083.84, 229.92], ["TopMetal1", 1143.84, 229.92], ["TopMetal1", 1203.84, 229.92], ["TopMetal1", 1263.84, 229.92], ["TopMetal1", 1323.84, 229.92], ["TopMetal1", 1383.84, 229.92], ["TopMetal1", 1443.84, 229.92],
  ["TopMetal1", 63.84, 289.92], ["TopMetal1", 123.84, 289.92], ["TopMetal1", 183.84, 289.92], ["TopMetal1", 243.84, 289.92], ["TopMetal1", 303.84, 289.92], ["TopMetal1", 363.84, 289.92], ["TopMetal1", 423.84, 289.92], ["TopMetal1", 483.84, 289.92], ["TopMetal1", 543.84, 289.92], ["TopMetal1", 603.84, 289.92], ["TopMetal1", 663.84, 289.92], ["TopMetal1", 723.84, 289.92], ["TopMetal1", 783.84, 289.92], ["TopMetal1", 843.84, 289.92], ["TopMetal1", 903.84, 289.92], ["TopMetal1", 963.84, 289.92], ["TopMetal1", 1023.84, 289.92], ["TopMetal1", 1083.84, 289.92], ["TopMetal1", 1143.84, 289.92], ["TopMetal1", 1203.84, 289.92], ["TopMetal1", 1263.84, 289.92], ["TopMetal1", 1323.84, 289.92], ["TopMetal1", 1383.84, 289.92], ["TopMetal1", 1443.84, 289.92],
  ["TopMetal1", 63.84, 349.92], ["TopMetal1", 123.84, 349.92], ["TopMetal1", 183.84, 349.92], ["TopMetal1", 243.84, 349.92], ["TopMetal1", 303.84, 349.92], ["TopMetal1", 363.84, 349.92], ["TopMetal1", 423.84, 349.92], ["TopMetal1", 483.84, 349.92], ["TopMetal1", 543.84, 349.92], ["TopMetal1", 603.84, 349.92], ["TopMetal1", 663.84, 349.92], ["TopMetal1", 723.84, 349.92], ["TopMetal1", 783.84, 349.92], ["TopMetal1", 843.84, 349.92], ["TopMetal1", 903.84, 349.92], ["TopMetal1", 963.84, 349.92], ["TopMetal1", 1023.84, 349.92], ["TopMetal1", 1083.84, 349.92], ["TopMetal1", 1143.84, 349.92], ["TopMetal1", 1203.84, 349.92], ["TopMetal1", 1263.84, 349.92], ["TopMetal1", 1323.84, 349.92], ["TopMetal1", 1383.84, 349.92], ["TopMetal1", 1443.84, 349.92],
  ["TopMetal1", 63.84, 409.92], ["TopMetal1", 123.84, 409.92], ["TopMetal1", 183.84, 409.92], ["TopMetal1", 243.84, 409.92], ["TopMetal1", 303.84, 409.92], ["TopMetal1", 363.84, 409.92], ["TopMetal1", 423.84, 409.92], ["TopMetal1", 483.84, 409.92], ["TopMetal1", 543.84, 409.92], ["TopMetal1", 603.84, 409.92], ["TopMetal1", 663.84, 409.92], ["TopMetal1", 723.84, 409.92], ["TopMetal1", 783.84, 409.92], ["TopMetal1", 843.84, 409.92], ["TopMetal1", 903.84, 409.92], ["TopMetal1", 963.84, 409.92], ["TopMetal1", 1023.84, 409.92], ["TopMetal1", 1083.84, 409.92], ["TopMetal1", 1143.84, 409.92], ["TopMetal1", 1203.84, 409.92], ["TopMetal1", 1263.84, 409.92], ["TopMetal1", 1323.84, 409.92], ["TopMetal1", 1383.84, 409.92], ["TopMetal1", 1443.84, 409.92],
  ["TopMetal1", 63.84, 469.92], ["TopMetal1", 123.84, 469.92], ["TopMetal1", 183.84, 469.92], ["TopMetal1", 243.84, 469.92], ["TopMetal1", 303.84, 469.92], ["TopMetal1", 363.84, 469.92], ["TopMetal1", 423.84, 469.92], ["TopMetal1", 483.84, 469.92], ["TopMetal1", 543.84, 469.92], ["TopMetal1", 603.84, 469.92], ["TopMetal1", 663.84, 469.92], ["TopMetal1", 723.84, 469.92], ["TopMetal1", 783.84, 469.92], ["TopMetal1", 843.84, 469.92], ["TopMetal1", 903.84, 469.92], ["TopMetal1", 963.84, 469.92], ["TopMetal1", 1023.84, 469.92], ["TopMetal1", 1083.84, 469.92], ["TopMetal1", 1143.84, 469.92], ["TopMetal1", 1203.84, 469.92], ["TopMetal1", 1263.84, 469.92], ["TopMetal1", 1323.84, 469.92], ["TopMetal1", 1383.84, 469.92], ["TopMetal1", 1443.84, 469.92],
  ["TopMetal1", 63.84, 529.92], ["TopMetal1", 123.84, 529.92], ["TopMetal1", 183.84, 529.92], ["TopMetal1", 243.84, 529.92], ["TopMetal1", 303.84, 529.92], ["TopMetal1", 363.84, 529.92], ["TopMetal1", 423.84, 529.92], ["TopMetal1", 483.84, 529.92], ["TopMetal1", 543.84, 529.92], ["TopMetal1", 603.84, 529.92], ["TopMetal1", 663.84, 529.92], ["TopMetal1", 723.84, 529.92], ["TopMetal1", 783.84, 529.92], ["TopMetal1", 843.84, 529.92], ["TopMetal1", 903.84, 529.92], ["TopMetal1", 963.84, 529.92], ["TopMetal1", 1023.84, 529.92], ["TopMetal1", 1083.84, 529.92], ["TopMetal1", 1143.84, 529.92], ["TopMetal1", 1203.84, 529.92], ["TopMetal1", 1263.84, 529.92], ["TopMetal1", 1323.84, 529.92], ["TopMetal1", 1383.84, 529.92], ["TopMetal1", 1443.84, 529.92],
  ["TopMetal1", 63.84, 589.92], ["TopMetal1", 123.84, 589.92], ["TopMetal1", 183.84, 589.92], ["TopMetal1", 243.84, 589.92], ["TopMetal1", 303.84, 589.92], ["TopMetal1", 363.84, 589.92], ["TopMetal1", 423.84, 589.92], ["TopMetal1", 483.84, 589.92], ["TopMetal1", 543.84, 589.92], ["TopMetal1", 603.84, 589.92], ["TopMetal1", 663.84, 589.92], ["TopMetal1", 723.84, 589.92], ["TopMetal1", 783.84, 589.92], ["TopMetal1", 843.84, 589.92], ["TopMetal1", 903.84, 589.92], ["TopMetal1", 963.84, 589.92], ["TopMetal1", 1023.84, 589.92], ["TopMetal1", 1083.84, 589.92], ["TopMetal1", 1143.84, 589.92], ["TopMetal1", 1203.84, 589.92], ["TopMetal1", 1263.84, 589.92], ["TopMetal1", 1323.84, 589.92], ["TopMetal1", 1383.84, 589.92], ["TopMetal1", 1443.84, 589.92],
  ["TopMetal1", 63.84, 649.92], ["TopMetal1", 123.84, 649.92], ["TopMetal1", 183.84, 649.92], ["TopMetal1", 243.84, 649.92], ["TopMetal1", 303.84, 649.92], ["TopMetal1", 363.84, 649.92], ["TopMetal1", 423.84, 649.92], ["TopMetal1", 483.84, 649.92], ["TopMetal1", 543.84, 649.92], ["TopMetal1", 603.84, 649.92], ["TopMetal1", 663.84, 649.92], ["TopMetal1", 723.84, 649.92], ["TopMetal1", 783.84, 649.92], ["TopMetal1", 843.84, 649.92], ["TopMetal1", 903.84, 649.92], ["TopMetal1", 963.84, 649.92], ["TopMetal1", 1023.84, 649.92], ["TopMetal1", 1083.84, 649.92], ["TopMetal1", 1143.84, 649.92], ["TopMetal1", 1203.84, 649.92], ["TopMetal1", 1263.84, 649.92], ["TopMetal1", 1323.84, 649.92], ["TopMetal1", 1383.84, 649.92], ["TopMetal1", 1443.84, 649.92],
  ["TopMetal1", 63.84, 709.92], ["TopMetal1", 123.84, 709.92], ["TopMetal1", 183.84, 709.92], ["TopMetal1", 243.84, 709.92], ["TopMetal1", 303.84, 709.92], ["TopMetal1", 363.84, 709.92], ["TopMetal1", 423.84, 709.92], ["TopMetal1", 483.84, 709.92], ["TopMetal1", 543.84, 709.92], ["TopMetal1", 603.84, 709.92], ["TopMetal1", 663.84, 709.92], ["TopMetal1", 723.84, 709.92], ["TopMetal1", 783.84, 709.92], ["TopMetal1", 843.84, 709.92], ["TopMetal1", 903.84, 709.92], ["TopMetal1", 963.84, 709.92], ["TopMetal1", 1023.84, 709.92], ["TopMetal1", 1083.84, 709.92], ["TopMetal1", 1143.84, 709.92], ["TopMetal1", 1203.84, 709.92], ["TopMetal1", 1263.84, 709.92], ["TopMetal1", 1323.84, 709.92], ["TopMetal1", 1383.84, 709.92], ["TopMetal1", 1443.84, 709.92],
  ["TopMetal1", 63.84, 769.92], ["TopMetal1", 123.84, 769.92], ["TopMetal1", 183.84, 769.92], ["TopMetal1", 243.84, 769.92], ["TopMetal1", 303.84, 769.92], ["TopMetal1", 363.84, 769.92], ["TopMetal1", 423.84, 769.92], ["TopMetal1", 483.84, 769.92], ["TopMetal1", 543.84, 769.92], ["TopMetal1", 603.84, 769.92], ["TopMetal1", 663.84, 769.92], ["TopMetal1", 723.84, 769.92], ["TopMetal1", 783.84, 769.92], ["TopMetal1", 843.84, 769.92], ["TopMetal1", 903.84, 769.92], ["TopMetal1", 963.84, 769.92], ["TopMetal1", 1023.84, 769.92], ["TopMetal1", 1083.84, 769.92], ["TopMetal1", 1143.84, 769.92], ["TopMetal1", 1203.84, 769.92], ["TopMetal1", 1263.84, 769.92], ["TopMetal1", 1323.84, 769.92], ["TopMetal1", 1383.84, 769.92], ["TopMetal1", 1443.84, 769.92],
  ["TopMetal1", 63.84, 829.92], ["TopMetal1", 123.84, 829.92], ["TopMetal1", 183.84, 829.92], ["TopMetal1", 243.84, 829.92], ["TopMetal1", 303.84, 829.92], ["TopMetal1", 363.84, 829.92], ["TopMetal1", 423.84, 829.92], ["TopMetal1", 483.84, 829.92], ["TopMetal1", 543.84, 829.92], ["TopMetal1", 603.84, 829.92], ["TopMetal1", 663.84, 829.92], ["TopMetal1", 723.84, 829.92], ["TopMetal1", 783.84, 829.92], ["TopMetal1", 843.84, 829.92], ["TopMetal1", 903.84, 829.92], ["TopMetal1", 963.84, 829.92], ["TopMetal1", 1023.84, 829.92], ["TopMetal1", 1083.84, 829.92], ["TopMetal1", 1143.84, 829.92], ["TopMetal1", 1203.84, 829.92], ["TopMetal1", 1263.84, 829.92], ["TopMetal1", 1323.84, 829.92], ["TopMetal1", 1383.84, 829.92], ["TopMetal1", 1443.84, 829.92],
  ["TopMetal1", 63.84, 889.92], ["TopMetal1", 123.84, 889.92], ["TopMetal1", 183.84, 889.92], ["TopMetal1", 243.84, 889.92], ["TopMetal1", 303.84, 889.92], ["TopMetal1", 363.84, 889.92], ["TopMetal1", 423.84, 889.92], ["TopMetal1", 483.84, 889.92], ["TopMetal1", 543.84, 889.92], ["TopMetal1", 603.84, 889.92], ["TopMetal1", 663.84, 889.92], ["TopMetal1", 723.84, 889.92], ["TopMetal1", 783.84, 889.92], ["TopMetal1", 843.84, 889.92], ["TopMetal1", 903.84, 889.92], ["TopMetal1", 963.84, 889.92], ["TopMetal1", 1023.84, 889.92], ["TopMetal1", 1083.84, 889.92], ["TopMetal1", 1143.84, 889.92], ["TopMetal1", 1203.84, 889.92], ["TopMetal1", 1263.84, 889.92], ["TopMetal1", 1323.84, 889.92], ["TopMetal1", 1383.84, 889.92], ["TopMetal1", 1443.84, 889.92],
  ["TopMetal1", 63.84, 949.85], ["TopMetal1", 123.84, 949.85], ["TopMetal1", 183.84, 949.85], ["TopMetal1", 243.84, 949.85], ["TopMetal1", 303.84, 949.85], ["TopMetal1", 363.84, 949.85], ["TopMetal1", 423.84, 949.85], ["TopMetal1", 483.84, 949.85], ["TopMetal1", 543.84, 949.85], ["TopMetal1", 603.84, 949.85], ["TopMetal1", 663.84, 949.85], ["TopMetal1", 843.84, 949.85], ["TopMetal1", 903.84, 949.85], ["TopMetal1", 963.84, 949.85], ["TopMetal1", 1023.84, 949.85], ["TopMetal1", 1083.84, 949.85], ["TopMetal1", 1143.84, 949.85], ["TopMetal1", 1203.84, 949.85], ["TopMetal1", 1263.84, 949.85], ["TopMetal1", 1323.84, 949.85], ["TopMetal1", 1383.84, 949.85], ["TopMetal1", 1443.84, 949.85],
  ["TopMetal1", 723.84, 949.92], ["TopMetal1", 783.84, 949.92],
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
