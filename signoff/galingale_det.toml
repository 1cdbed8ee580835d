include = "signoff/galingale_det.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/galingale_det.synth.v"
def = "build/flow/final/galingale_det.def"
gds = "build/flow/final/galingale_det.gds"

[[mode]]
name = "func"
sdc = ["constraints/galingale_det.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galingale_det.shift.sdc"]

# Own models: the kit's fakeram model ORs writes, and the other two ship none
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"
