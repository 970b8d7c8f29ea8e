# Gather-scatter engine top
include = ["signoff/gs_engine.limits.toml", "signoff/gs_engine.bumps.toml"]
design = "designs/gs_engine.json"
patience = 4

[files]
synth = "build/gs_engine/1_synth.v"
odb = "build/gs_engine/final.odb"
gds = "build/gs_engine/final.gds"

# Port budgets beyond the specification's: scan ports, and the functional budgets kept in shift
# The scan outputs are read only in shift; in the functional mode 10% of the period is left outside.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3556]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0889]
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
name = "arr_*"
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clocks, resets and test controls: drivers only
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis, so scan_out is tied low in the RTL and driven by the chains in the layout; functional mode holds scan_en low"

# Lockup latch between the ring and core clocks in chain 7
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitcher puts a lockup latch where a chain passes from clk_ring flops to clk_core flops, so that shift has half a cycle of hold margin there"

# Crossings between the ring and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.acknowledge", "u_status_crossing.request", "u_status_crossing.acknowledge", "u_config_crossing.send_state[0]"]
reason = "request and acknowledge levels of the two four-phase handshakes, each taken through a two-flop bit_sync in the other clock, and the ring side's handshake reset, registered in clk_ring and taken through two clk_core flops to reset the core side; that register is ring_handshake_echo in the RTL, and synthesis merges it with the configuration sender's PAUSE state flop, u_config_crossing.send_state[0], which loads the same ring_handshake_rst at every clk_ring edge"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.hold_start", "u_config_crossing.hold_voxels", "u_config_crossing.hold_groups", "u_status_crossing.hold_status"]
reason = "held register banks, stable from a cycle before the request rises until the acknowledge returns, loaded on the other side only under the synchronized request; no reset clears them, and the load enable and transfer_valid are formed from registers of the loading clock alone, so a reset of either domain lets a bank be taken whole or not at all"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ring_n"]
reason = "each asynchronous reset reaches only reset_sync chains: rst_core_n one in clk_core and one in clk_ring, rst_ring_n one in clk_ring; the core reset's clk_ring copy passes two more clk_ring flops before the ring side's crossing logic, and the ring reset reaches clk_core logic only through the ring side's registered handshake reset and a two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_ring_n"]
reason = "in shift the tester holds both resets inactive, and the chains through the reset synchronizers are tested by the scan shift simulation"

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
