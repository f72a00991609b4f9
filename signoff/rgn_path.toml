include = "signoff/rgn_path.limits.toml"
design = "designs/rgn_path.json"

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

[power]
workload = "test=workload"
