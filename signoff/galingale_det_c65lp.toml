include = ["signoff/galingale_det_c65lp.limits.toml", "signoff/galingale_det.modes.toml", "signoff/galingale_det.shared.toml", "signoff/galingale_det.status.toml",
           "build/eco/memgate/faults.toml"]
name = "galingale_det_c65lp"
design = "build/eco/memgate/design.json"
patience = 4

# The build folder of the compact outline with gated memory clocks. Its function
# is release 1.1's with every SRAM clock gated, on a patched copy of 1.1's sources.
# Release 1.1's clamp faults are written for that copy (make memgate-tree).
[vars]
build = "build/grades/c65lp/flow"

[files]
synth = "$build/synth/galingale_det.synth.v"
def = "$build/final/galingale_det.def"
gds = "$build/final/galingale_det.gds"

# The start is the DEF that release 3.0's sign-off judges, since the layout
# tool's databases carry a newer schema than the sign-off's database reader takes.
[frozen]
start = "build/grades/c65/flow/final/galingale_det.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 is a drop-in for release 3.0: the same outline, and every pin at 3.0's place, layer and order, so that an SoC built on 3.0's slot takes it without a change at the top"
