include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank.json"

[files]
synth = "build/rob_bank/1_synth.v"
odb = "build/rob_bank/final.odb"
gds = "build/rob_bank/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Modes: one SDC, read with SIGNOFF_MODE set
[[mode]]
name = "func"
sdc = ["constraints/rob_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_bank.sdc"]

# Partition port budgets: every port is registered inside, so a boundary path is register, top wire, register
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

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
