include = "signoff/imlay_frr.limits.toml"
design = "designs/imlay_frr.json"

[files]
synth = "build/imlay_frr/1_synth.v"
odb = "build/imlay_frr/6_final.odb"
gds = "build/imlay_frr/6_final.gds"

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
lef = "build/frr_lane/frr_lane.lef"
gds = "build/frr_lane/6_final.gds"
lib = { slow = "build/frr_lane/frr_lane_slow.lib", fast = "build/frr_lane/frr_lane_fast.lib" }
