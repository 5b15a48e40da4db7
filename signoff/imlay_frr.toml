# The bump array, written by the bumps stage, gives the power sources
include = ["signoff/imlay_frr.limits.toml", "signoff/imlay_frr.bumps.toml"]
design = "designs/imlay_frr.json"

[vars]
lane_views = "build/frr_lane"

[files]
synth = "build/imlay_frr/1_synth.v"
odb = "build/imlay_frr/6_final.odb"
gds = "build/imlay_frr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imlay_frr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imlay_frr/shift.sdc"]

# Scan is swapped after floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and the top's chains stitched after placement"

# Byte counts of 40, 80 and 104 are multiples of 8
[[allow]]
what = "constant_output"
names = ["lane*_out_bytes[0]", "lane*_out_bytes[1]", "lane*_out_bytes[2]"]
reason = "every byte count a lane emits (40, 80 or 104) is a multiple of 8, so the three low bits are held at 0"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

[[macro]]
name = "frr_lane"
lef = "$lane_views/frr_lane.lef"
gds = "build/frr_lane/6_final.gds"
lib = { slow = "$lane_views/frr_lane_slow.lib", typical = "$lane_views/frr_lane_typical.lib", fast = "$lane_views/frr_lane_fast.lib" }
