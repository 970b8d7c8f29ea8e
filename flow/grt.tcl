# Global route and repair
source $::env(FLOW_DIR)/common.tcl

load_stage_corners $out_dir/5_cts.odb
read_constraints_after_tree

# Route the clock nets with the default rule
# With the tree's double-spacing rule, the router dropped the rule net by net
# near the memories' pin edges and restarted its congestion passes each time.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "FLOW $level routes $ruled clock nets without their non-default rule"

# Route with the kit's derate
# The tree's nets are routed with the rest, and the route gives the
# parasitics for repair.
file delete -force $report_dir/6_grt_congestion.rpt
lassign $layers($level,signal) bottom top
set_global_routing_layer_adjustment $bottom-$top $routing_adjustment
pin_access
global_route -verbose -allow_congestion -congestion_iterations $route_iterations \
  -congestion_report_file $report_dir/6_grt_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary 6_grt_routed
report_hold_summary 6_grt_routed

# Repair slew and load, then setup and hold, on the routed parasitics
# The level is routed again from the start after the repairs. Incremental
# routing around each repair near the memories' pin edges ran for over ten
# minutes on the partition without ending.
# GRT_REPAIR=0 routes on without repair, for a level whose misses repair
# cannot reach (the top's clock insertion and array input hold in run T3).
set grt_repair [expr {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)}]
if {$grt_repair} {
  repair_design
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $repair_sequence -max_passes $grt_repair_passes
  free_hold_buffers
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_route -verbose -allow_congestion -congestion_iterations $route_iterations \
    -congestion_report_file $report_dir/6_grt_congestion_timing.rpt
}

# The kit has no antenna rules and no diode cell, and repair_antennas
# drops the global route there, so antennas are only checked after the
# detailed route.
check_placement -verbose
estimate_parasitics -global_routing
report_timing_summary 6_grt
report_hold_summary 6_grt
report_flavours grt

# Read the router's congested gcells: centre and overflow
set congested {}
set total_overflow 0
if {[file exists $report_dir/6_grt_congestion.rpt]} {
  set handle [open $report_dir/6_grt_congestion.rpt]
  set text [read $handle]
  close $handle
  foreach {match overflow x0 y0 x1 y1} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend congested [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $overflow]
    incr total_overflow $overflow
  }
}
puts "FLOW $level router overflow $total_overflow in [llength $congested] gcells"

# Overflow in small windows along each partition's north and south edges
# Total overflow can hide one dense window over a partition edge, so each
# window counts the nets whose guides cross the edge on each vertical layer,
# and those that run along it on each horizontal layer, against the tracks
# that the router may use there.
if {$level eq "gs_engine"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # List the windows, splitting each edge into equal windows of at most 10 um
  set window_width 10.0
  set window_depth 5.0
  set windows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gs_bank"} continue
    set box [$inst getBBox]
    set count [expr {int(ceil(double([$box getDX]) / ($window_width * $dbu)))}]
    set step [expr {[$box getDX] / $count}]
    foreach edge {north south} edge_y [list [$box yMax] [$box yMin]] {
      for {set x [$box xMin]} {$x + $step <= [$box xMax]} {incr x $step} {
        set x1 [expr {$x + $step}]
        set y0 [expr {$edge_y - round($window_depth * $dbu / 2)}]
        set y1 [expr {$edge_y + round($window_depth * $dbu / 2)}]
        lappend windows [list [$inst getName] $edge $x $y0 $x1 $y1 $edge_y]
      }
    }
  }

  # Count each net once a layer in every window that its guides reach
  set bands {}
  foreach window $windows {
    lappend bands [list [lindex $window 3] [lindex $window 5]]
  }
  set bands [lsort -unique $bands]
  set demand [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set counted [dict create]
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set layer [$guide getLayer]
      set near 0
      foreach band $bands {
        if {[$rect yMax] > [lindex $band 0] && [$rect yMin] < [lindex $band 1]} {
          set near 1
        }
      }
      if {!$near} continue
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      foreach window $windows index [lsearch -all $windows *] {
        lassign $window name edge wx0 wy0 wx1 wy1 edge_y
        if {[$rect xMax] <= $wx0 || [$rect xMin] >= $wx1 || [$rect yMax] <= $wy0 || [$rect yMin] >= $wy1} continue
        if {$vertical && !([$rect yMin] < $edge_y && [$rect yMax] > $edge_y)} continue
        set key [list $index [$layer getName]]
        if {[dict exists $counted $key]} continue
        dict set counted $key 1
        dict incr demand $key
      }
    }
  }

  # Add the router's own overflow in each window
  set router_overflow [dict create]
  foreach cell $congested {
    lassign $cell x y overflow
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach window $windows index [lsearch -all $windows *] {
      lassign $window name edge wx0 wy0 wx1 wy1 edge_y
      if {$x >= $wx0 && $x < $wx1 && $y >= $wy0 && $y < $wy1} {
        dict incr router_overflow $index $overflow
      }
    }
  }

  # Report each window and layer against its tracks
  set report [open $report_dir/6_grt_windows.txt w]
  puts $report "# nets: nets whose guides cross the edge (vertical layers) or run in the window (horizontal layers)"
  puts $report "# tracks: the layer's tracks in the window after the router's derate"
  puts $report "# router_overflow: the sum over the window's gcells in the router's congestion report"
  puts $report [format "%-10s %-6s %8s %6s %6s %6s %6s %8s %8s" partition edge x_um layer nets tracks over usage_pct router_overflow]
  set worst {}
  dict for {key nets} $demand {
    lassign $key index layer_name
    lassign [lindex $windows $index] name edge wx0 wy0 wx1 wy1 edge_y
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set span [expr {[$layer getDirection] eq "VERTICAL" ? $wx1 - $wx0 : $wy1 - $wy0}]
    set tracks [expr {int(double($span) / [$layer getPitch] * (1.0 - $routing_adjustment))}]
    set over [expr {max(0, $nets - $tracks)}]
    set usage [expr {$tracks ? 100.0 * $nets / $tracks : 0.0}]
    set overflow [expr {[dict exists $router_overflow $index] ? [dict get $router_overflow $index] : 0}]
    set row [list $name $edge [expr {double($wx0) / $dbu}] $layer_name $nets $tracks $over $usage $overflow]
    puts $report [format "%-10s %-6s %8.1f %6s %6d %6d %6d %8.1f %8d" {*}$row]
    if {[$layer getDirection] eq "VERTICAL" && (![llength $worst] || $usage > [lindex $worst 7])} {
      set worst $row
    }
  }
  set worst_overflow 0
  set worst_overflow_window ""
  dict for {index overflow} $router_overflow {
    if {$overflow > $worst_overflow} {
      set worst_overflow $overflow
      set worst_overflow_window [lindex $windows $index]
    }
  }
  close $report
  lassign $worst name edge x layer nets tracks over usage
  puts [format "FLOW %s densest edge crossing %s %s edge at x=%.1f um, %s: %d nets on %d tracks, usage %.1f%%" \
    $level $name $edge $x $layer $nets $tracks $usage]
  if {$worst_overflow > 0} {
    lassign $worst_overflow_window name edge x
    puts [format "FLOW %s worst router overflow %d in the window %s %s edge at x=%.1f um" \
      $level $worst_overflow $name $edge [expr {double($x) / $dbu}]]
  } else {
    puts "FLOW $level no router overflow in any edge window"
  }
}

save_stage 6_grt
