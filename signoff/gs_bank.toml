# Feature bank partition
include = "signoff/gs_bank.limits.toml"
design = "designs/gs_bank.json"
patience = 3

[files]
synth = "build/gs_bank/1_synth.v"
odb = "build/gs_bank/final.odb"
gds = "build/gs_bank/final.gds"

# Partition port budgets: the part of the period outside the partition, first estimates
# until the budgets from the four placed contexts replace them (constraints/gs_bank.budgets.sdc)
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/gs_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gs_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# memories of the top, for the engine testbench that tests the partition where it stands
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]
