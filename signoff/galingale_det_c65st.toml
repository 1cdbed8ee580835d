include = ["signoff/galingale_det_c65lp.limits.toml", "signoff/galingale_det.modes.toml", "signoff/galingale_det.shared.toml",
           "build/eco/status/faults.toml"]
name = "galingale_det_c65st"
design = "build/eco/status/design.json"
patience = 4

# Release 3.1.1: release 3.1's block with the status crossing held across a core
# reset, laid out again with 3.1's settings under 3.1's limits. Its sources are a
# patch on 3.1's patched copy (make status-tree), with release 1.1's clamp faults
# written for that copy.
[vars]
build = "build/grades/c65st/flow"

[files]
synth = "$build/synth/galingale_det.synth.v"
def = "$build/final/galingale_det.def"
gds = "$build/final/galingale_det.gds"

[frozen]
start = "build/grades/c65lp/flow/final/galingale_det.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1.1 is a drop-in for release 3.1: the same outline, and every pin at 3.1's place, layer and order, so that an SoC or a cluster built on 3.1's slot takes it without a change at the top"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_core"]
to = ["u_regs.status"]
reason = "the core loads the status once for each request, when it first takes the settings, and holds it until the request falls, across a core reset too; the register side loads it on the synchronized acknowledge, before it lowers the request"
