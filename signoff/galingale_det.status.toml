# Status crossing of releases 1.0 to 3.1

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_core"]
to = ["u_regs.status"]
reason = "the core loads the status when it takes the settings and holds it while its acknowledge is high, and the register side loads it on the synchronized acknowledge; a core reset during a transfer clears the acknowledge while the request stays high, so the core can load the status again while the register side loads it, a fault of these releases that release 3.1.1 mends (README)"
