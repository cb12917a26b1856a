# Spare cell report of savona_rx

source $::env(FLOW_DIR)/setup.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]

# The spare rules of the floorplan
# Every placed gate must have a cluster within the reach, and spares must take 1 to 2% of the
# standard-cell area.
set reach_um 100.0
set share_min 1.0
set share_max 2.0
set failed 0
proc verdict {ok name text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $name: $text"
  if {!$ok} {
    incr ::failed
  }
}

# Gather the clusters and count their cells
# A spare is used when an input left its tie or its output drives a net.
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
set clusters [dict create]
set mix [dict create]
set used {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^(spare_c\d+)_(\w+)$} [$inst getName] - cluster kind]} continue
  set spare_area [expr {$spare_area + $area}]
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr mix [$master getName]
  if {[string match tie* $kind]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend used [$inst getName]
      break
    }
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![regexp {^spare_c\d+_tie\d+$} [[$driver getInst] getName]]} {
        lappend used [$inst getName]
        break
      }
    }
  }
}
verdict [expr {[dict size $clusters] > 0}] "clusters" "[dict size $clusters] clusters of [tcl::mathop::+ {*}[dict values $mix]] cells"
puts "mix: [join [lmap {cell count} [lsort -stride 2 -index 0 $mix] {expr {"$count $cell"}}] {, }]"

# Measure the spare share of the standard-cell area
set share [expr {100.0 * $spare_area / $cell_area}]
verdict [expr {$share >= $share_min && $share <= $share_max}] "area share" \
  "[format %.0f $spare_area] um2 of [format %.0f $cell_area] um2, [format %.2f $share]% (bar $share_min to $share_max%)"

# Measure each gate's distance to the nearest cluster's centre
set centres {}
dict for {cluster points} $clusters {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend centres [list $cluster $x $y]
}
set bin [ord::microns_to_dbu 200.0]
set bins [dict create]
foreach centre $centres {
  lassign $centre - x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $centre
}
set largest 0.0
set farthest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest -1
  foreach column {-1 0 1} {
    foreach row {-1 0 1} {
      set key "[expr {$x / $bin + $column}] [expr {$y / $bin + $row}]"
      if {![dict exists $bins $key]} continue
      foreach centre [dict get $bins $key] {
        set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  if {$nearest < 0} {
    set nearest [expr {double($bin)}]
  }
  if {$nearest > $largest} {
    set largest $nearest
    set farthest [$inst getName]
  }
}
set largest_um [expr {$largest / [ord::microns_to_dbu 1.0]}]
verdict [expr {$largest_um <= $reach_um}] "reach" \
  "every gate within [format %.1f $largest_um] um of a cluster's centre (bar $reach_um um), farthest $farthest"
puts "used: [llength $used] spares[expr {[llength $used] ? ": [join [lsort $used] { }]" : ""}]"

# Write the clusters for the picture
set stream [open $build/reports/spares.tsv w]
foreach centre [lsort -index 0 $centres] {
  lassign $centre cluster x y
  set taken [llength [lsearch -all -glob $used ${cluster}_*]]
  puts $stream [join [list $cluster [format %.2f [microns $x]] [format %.2f [microns $y]] [llength [dict get $clusters $cluster]] $taken] \t]
}
close $stream

puts "spares: [expr {$failed ? "FAIL ($failed failed)" : "PASS"}]"
if {$failed} {
  exit 1
}
