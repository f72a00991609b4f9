include = "signoff/rgn_top.limits.toml"
design = "design.json"
name = "rgn_top_2_4-$variant"

[files]
synth = "build/release_2_4/rgn_top/synth/rgn_top.v"
def = "build/release_2_4/rgn_top/final/rgn_top.def"
gds = "build/release_2_4/rgn_top/final/rgn_top.gds"

# release 2.4 keeps release 2.0's outline, ports, pin positions and pin order
[frozen]
start = "build/release_2_0/rgn_top/final/rgn_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 is release 2.3 with the top's clock tree aimed anew at the partitions and is laid out again inside release 2.0's outline; the top's ports, pins, pin order and outline stay release 2.0's"

# the compact outline, as release 2.0
[[goal]]
figure = "die_area_um2"
max = 6264000

[[mode]]
name = "func"
sdc = ["sdc/rgn_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/rgn_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rgn_top_shift.sdc"]


# the tests of release 1.3's clock gates, beside the locked testbench
[[extra_bench]]
top = "rgn_gates_tb"
timescale = "1ns/1ps"
files = ["tb_gates/rgn_gates_tb.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]
plusargs = ["+test=fill_after_bist +fault=u_ant_bank1:stuck:117:3:1", "+test=traffic_bist", "+test=core_reset_in_bist +fault=u_ant_bank2:stuck:200:17:1", "+test=fabric_reset_in_bist +fault=u_ant_bank3:stuck:7:30:1", "+test=both_resets"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "rgn_path"
lef = "build/release_2_4/rgn_path/views/rgn_path.lef"
gds = "build/release_2_4/rgn_path/final/rgn_path.gds"
lib = { slow = "build/release_2_4/rgn_path/views/rgn_path_slow_1p08V_125C.lib", typical = "build/release_2_4/rgn_path/views/rgn_path_typ_1p20V_25C.lib", fast = "build/release_2_4/rgn_path/views/rgn_path_fast_1p32V_m40C.lib" }
# the partition's run of the same variant, whose power each copy counts
report = "$partition_report"

# drivers and loads: a repeater of the surrounding wire on every input, clocks
# included, and 200 um of wire with its repeater on every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 40

# outside shift the scan ports take what the partitions' budgets leave
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# in shift the functional ports keep their budgets against test_clk
[[timing.port]]
name = "ant_in_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ant_out_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "chip_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock domain crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_request", "u_registers.bist_request", "u_registers.bist_done_ack", "fabric_rst_n"]
to = ["u_crossing.u_fabric_sync.first_stage"]
reason = "the configuration and bist requests, the acknowledge of the bist result and the fabric reset reach the core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.config_ack", "u_crossing.bist_ack", "u_bist.done", "u_timebase.locked", "core_rst_n"]
to = ["u_registers.u_core_sync.first_stage"]
reason = "the acknowledges, the bist done flag, the lock and the core reset reach the fabric through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.config_hold"]
reason = "the configuration is held on the fabric side and taken whole once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail_hold"]
reason = "the bist result is held on the core side while done is high, and done stays high until the core sees the fabric's acknowledge, so the result is taken while the synchronized done flag is high and not yet acknowledged"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted at once and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
modes = ["func", "bist"]
reason = "the fabric reset is asserted at once and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode passes both resets straight to the flops, and the tester holds them released while it shifts"

# interface fields that the design ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[15]", "ahb_haddr[14]", "ahb_haddr[13]", "ahb_haddr[12]", "ahb_haddr[11]", "ahb_haddr[10]", "ahb_haddr[9]", "ahb_haddr[8]", "ahb_haddr[7]", "ahb_haddr[6]", "ahb_haddr[5]", "ahb_haddr[1]", "ahb_haddr[0]", "ahb_htrans[0]", "ahb_hsize"]
reason = "registers are decoded from ahb_haddr[4:2] alone, every access is a word access, and ahb_htrans[1] alone marks a transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[31]", "ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]", "ahb_hwdata[20]", "ahb_hwdata[19]", "ahb_hwdata[18]", "ahb_hwdata[17]", "ahb_hwdata[16]", "ahb_hwdata[15]", "ahb_hwdata[14]", "ahb_hwdata[13]"]
reason = "no writable register field lies above bit 12"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains where a chain passes between the core and the fabric trees; open on the launching clock's low phase, used only in shift"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has zero wait states and always answers OKAY"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[31]", "ahb_hrdata[29]", "ahb_hrdata[27]", "ahb_hrdata[26]", "ahb_hrdata[24]"]
reason = "these bits are 0 in IDENT's block code, and no other register has a field above bit 23"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout; the RTL ties scan_out low"

# power in the mode of the variant, on its testbench run: -D variant=bist -D workload=test=bist
[vars]
variant = "func"
workload = "test=workload"
partition_report = "build/signoff/rgn_path_2_4-func/report.json"

# one window serves both runs: in test=bist all 24 macros are in their first march
# throughout, and in test=workload all streams run at their full rate
[power]
mode = "$variant"
workload = "$workload"
from_ns = 38000
to_ns = 53500

# the register-by-register comparison with the RTL finds other next states for
# the combiner's lane registers; the equivalence run (make equivalence) proves
# the netlist sequentially equal to the RTL, and every testbench run passes on
# both netlists from random starts
[[retimed]]
registers = ["u_combiner.lane_carry*", "u_combiner.lane_high*"]
reason = "their next states are not matched register by register; the project's sequential equivalence run proves the netlist equal to the RTL"
