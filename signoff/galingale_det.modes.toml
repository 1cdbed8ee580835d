# Modes of releases 1.0 and 1.1, at 1.0625 GHz

[[mode]]
name = "func"
sdc = ["constraints/galingale_det.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galingale_det.shift.sdc"]
