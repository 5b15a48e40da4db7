include = "signoff/frr_lane.limits.toml"
design = "designs/frr_lane.json"

[files]
synth = "build/frr_lane/1_synth.v"
odb = "build/frr_lane/6_final.odb"
gds = "build/frr_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frr_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frr_lane/shift.sdc"]

# Partition budgets, derived from the top floorplan in the specification
[[timing.port]]
name = ["in_*"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = ["live_vector*", "tw_valid", "tw_target*", "tw_address*", "tw_data*", "rst_n"]
input_ns = [0.020, 0.300]

[[timing.port]]
name = ["out_*"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["rep_*", "tw_done"]
output_ns = [-0.040, 0.600]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and chains stitched after global placement"

# Byte counts of 40, 80 and 104 are multiples of 8
[[allow]]
what = "constant_output"
names = ["out_bytes[0]", "out_bytes[1]", "out_bytes[2]"]
reason = "every byte count the lane emits (40, 80 or 104) is a multiple of 8, so the three low bits are held at 0"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

# Lane bench for the table-write port; the memory models come from the [[macro]] entries above
[[extra_bench]]
top = "frr_lane_tb"
files = ["tb/frr_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=pending +gap=9", "+test=pending +gap=1"]

# Planted faults for the project's own checks on the partition
[[fault]]
name = "floorplan_signal_layers"
patch = "tests/faults/lane_signal_layers.patch"
command = "openroad -python -exit scripts/check_floorplan.py frr_lane flow/frr_lane/settings.tcl build/frr_lane/3_2_scan.odb"
needs = ["build/frr_lane/3_2_scan.odb"]
says = "FAIL layers/signal"

[[fault]]
name = "scan_shift_broken_chain"
build = '''sed -i "0,/\.SI([^)]*)/s//.SI(1'b0)/" build/frr_lane/6_final.v'''
command = "python3 scripts/scan_shift.py frr_lane"
says = "FAIL scan-shift"
needs = ["build/frr_lane/6_final.v"]

# Hand-off views kept in the repository (make handoff), against the ones just built
[[rebuilt]]
committed = "handoff/frr_lane/frr_lane.lef"
built = "build/frr_lane/frr_lane.lef"

[[rebuilt]]
committed = "handoff/frr_lane/frr_lane_slow.lib"
built = "build/frr_lane/frr_lane_slow.lib"

[[rebuilt]]
committed = "handoff/frr_lane/frr_lane_typical.lib"
built = "build/frr_lane/frr_lane_typical.lib"

[[rebuilt]]
committed = "handoff/frr_lane/frr_lane_fast.lib"
built = "build/frr_lane/frr_lane_fast.lib"

[[rebuilt]]
committed = "handoff/frr_lane/frr_lane_func.sdc"
built = "build/frr_lane/6_final.sdc"
