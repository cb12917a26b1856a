# Synchronizer pairs of the routed block

source $::env(FLOW_DIR)/setup.tcl

# Read the final database, whose extraction (make skew) carries its names
set stage 6_final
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
# The wrappers name it meta (sync_2ff, one flop a bit, without an index when one bit wide) or
# stage1 (reset_sync).
set firsts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.(meta(\\?\[\d+\\?\])?|stage1)\$_DFF} [$inst getName]] &&
      [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend firsts $inst
  }
}
# The RTL has 22: 19 bits of sync_2ff and the three reset synchronizers.
set expected_pairs 22
if {[llength $firsts] != $expected_pairs} {
  error "sync_pairs: [llength $firsts] synchronizers found in $stage.odb, not $expected_pairs"
}

# Leaf clock net and mean arrival of a flop
proc flop_clock {inst corner} {
  set iterm [$inst findITerm CLK]
  set clock [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]
  set arrival [pin_arrival [get_pins [$inst getName]/CLK] $corner [get_name $clock]]
  return [list [[$iterm getNet] getName] [get_name $clock] $arrival]
}

# Centre-to-centre distance of two cells, in um
proc centre_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0}]
  set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0}]
  return [ord::dbu_to_microns [expr {round(sqrt($dx * $dx + $dy * $dy))}]]
}

# Judge each pair
# The second flop must take the first one's Q straight on its D pin: a buffer between them,
# such as a hold repair would add, eats the settling time. The two flops must stand next to
# each other, stacked in neighbouring rows (centres one row, 3.78 um, apart; the bar is
# 4 um), and hang on one leaf clock net, so that the capturing flop's clock is the
# launching flop's.
set pair_distance_um 4.0
set failed 0
set split 0
set rows {}
set worst_settle ""
set worst_hold ""
set farthest 0.0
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
  set hold_path [find_timing_paths -from [get_pins $name/CLK] -to [get_pins [$second getName]/D] -path_delay min -corner fast]
  set hold [expr {[llength $hold_path] ? [get_property [lindex $hold_path 0] slack] : "none"}]
  if {$hold eq "none"} {
    puts "FAIL  $name to [$second getName] has no timed hold path"
    incr failed
    continue
  }
  set distance [centre_distance $first $second]
  set farthest [expr {max($farthest, $distance)}]
  set fault {}
  if {$first_net ne $second_net} {
    incr split
    lappend fault "on two leaf clock nets ($first_net, $second_net)"
  }
  if {$distance > $pair_distance_um} {
    lappend fault [format "%.2f um apart" $distance]
  }
  if {[llength $fault]} {
    puts "FAIL  $name and [$second getName]: [join $fault {, }]"
    incr failed
  }
  if {$worst_settle eq "" || $slack < [lindex $worst_settle 0]} {
    set worst_settle [list $slack $name]
  }
  if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
    set worst_hold [list $hold $name]
  }
  lappend rows [format "%-50s %-9s %-5s %8.2f %8.3f %8.3f %8.3f %8.3f" $name $clock \
    [expr {$first_net eq $second_net ? "one" : "two"}] $distance \
    [expr {$second_slow - $first_slow}] [expr {$second_fast - $first_fast}] $slack $hold]
}

# Write the table
set report $build/reports/sync_pairs.txt
set stream [open $report w]
puts $stream "Synchronizer pairs of $stage.odb, func mode"
puts $stream [format "%-50s %-9s %-5s %8s %8s %8s %8s %8s" "First stage" Clock Nets "Dist um" "Skew sl" "Skew fa" "Setup sl" "Hold fa"]
foreach row $rows {
  puts $stream $row
}
close $stream
puts "sync_pairs: wrote $report"
puts [format "sync_pairs: %d pairs, %d on two leaf clock nets, at most %.2f um apart (bar %.1f um), least setup slack %.3f ns at slow (%s), least hold slack %.3f ns at fast (%s)" \
  [llength $firsts] $split $farthest $pair_distance_um [lindex $worst_settle 0] [lindex $worst_settle 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]
if {$failed} {
  puts "sync_pairs: FAILED, $failed pairs"
  exit 1
}
puts "sync_pairs: PASSED"
