include = ["signoff/galingale_det_g1250.limits.toml", "signoff/galingale_det.shared.toml", "signoff/galingale_det.status.toml", "signoff/galingale_det_llr31.faults.toml"]
name = "galingale_det_g1250"
design = "build/grades/g1250/design.json"
patience = 4

# The grade's build folder
[vars]
build = "build/grades/g1250/flow"

[files]
synth = "$build/synth/galingale_det.synth.v"
def = "$build/final/galingale_det.def"
gds = "$build/final/galingale_det.gds"

# The functional constraints are written from release 1.0's file with the grade's
# period (make g1250-constraints)
[[mode]]
name = "func"
sdc = ["build/grades/g1250/constraints/galingale_det.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galingale_det.shift.sdc"]

# The grade takes release 1.0's slot in the SoC floorplan. The start is the DEF
# that release 1.0's sign-off judges, since the layout tool's databases carry a
# newer schema than the sign-off's database reader takes.
[frozen]
start = "build/flow/final/galingale_det.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade fits release 1.0's slot: the same outline, and every pin at 1.0's place, layer and order"
