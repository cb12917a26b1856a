# Routing of savona_rx

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/clock_lib.tcl

# Pick the pass
# The tree pass balances the clock tree and tunes the macro branches on the global routes and
# writes 5_0_tree. The signal pass routes that database globally in a session of its own,
# repairs it, routes it in detail and writes 5_2_droute: repair_design stopped with EST-0104
# in the tree pass's session after the tree's cells were added in the database (run tree-3).
set pass [expr {[info exists ::env(ROUTE_PASS)] ? $::env(ROUTE_PASS) : "tree"}]
read_db $build/[expr {$pass eq "tree" ? "4_cts" : "5_0_tree"}].odb
source scripts/skew_schedule.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set started [clock seconds]

# Report a step's time and memory
proc step_done {name} {
  set status [exec cat /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+)} $status -> peak_kb
  puts [format "route: %s done at %d s, peak memory %.1f GB" $name \
    [expr {[clock seconds] - $::started}] [expr {$peak_kb / 1048576.0}]]
}

# Put Metal1 to Metal5 on the cells' grid
# The platform's tracks miss the cells' pins. Tracks of 0.48 um across and 0.42 um up on
# every layer line up with the sites and the rows, and route in a third of the time.
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    set x [ord::dbu_to_microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
    set y [ord::dbu_to_microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
    if {abs($x - 0.48) < 0.001 && abs($y - 0.42) < 0.001} continue
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $name -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  puts "route: $name tracks made at 0.48 by 0.42 um"
}

# Route signals and clocks on Metal2 to Metal5
# Metal1 serves pin access only, and nothing is routed above Metal5. Crowding Metal2 slows detailed routing most, so it keeps
# the largest share of its tracks free.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
step_done "pin access"
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_${pass}_congestion.rpt -verbose
step_done "global route"

# Time the global routes
read_timing_views
set ::clock_tree_built 1
read_constraints func
set_wire_estimates
set_dont_use $dont_use_cells
limit_slew
proc report_slacks {stage} {
  estimate_parasitics -global_routing
  foreach side {max min} {
    foreach corner {slow fast} {
      puts "route: $stage, worst $side slack at the $corner corner [worst_slack $side $corner] ns"
    }
  }
}
proc repaired {stage} {
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $::build/reports/5_1_congestion_$stage.rpt
  report_slacks "after $stage repair"
  step_done "$stage repair"
}
report_slacks "global route"

if {$pass eq "tree"} {
  # Balance the core tree on the global routes
  # The placement's estimate of the clock wires misjudged the channels: the record buffer's
  # registers there were delayed twice as early at the tree stage and came out the latest
  # after routing (run full2). Each net's flops that arrive over 0.45 ns ahead of the latest
  # net's get one more buffer, up to three rounds, each followed by an incremental route.
  proc report_tree {stage} {
    set arrivals [register_arrivals core_clk]
    set nominal [dict get $arrivals mean]
    puts [format "route: %s, core flops arrive %.3f to %.3f ns at the slow corner, nominal %.3f ns" $stage \
      [dict get $arrivals min slow] [dict get $arrivals max slow] [dict get $nominal slow]]
    foreach row [macro_offsets $nominal] {
      lassign $row pin slow fast
      puts [format "route: %s, %s %.3f ns early at the slow corner, %.3f ns at the fast" $stage $pin $slow $fast]
    }
    return $nominal
  }
  report_tree "global route"
  for {set round 1} {$round <= 3} {incr round} {
    lassign [early_groups core_clk 0.45] latest early
    if {![llength $early]} break
    global_route -start_incremental
    set index 0
    foreach group $early {
      lassign $group name iterms arrival
      delay_group $name $iterms route_balance_${round}_$index 0
      incr index
    }
    legalize
    global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_balance.rpt
    estimate_parasitics -global_routing
    report_tree "balance round $round, $index groups delayed"
  }

  # Keep each synchronizer on one leaf net
  global_route -start_incremental
  join_sync_pairs
  legalize
  global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_sync.rpt

  # Tune the macro branches on the global routes
  # Each branch whose offset left the 0.5 to 0.65 ns window at the slow corner is resized to
  # the pair of buffers that lands nearest the middle.
  set nominal [dict get [register_arrivals core_clk] mean]
  set aim [expr {[dict get $nominal slow] - 0.575}]
  global_route -start_incremental
  foreach pin [macro_clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set offset [expr {[dict get $nominal slow] - [pin_arrival $pin slow]}]
    if {$offset >= 0.5 && $offset <= 0.65} continue
    lassign [retune_macro [list $iterm] $aim] cells arrival
    puts [format "route: %s resized to %s, %.3f ns early" [get_full_name $pin] [join $cells " and "] [expr {[dict get $nominal slow] - $arrival}]]
  }
  legalize
  global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_macros.rpt
  estimate_parasitics -global_routing
  set nominal [report_tree "macro branches resized"]

  # Pad the branches that are still too early
  # A branch more than 0.65 ns early gets one small buffer for each 0.09 ns over the aim, in
  # up to two rounds, each followed by an incremental route.
  set pads 0
  for {set round 1} {$round <= 2} {incr round} {
    set padded 0
    set tails [dict create]
    global_route -start_incremental
    foreach pin [macro_clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set offset [expr {[dict get $nominal slow] - [pin_arrival $pin slow]}]
      set tail [lindex [macro_branch [list $iterm]] 1]
      if {$offset <= 0.65 || [dict exists $tails $tail]} continue
      dict set tails $tail 1
      set count [expr {max(1, int(round(($offset - 0.575) / 0.09)))}]
      for {set index 0} {$index < $count} {incr index} {
        pad_macro [list $iterm] macro_pad_[incr pads]
      }
      incr padded
      puts [format "route: %s %.3f ns early, %d pad buffers added" [get_full_name $pin] $offset $count]
    }
    legalize
    global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_macros.rpt
    estimate_parasitics -global_routing
    set nominal [report_tree "macro branches padded, round $round"]
    if {!$padded} break
  }
  step_done "tree balance"
  save_stage 5_0_tree
  exit
}

# Repair the design on the global routes
# Nothing repairs after the tree otherwise, and the routes run longer than the placement's
# estimate: in run full2 the record buffer's address loops crossed the macro and drove 394 fF
# with a 5.7 ns slew, and the macro data pins missed hold by 0.42 ns. Each repair is followed
# by the channel-aware legalization and an incremental route of the nets that it touched.
try_repair repair_design -slew_margin 10 -cap_margin 10
repaired design
try_repair repair_timing -setup -repair_tns 100 -max_passes 10
repaired setup
if {![try_repair repair_timing -hold -hold_margin 0.05]} {
  repaired "first hold"
  try_repair repair_timing -hold -hold_margin 0.05
}
repaired hold

# Protect gates with diodes
# The margin keeps the repaired nets well inside the kit's ratio, since the detailed
# router's wires come out longer than the global routes.
# A diode beside a macro pin lands between a channel fence and its macro, where the repair's
# own placement finds no site. The channel then adopts it and the flow's legalization places it.
if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30} message]} {
  puts "route: antenna repair could not place all diodes ($message), legalizing them with the channels"
}
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_diodes.rpt
report_slacks "antenna repair"
step_done "antenna repair"

save_stage 5_1_grt

# Stop at the global routes when only they are to be judged
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "grt"} {
  puts "route: stopped after global routing"
  exit
}

# Fill the rows before detailed routing
# Decap cells break the kit's Metal1 spacing rule, so plain fill cells only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
step_done "fill"

# Route in detail within the same layers
detailed_route \
  -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
step_done "detailed route"

# Write the routed database before any extraction, which would drop the router's patches
save_stage 5_2_droute
step_done "route"
