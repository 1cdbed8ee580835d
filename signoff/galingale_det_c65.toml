include = ["signoff/galingale_det_c65.limits.toml", "signoff/galingale_det.modes.toml", "signoff/galingale_det.shared.toml", "signoff/galingale_det.status.toml",
           "signoff/galingale_det_llr31.faults.toml"]
name = "galingale_det_c65"
design = "build/eco/llr31/design.json"
patience = 4

# The compact outline's build folder. Its function, clock, constraints and
# design description are release 1.1's.
[vars]
build = "build/grades/c65/flow"

[files]
synth = "$build/synth/galingale_det.synth.v"
def = "$build/final/galingale_det.def"
gds = "$build/final/galingale_det.gds"

# The start is the DEF that release 1.0's sign-off judges, since the layout
# tool's databases carry a newer schema than the sign-off's database reader takes.
[frozen]
start = "build/flow/final/galingale_det.def"
keep = ["ports", "pin_order"]
reason = "the compact outline keeps release 1.0's ports on the same edges and in the same order along each edge, so that an SoC's top-level wiring carries over; the outline and the pins' positions are the derivative's own"
