# Feature bank partition
include = "signoff/gs_bank.limits.toml"
design = "designs/gs_bank.json"
patience = 3

[files]
synth = "build/gs_bank/1_synth.v"
odb = "build/gs_bank/final.odb"
gds = "build/gs_bank/final.gds"

# Partition port budgets: the part of the period outside the partition, derived from
# the four placed contexts (constraints/gs_bank.budgets.sdc holds the same values in ps)
[[timing.port]]
name = "rst_n"
input_ns = [0.03, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.03, 0.3556]
output_ns = [0.0, 0.3556]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.03, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# north edge: scatter lanes, credits and gather
[[timing.port]]
name = "sc_*"
input_ns = [0.03, 0.68]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ga_*"
input_ns = [0.03, 0.68]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# south edge: load, drain and control
[[timing.port]]
name = "ld_*"
input_ns = [0.03, 0.67]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "dr_*"
input_ns = [0.03, 0.67]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ctl_*"
input_ns = [0.03, 0.67]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clock: driver and load only
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan is inserted in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis, so scan_out is tied low in the RTL and driven by the chains in the layout; functional mode holds scan_en low"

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
