include = ["signoff/galingale_det.limits.toml", "signoff/galingale_det.modes.toml", "signoff/galingale_det.shared.toml", "signoff/galingale_det.status.toml"]
design = "design.json"
patience = 4

# The flow's build folder; -D build=FOLDER judges another
[vars]
build = "build/flow"

[files]
synth = "$build/synth/galingale_det.synth.v"
def = "$build/final/galingale_det.def"
gds = "$build/final/galingale_det.gds"
