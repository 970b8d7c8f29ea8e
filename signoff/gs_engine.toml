# Gather-scatter engine top
include = "signoff/gs_engine.limits.toml"
design = "designs/gs_engine.json"
patience = 4

[files]
synth = "build/gs_engine/1_synth.v"
odb = "build/gs_engine/final.odb"
gds = "build/gs_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gs_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gs_engine.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# hardened partition, views written by the partition flow
[[macro]]
name = "gs_bank"
lef = "build/gs_bank/views/gs_bank.lef"
gds = "build/gs_bank/final.gds"
lib = { slow = "build/gs_bank/views/gs_bank_SS.lib", fast = "build/gs_bank/views/gs_bank_FF.lib", typical = "build/gs_bank/views/gs_bank_TT.lib" }
