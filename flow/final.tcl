# Final database, netlist and DEF
source $::env(FLOW_DIR)/common.tcl

# The routed database: the ECO stage's where the level has one
load_stage_corners $out_dir/$::env(ROUTED_STAGE).odb
read_constraints_after_tree

# Connect the supplies of every cell the route stage added. The top's clock
# stage holds its tree's cells (setDoNotTouch) against the later repairs,
# and global_connect passes over a held cell: in run T12's first final stage
# 5,604 supply pins of the top's clock cells were left open. Nothing is
# repaired from here on, so the holds are released first.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
check_supplies

# Write the database, netlist and DEF before extraction, which drops the
# router's patch wires: written after it (run P4), the partition's layout
# had no patch wire left, and sign-off's routing check found 6,928 M2
# minimum-area violations.
write_db $out_dir/final.odb
write_verilog -remove_cells $filler_pattern $out_dir/final.v
write_def $out_dir/final.def
write_sdc -no_timestamp $out_dir/final.sdc
puts "FLOW $level saved $out_dir/final.odb, final.v and final.def"

# Judge the routed design on its extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/final.spef
}
report_timing_summary 8_final
report_hold_summary 8_final
report_clock_skew -digits 1 > $report_dir/8_final_skew.txt
report_flavours final

# Stream out through KLayout with the cells' and blocks' layouts
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs]
set command [list $::env(PYTHON_EXE) $::env(FLOW_DIR)/../scripts/def2gds.py --tech $klayout_tech \
  --def $out_dir/final.def --top $level --out $out_dir/final.gds --allow-empty $empty_macros]
foreach lef $lefs {
  lappend command --lef [file normalize $lef]
}
foreach gds [concat $cell_gds $block_gds] {
  lappend command --gds [file normalize $gds]
}
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
  flow_error "stream out failed: $message"
}
