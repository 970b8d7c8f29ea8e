# Clock tree and repair
source $::env(FLOW_DIR)/common.tcl

load_stage_corners $out_dir/4_place.odb
estimate_parasitics -placement

# Free the clock nets for the tree builder
# Placement kept them out of repair. Buffers that an older placement put on
# them are taken out, since the tree builder would see each buffered piece as
# a clock of its own.
foreach net [dict get [clock_network] nets] {
  $net setDoNotTouch 0
}
set clock_buffers [dict get [clock_network] buffers]
puts "FLOW $level removing [llength $clock_buffers] buffers from the clock nets"
if {[llength $clock_buffers]} {
  remove_buffers {*}$clock_buffers
}

set block [ord::get_db_block]

# Clone each clock gate down to the size of a leaf
# The tree builder makes a tree behind every gate and balances them against
# the free registers only coarsely (latencies from 140 to 400 ps with one gate
# for each 256-bit register). Each gate is cloned so that a copy drives at
# most one leaf's worth of flops, split by place, and stands among them. The
# gates then sit where leaf buffers would.
proc split_by_place {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap entry $sinks {lindex $entry 1}]
  set ys [lmap entry $sinks {lindex $entry 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

# The top keeps its gates whole (GATE_LEAF_SIZE 0), because the tree builder
# counts a gate as a macro sink and delayed the top's registers by 214 delay
# buffers to balance the copies against the partitions' insertion.
if {[info exists ::env(GATE_LEAF_SIZE)]} {
  set gate_leaf_size $::env(GATE_LEAF_SIZE)
}
set clones 0
foreach gate [$block getInsts] {
  if {$gate_leaf_size == 0} break
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [split_by_place $sinks $gate_leaf_size]
  foreach group $groups index [lsearch -all $groups *] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_leaf$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr clones
  }
}
global_connect
detailed_placement
puts "FLOW $level added $clones clock gate copies, at most $gate_leaf_size flops a gate"

# Repair the enables, which now drive every copy of their gate
# The clock nets are kept out of this repair, which is for the tree builder.
set clock_nets [dict get [clock_network] nets]
foreach net $clock_nets {
  $net setDoNotTouch 1
}
# The test controls are freed for this repair as in placement: each gate copy
# adds a test-enable pin to scan_en, and held constant (run P4) it was left
# unrepaired, with a 1.36 ns edge at 231 gate pins.
set test_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Take the memories' clock pins off the clock nets
# The tree builder gives macros a tree of their own, which arrives far from
# the registers' tree. The pins are hung on the nearest leaf of the register
# tree once it is built.
set block [ord::get_db_block]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $macro_cells} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    }
    lappend memory_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "FLOW $level took [llength $memory_clock_pins] memory clock pins off the tree"

# Take the partitions' clock pins off the clock nets
# The tree builder balances a hardened block as a macro sink against the
# registers, and in run T3 it clocked the partitions at 327 ps and delayed the
# top's registers by up to fifteen buffers to meet them (374 to 780 ps). The
# partitions get a branch of their own once the register tree is built.
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $macro_cells} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend partition_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "FLOW $level took [llength $partition_clock_pins] partition clock pins off the tree"

# Build the tree on LVT buffers
set cts_extra_args {}
if {[info exists ::env(CTS_EXTRA_ARGS)]} {
  set cts_extra_args $::env(CTS_EXTRA_ARGS)
}
# Clock wires are estimated on the layer that the tree is routed on, rather
# than the kit's default, which is for the lowest layers.
lassign $layers($level,clock) clock_bottom clock_top
set_wire_rc -clock -layer $clock_top
# Leaf clusters span 20 um at most. At the 40 um of the settings, a partition
# leaf (run P4) drove registers above and below the input-row memory, 50 um
# apart, and the routed leaf gave them a 214 ps edge and 79 ps of wire.
set cts_cluster_diameter 20
# Long tree wires get a buffer each 30 um, and repair_clock_nets breaks wires
# over 40 um. Without them, a branch net of run P4 drove twelve leaves over
# 85 um, and once routed its far leaves were 54 ps late at SS.
set cts_buffer_distance 30
set cts_wire_limit 40
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets {*}$cts_extra_args

# Leaves of the tree below a clock net
# Walks down through the tree's buffers (the tree builder's dummy loads aside)
# and never through a clock gate, so every leaf found carries the same gated
# or free clock as the net it starts from. A leaf is a net that drives no
# buffer; it comes with its driver's place.
proc is_tree_buffer {iterm} {
  set inst [$iterm getInst]
  return [expr {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
    ![string match clkload* [$inst getName]]}]
}
proc leaves_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    foreach sink [$current getITerms] {
      if {[is_tree_buffer $sink]} {
        set next [[[$sink getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend below $next
        }
      }
    }
    if {[llength $below]} {
      lappend pending {*}$below
      continue
    }
    set place {0 0}
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        set place [[$term getInst] getLocation]
      }
    }
    foreach term [$current getBTerms] {
      lassign [$term getFirstPinLocation] ok px py
      set place [list $px $py]
    }
    lappend found [list $current {*}$place]
  }
  return $found
}
proc nearest_leaf {leaves x y} {
  set best {}
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# Registers that the tree builder left on a branch net
# A few registers hang on a branch net among the buffers that it drives. One
# such port register of run P4 was clocked 87 ps before the registers' mean
# at SS. Each moves to the nearest leaf below its own branch, so that it
# keeps its clock gate. (Run P4 took the nearest leaf of any tree, which moved
# registers and memory clock pins under other clock gates and broke the
# final netlist's function; the gate-level bench caught it.)
set moved 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} continue
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set registers {}
  set drives_buffer 0
  foreach sink [$net getITerms] {
    if {[is_tree_buffer $sink]} {
      set drives_buffer 1
    } elseif {[$sink isInputSignal] && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
      lappend registers $sink
    }
  }
  if {!$drives_buffer || ![llength $registers]} continue
  set leaves [leaves_below $net]
  foreach sink $registers {
    lassign [$sink getAvgXY] found x y
    $sink disconnect
    $sink connect [nearest_leaf $leaves $x $y]
    incr moved
  }
}
puts "FLOW $level moved $moved registers from branch nets to the nearest leaf of their branch"

# Hang each memory clock pin on the nearest leaf of the tree that the tree
# builder made from the net that the pin was taken from
set hung_leaves 0
foreach pair $memory_clock_pins {
  lassign $pair iterm old_net
  set leaves [leaves_below $old_net]
  if {![llength $leaves]} {
    flow_error "no leaf below [$old_net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign [$iterm getAvgXY] found x y
  $iterm connect [nearest_leaf $leaves $x $y]
  incr hung_leaves
}
puts "FLOW $level hung $hung_leaves memory clock pins on leaves of their own clock's tree"

# The partitions' branch
# An H from the clock port to the partitions' clock pins: a root buffer at the
# port, a centre buffer under the middle of the row, and one buffer between
# each pair of partitions, which drives the two pins. Every partition then
# sees the same wire and buffers. The branch is tuned so that each
# partition's registers are clocked at the top registers' mean arrival: the
# pins are due at that mean less the partition's own insertion, which is the
# mid-point of the clock tree paths in its slow view. Delay buffers go in the
# branch when the pins are early, and ahead of the register tree when late.
proc partition_insertion {pin_name} {
  global block_libs
  set found {}
  foreach lib $block_libs {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set at [string first "pin(\"$pin_name\")" $text]
    if {$at < 0} continue
    set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    foreach {match kind value} [regexp -all -inline -start $at $pattern $text] {
      if {![dict exists $found $kind]} {
        dict set found $kind $value
      }
    }
    foreach kind {min max} {
      if {![dict exists $found $kind]} {
        flow_error "no ${kind}_clock_tree_path for $pin_name in $lib"
      }
    }
  }
  if {![dict size $found]} {
    flow_error "no partition view gives the insertion of $pin_name"
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

proc pin_arrival {name corner} {
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  flow_error "no clock arrives at $name at $corner"
}

proc make_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffers from a point to another along an L, first in y and then in x, one
# every branch_step um and the last at the far point. Returns the last net.
# A buffer costs about 32 ps at SS and 150 um of M7 about 20 ps: with a
# buffer each 60 um (run T4, first try) the branch took 300 ps to the pins.
set branch_step 150.0
proc repeat_to {net from to name master} {
  global branch_step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / ($branch_step * $dbu))))}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    set leg [expr {abs($y1 - $y0)}]
    if {$along <= $leg} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $leg)}]
      set y $y1
    }
    set buffer_name [expr {$index == $count ? $name : "${name}_r$index"}]
    set buffer [make_buffer $buffer_name $master $x $y]
    [$buffer findITerm A] connect $net
    set net [make_clock_net ${buffer_name}_net]
    [$buffer findITerm Y] connect $net
  }
  return $net
}

if {[llength $partition_clock_pins]} {
  set dbu [$block getDbUnitsPerMicron]
  set port_net [lindex $partition_clock_pins 0 1]
  foreach pair $partition_clock_pins {
    if {[lindex $pair 1] ne $port_net} {
      flow_error "the partitions' clock pins are on more than one net"
    }
  }
  set bterms [$port_net getBTerms]
  if {[llength $bterms] != 1} {
    flow_error "the partitions' clock net [$port_net getName] is not a port's net"
  }
  set clock_port [[lindex $bterms 0] getName]
  lassign [[lindex $bterms 0] getFirstPinLocation] found port_x port_y

  # Pins by x, with the row's centre and the pair mid-points
  set pins {}
  foreach pair $partition_clock_pins {
    lassign [[lindex $pair 0] getAvgXY] found x y
    lappend pins [list [lindex $pair 0] $x $y]
  }
  set pins [lsort -integer -index 1 $pins]
  if {[llength $pins] % 2} {
    flow_error "the partition branch needs an even number of partitions, not [llength $pins]"
  }
  set branch_y [expr {[tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 2}]] - int(3.0 * $dbu)}]
  set xs [lmap entry $pins {lindex $entry 1}]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set branch_buffer $cts_root_buffer

  # Wires are repeated every branch_step um: unrepeated, the 290 um from the
  # port to the row's centre took 264 ps and a slow edge on the estimate.
  # Each partition pin has a buffer of its own beside it: one buffer for two
  # pins gave them a 118 ps edge.
  set root [make_buffer pclk_root $branch_buffer $port_x $port_y]
  [$root findITerm A] connect $port_net
  set root_net [make_clock_net pclk_root_net]
  [$root findITerm Y] connect $root_net
  set centre_net [repeat_to $root_net [list $port_x $port_y] [list $centre_x $branch_y] pclk_centre $branch_buffer]
  set pairs 0
  foreach {first second} $pins {
    set mid_x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
    set mid_net [repeat_to $centre_net [list $centre_x $branch_y] [list $mid_x $branch_y] pclk_pair$pairs $branch_buffer]
    foreach entry [list $first $second] side {0 1} {
      set pin_net [repeat_to $mid_net [list $mid_x $branch_y] [list [lindex $entry 1] $branch_y] pclk_pair${pairs}_$side $branch_buffer]
      [lindex $entry 0] connect $pin_net
    }
    incr pairs
  }

  # Tune: a delay buffer each time, at the root of whichever side is early
  set clock_name {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $clock_port} {
        set clock_name [get_name $clock]
      }
    }
  }
  if {$clock_name eq ""} {
    flow_error "no clock is defined on $clock_port"
  }
  set insertion [partition_insertion [[[lindex $pins 0 0] getMTerm] getName]]
  set_propagated_clock [all_clocks]
  set branch_delays 0
  set register_delays 0
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set registers [mean_clock_arrival $clock_name SS]
    set sum 0.0
    foreach entry $pins {
      set inst [[lindex $entry 0] getInst]
      set sum [expr {$sum + [pin_arrival [$inst getName]/[[[lindex $entry 0] getMTerm] getName] SS]}]
    }
    set partitions [expr {$sum / [llength $pins] + $insertion}]
    set gap [expr {$registers - $partitions}]
    puts [format "FLOW %s partition branch: registers %.1f ps, partition registers %.1f ps (pins %.1f + insertion %.1f), gap %.1f ps" \
      $level $registers $partitions [expr {$sum / [llength $pins]}] $insertion $gap]
    if {abs($gap) <= 12.0} break
    if {$gap > 0} {
      # Partitions early: a delay buffer after the branch's root
      set delay [make_buffer pclk_delay$branch_delays $branch_buffer $port_x $port_y]
      set net [make_clock_net pclk_delay${branch_delays}_net]
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $net }
      }
      [$delay findITerm A] connect $root_net
      [$delay findITerm Y] connect $net
      set root_net $net
      incr branch_delays
    } else {
      # Registers early: a delay buffer between the port and the register tree
      set delay [make_buffer rclk_delay$register_delays $branch_buffer $port_x $port_y]
      set net [make_clock_net rclk_delay${register_delays}_net]
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $root} { $iterm disconnect; $iterm connect $net }
      }
      [$delay findITerm A] connect $port_net
      [$delay findITerm Y] connect $net
      incr register_delays
    }
  }
  puts "FLOW $level partition branch: $pairs pair buffers, $branch_delays delay buffers in the branch, $register_delays ahead of the register tree"
  detailed_placement
}

# Count from the built tree
read_constraints_after_tree
estimate_parasitics -placement
repair_clock_nets -max_wire_length $cts_wire_limit
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/5_cts_skew.txt
report_clock_latency -digits 1 > $report_dir/5_cts_latency.txt
report_timing_summary 5_cts_tree
report_hold_summary 5_cts_tree
report_hold_endpoints 5_cts_tree

# Repair setup, then hold at the fast corner
# Hold is repaired in the functional mode alone, which also times the scan
# inputs on the same tree. The shift mode's constraints hold the gates' test
# enables high, which OpenSTA reads as a gate that passes no edge, so they
# would leave the gated registers unclocked and mislead the repair.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $repair_sequence
free_hold_buffers
# Hold repair may not make a setup miss worse. Allowed to (run P4), it put
# 80 ps hold buffers at the start of the write-combining adders and left the
# partition at -70 ps; held to setup, the same tree came to -3.3 ps setup and
# -1.3 ps hold.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_timing_summary 5_cts
report_hold_summary 5_cts
report_flavours cts
save_stage 5_cts
