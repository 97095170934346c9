# Revision B of the release partition, 5.886 um narrower, placed and routed again from revision A's netlist
include = "signoff/rob_release.limits.toml"
design = "designs/rob_release.json"

# The netlist is revision A's synthesis, which revision B takes as it is
[files]
synth = "build/rob_release/1_synth.v"
odb = "build/B/rob_release/final.odb"
gds = "build/B/rob_release/final.gds"

# Revision A's final database holds its final netlist and its pins. Repair in revision B may size
# and buffer only, every register keeps its name, and every pin keeps its edge and its place in
# the order along it.
[frozen]
start = "build/rob_release/final.odb"
keep = ["logic", "pin_order"]
reason = "revision B narrows the partition and places and routes it again from revision A's netlist, with nothing retimed or renamed"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Modes: one SDC, read with SIGNOFF_MODE set
[[mode]]
name = "func"
sdc = ["constraints/rob_release.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_release.sdc"]

# Partition port budgets: every bank-facing port is registered inside, so a boundary path is register, top wire,
# register. The dispatch, token and egress pins take the top's budgets plus 30 ps of top wire.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "egr_ready"
modes = ["func"]
input_ns = [0.03, 0.43]

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "tok_*"
modes = ["func"]
input_ns = [0.03, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.03, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
