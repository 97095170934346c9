include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank.json"

[files]
synth = "build/rob_bank/1_synth.v"
odb = "build/rob_bank/final.odb"
gds = "build/rob_bank/final.gds"

# The bank's own ports, which the top's bench reaches only through the release partition. It
# loads rd_data only on the cycle of its own read, so a return that no read asked for is seen here.
# Sign-off counts this bench for coverage and mutants.
[[extra_bench]]
top = "rob_bank_tb"
files = ["rtl/rob_secded_22_16_decode.sv", "tb/rob_bank_tb.sv"]
plusargs = ["+test=read_return"]

# The bank testbench must catch a read return after reset, which no output of the top shows
[[fault]]
name = "bank_read_valid_reset_high"
patch = "tests/cases/bank_read_valid_reset_high.patch"
command = "make --no-print-directory bank-bench"
says = "rd_data is nonzero with no read returning"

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
