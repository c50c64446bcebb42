include = "signoff/majorca_spe.limits.toml"
design = "design.json"
# 128,000 cells and a 320 x 200 um die: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/synth/majorca_spe.v"
odb = "build/flow/final/majorca_spe.odb"
gds = "build/flow/final/majorca_spe.gds"

[[mode]]
name = "func"
sdc = ["constraints/majorca_spe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/majorca_spe.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement; scan_en also opens the clock gates, so functional mode holds it low"
