include = ["signoff/galingale_quad_mid.limits.toml", "signoff/galingale_quad.bumps.toml"]
name = "galingale_quad_st"
design = "build/quad_st/design.json"
patience = 6
# The cluster's own cells: slices, register port, synchronizers and clock gates,
# about 2,600 from synthesis. The blocks count under their own configuration.
cells = 3000
# Release 4.1.1: release 4.1's cluster, laid out again under 4.1's limits, on the
# mended cluster sources of the status copy (make status-tree) and with release
# 3.1.1's block. Its design description adds the bench runs that read STATUS while
# the decoder holds a segment's last beats; its bump grid is release 4.0's, and its
# slot is release 4.1's final layout.

[vars]
build = "build/quad_st/flow"
block = "build/grades/c65st/flow/views"

[files]
synth = "$build/synth/galingale_quad.synth.v"
def = "$build/final/galingale_quad.def"
gds = "$build/final/galingale_quad.gds"

[frozen]
start = "build/quad_mid/flow/final/galingale_quad.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.1.1 is a drop-in for release 4.1: the same outline, and every pin at 4.1's place, layer and order"

[[mode]]
name = "func"
sdc = ["constraints/galingale_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galingale_quad.shift.sdc"]

# The hardened block, from the views of release 3.1.1's build
[[macro]]
name = "galingale_det"
lef = "$block/galingale_det.lef"
gds = "$block/galingale_det.gds"
lib = { slow = "$block/galingale_det_SS.lib", typical = "$block/galingale_det_TT.lib", fast = "$block/galingale_det_FF.lib" }
report = "build/signoff/galingale_det_c65st/report.json"

# The block's SRAMs, with the block's own models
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
reason = "the cluster's flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement, between detector 3 and each scan_out port"

# Resets into the cluster's own synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers while the chains shift, and the resets are held inactive then"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_1"]
modes = ["func"]
reason = "asynchronous core reset into the two-flop det_reset_sync u_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage_1"]
modes = ["func"]
reason = "asynchronous register reset into the two-flop det_reset_sync u_reg_reset"

# The detectors' reset pins and the synchronizers' bypass
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each detector synchronizes rst_n and reg_rst_n inside, in its own det_reset_sync u_core_reset and u_reg_reset, which the block's own sign-off judges; the other crossings run through the test bypass of the cluster's synchronizers, which synthesis builds as an OA222 with a consensus term on the raw reset, so that with test_mode at 0 the raw reset reaches the gate but cannot change its output"
