# Revision B of the top, 5.886 um narrower, on revision A's banks and revision B's release partition
include = "signoff/rob.limits.toml"
design = "designs/rob.json"

# The netlist is revision A's synthesis, which revision B takes as it is
[files]
synth = "build/rob/1_synth.v"
odb = "build/B/rob/final.odb"
gds = "build/B/rob/final.gds"

# Revision A's final database holds its final netlist and its pins. Repair in revision B may size
# and buffer only, every register keeps its name, and every port keeps its edge and its place in
# the order along it.
[frozen]
start = "build/rob/final.odb"
keep = ["logic", "pin_order"]
reason = "revision B narrows the die and places and routes the top again from revision A's netlist, with nothing retimed or renamed"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The banks are revision A's. The top reads revision A's routing copy of the bank abstract
# (flow/scripts/floorplan_rob.tcl), which still fits, since the banks keep their places.
[[macro]]
name = "rob_bank"
lef = "build/B/rob/rob_bank.route.lef"
gds = "build/rob_bank/final.gds"
lib = { slow = "build/rob_bank/rob_bank_slow.lib", fast = "build/rob_bank/rob_bank_fast.lib", typical = "build/rob_bank/rob_bank_typical.lib" }

[[macro]]
name = "rob_release"
lef = "build/B/rob_release/rob_release.lef"
gds = "build/B/rob_release/final.gds"
lib = { slow = "build/B/rob_release/rob_release_slow.lib", fast = "build/B/rob_release/rob_release_fast.lib", typical = "build/B/rob_release/rob_release_typical.lib" }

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
