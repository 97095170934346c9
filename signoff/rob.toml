include = "signoff/rob.limits.toml"
design = "designs/rob.json"

[files]
synth = "build/rob/1_synth.v"
odb = "build/rob/final.odb"
gds = "build/rob/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The top is placed and routed on the routing copy of the bank abstract, which the top's floorplan
# stage writes: the bank's hand-off LEF with its M5 obstruction cut by 10 nm slits along the global
# router's cells, where no wire or via fits, so that the router counts M6 over the banks in full,
# and below 0.42 um from the pin edge, in place of the obstruction, the bank's own M5 shapes from its
# final database, so that a wire along M5 onto a pin can keep its spacing
# (flow/scripts/floorplan_rob.tcl). Pins and every other shape are the hand-off LEF's.
[[macro]]
name = "rob_bank"
lef = "build/rob/rob_bank.route.lef"
gds = "build/rob_bank/final.gds"
lib = { slow = "build/rob_bank/rob_bank_slow.lib", fast = "build/rob_bank/rob_bank_fast.lib", typical = "build/rob_bank/rob_bank_typical.lib" }

[[macro]]
name = "rob_release"
lef = "build/rob_release/rob_release.lef"
gds = "build/rob_release/final.gds"
lib = { slow = "build/rob_release/rob_release_slow.lib", fast = "build/rob_release/rob_release_fast.lib", typical = "build/rob_release/rob_release_typical.lib" }

# Modes: one SDC, read with SIGNOFF_MODE set
[[mode]]
name = "func"
sdc = ["constraints/rob.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, synchronized by the two flip-flops of u_reset_sync ahead of the reset pipeline"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
