# Feature bank port budgets

# Each value is the part of the clock period that lies outside the partition,
# in ps of clk_core. Every partition port is registered at the pin, so the
# partition keeps the rest for one buffer and a short wire. These are first
# estimates, to be replaced by budgets derived from the four placed contexts.
set bank_budget(north_in) 533
set bank_budget(north_out) 533
set bank_budget(south_in) 533
set bank_budget(south_out) 533

# The core reset arrives from a register at the top with no logic on the way,
# and fans out inside to every flop's synchronous reset, so its share outside
# is one clock-to-output and the wire.
set bank_budget(reset_in) 250

# Scan ports get 40% of the mode's period each way.
set bank_budget(scan_pct) 40

# Port groups by edge
set bank_ports(north_in) {sc_a_valid sc_a_row* sc_a_data* sc_b_valid sc_b_row* sc_b_data* ga_valid ga_row*}
set bank_ports(north_out) {sc_credit* ga_data_valid ga_data*}
set bank_ports(south_in) {ld_valid ld_row* ld_data* dr_req dr_row* ctl_clear scan_en}
set bank_ports(reset_in) {rst_n}
set bank_ports(south_out) {dr_valid dr_data* ctl_idle}
set bank_ports(scan_in) {scan_in*}
set bank_ports(scan_out) {scan_out*}
