# Bank views for the top
source $::env(FLOW_DIR)/common.tcl

# Write each corner in a session of its own, because with several corners
# loaded every view gets the slow clock-to-output.
set corner $::env(CORNER)
read_libraries $corner
read_db $out_dir/4_place.odb

# Read the constraints without port drivers, which the model would count into every arc
set ::timing_model_views 1
read_constraints $::env(SDC_FILE)
set_parasitic_model
estimate_parasitics -placement

set view_dir $out_dir/views
file mkdir $view_dir
write_timing_model -library_name gs_bank_$corner -cell_name gs_bank $view_dir/gs_bank_$corner.lib
puts "FLOW $level wrote $view_dir/gs_bank_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/gs_bank.lef
  puts "FLOW $level wrote $view_dir/gs_bank.lef"
}
