# Timing and area report of a stage

set report_dir $build/reports
estimate_parasitics -placement

# Name the unit that holds an instance
proc unit_of {name} {
  set unit [lindex [split $name ./] 0]
  if {![regexp {^u_} $unit]} {
    return top
  }
  return $unit
}

# Sum the setup slack of one path group
proc group_slack {group} {
  set failing [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0 -scenes slow]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay max -path_group $group -group_path_count 1 -scenes slow]
  set wns [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
  return [list $wns $tns [llength $failing]]
}

# Report setup slack per clock, and recovery of the resets
set summary [open $report_dir/${stage_name}_timing.txt w]
puts $summary "group          wns_ns     tns_ns  failing"
foreach group {core_clk adc_clk ring_clk asynchronous} {
  lassign [group_slack $group] wns tns count
  set line [format "%-12s %8s %10.3f %8d" $group $wns $tns $count]
  puts $summary $line
  puts "timing: $line"
}
set hold [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -scenes fast]
set line [format "hold at the fast corner, ideal clocks: %.3f ns" [get_property [lindex $hold 0] slack]]
puts $summary $line
puts "timing: $line"

# Report the worst setup paths by unit
set paths [find_timing_paths -path_delay max -path_group core_clk -group_path_count 300 -endpoint_path_count 1 \
  -sort_by_slack -scenes slow]
set units [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $units $key]} {
    dict set units $key [list 0 [get_property $path slack] $start $end]
  }
  lassign [dict get $units $key] count worst first last
  dict set units $key [list [incr count] $worst $first $last]
}
puts $summary "\nworst 300 core_clk endpoints by unit: start unit -> end unit, count, worst slack, worst path"
dict for {key value} $units {
  lassign $value count slack start end
  set line [format "%-24s %4d %8.3f  %s -> %s" $key $count $slack $start $end]
  puts $summary $line
  puts "timing: $line"
}
close $summary

# Write the worst paths in full
report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 -scenes slow > $report_dir/${stage_name}_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 -scenes fast \
  >> $report_dir/${stage_name}_paths.txt

# Report area and utilization
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area_report [open $report_dir/${stage_name}_area.txt w]
puts $area_report "cells $cells"
puts $area_report [format "cell_area_um2 %.0f" $cell_area]
puts $area_report [format "macro_area_um2 %.0f" $macro_area]
puts $area_report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $area_report
puts [format "area: %d cells, %.0f um2, utilization %.1f%%" $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage_name}_electrical.txt
