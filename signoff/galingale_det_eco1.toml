include = ["signoff/galingale_det.limits.toml", "signoff/galingale_det.modes.toml", "signoff/galingale_det.shared.toml", "signoff/galingale_det.status.toml",
           "signoff/galingale_det_llr31.faults.toml"]
name = "galingale_det_eco1"
design = "build/eco/llr31/design.json"
patience = 4

# The ECO's build folder, which holds the patched copy of the sources
[vars]
build = "build/eco/llr31/flow"

[files]
synth = "$build/synth/galingale_det.synth.v"
def = "$build/final/galingale_det.def"
gds = "$build/final/galingale_det.gds"

# A metal-only change on release 1.0's final routed layout. The start is the
# DEF that release 1.0's sign-off judges: the layout tool's databases carry a
# newer schema than the sign-off's database reader takes.
[frozen]
start = "build/flow/final/galingale_det.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.1 is wired on release 1.0's spare cells, in metal alone"

# No cell comes or goes, and none moves
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
