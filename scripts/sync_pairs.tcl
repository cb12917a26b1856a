# Synchronizer pairs of the routed block

source $::env(FLOW_DIR)/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $build/$stage.odb
source scripts/skew_schedule.tcl
read_timing_views
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/skew_schedule_$corner.spef
}

# Find the first stage of every synchronizer
# The wrappers name it meta (sync_2ff, one flop a bit) or stage1 (reset_sync).
set firsts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.(meta\\?\[\d+\\?\]|stage1)\$_DFF} [$inst getName]]} {
    lappend firsts $inst
  }
}
if {![llength $firsts]} {
  error "sync_pairs: no synchronizer found in $stage.odb"
}

# Leaf clock net and mean arrival of a flop
proc flop_clock {inst corner} {
  set iterm [$inst findITerm CLK]
  set clock [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]
  set arrival [pin_arrival [get_pins [$inst getName]/CLK] $corner [get_name $clock]]
  return [list [[$iterm getNet] getName] [get_name $clock] $arrival]
}

# Judge each pair
# The second flop must take the first one's Q straight on its D pin: a buffer between them,
# such as a hold repair would add, eats the settling time. A split over two leaf nets is
# reported with the arrival difference that it costs.
set failed 0
set split 0
set rows {}
set worst_settle ""
foreach first $firsts {
  set net [[$first findITerm Q] getNet]
  set second ""
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      set second [$iterm getInst]
    } else {
      lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set name [$first getName]
  if {$second eq ""} {
    puts "FAIL  $name drives no flop D pin directly (loads: [join $others {, }])"
    incr failed
    continue
  }
  lassign [flop_clock $first slow] first_net clock first_slow
  lassign [flop_clock $second slow] second_net - second_slow
  lassign [flop_clock $first fast] - - first_fast
  lassign [flop_clock $second fast] - - second_fast
  set path [find_timing_paths -from [get_pins $name/CLK] -to [get_pins [$second getName]/D] -path_delay max -corner slow]
  set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
  if {$slack eq "none"} {
    puts "FAIL  $name to [$second getName] has no timed path"
    incr failed
    continue
  }
  if {$first_net ne $second_net} {
    incr split
  }
  if {$worst_settle eq "" || $slack < [lindex $worst_settle 0]} {
    set worst_settle [list $slack $name]
  }
  lappend rows [format "%-50s %-9s %-5s %8.3f %8.3f %8.3f" $name $clock \
    [expr {$first_net eq $second_net ? "one" : "two"}] \
    [expr {$second_slow - $first_slow}] [expr {$second_fast - $first_fast}] $slack]
}

# Write the table
set report $build/reports/sync_pairs.txt
set stream [open $report w]
puts $stream "Synchronizer pairs of $stage.odb, func mode"
puts $stream [format "%-50s %-9s %-5s %8s %8s %8s" "First stage" Clock Nets "Skew sl" "Skew fa" "Setup sl"]
foreach row $rows {
  puts $stream $row
}
close $stream
puts "sync_pairs: wrote $report"
puts [format "sync_pairs: %d pairs, %d on two leaf clock nets, least setup slack %.3f ns at slow (%s)" \
  [llength $firsts] $split [lindex $worst_settle 0] [lindex $worst_settle 1]]
if {$failed} {
  puts "sync_pairs: FAILED, $failed pairs"
  exit 1
}
puts "sync_pairs: PASSED"
