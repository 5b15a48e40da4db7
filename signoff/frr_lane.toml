include = "signoff/frr_lane.limits.toml"
design = "designs/frr_lane.json"

[files]
synth = "build/frr_lane/1_synth.v"
odb = "build/frr_lane/6_final.odb"
gds = "build/frr_lane/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]
