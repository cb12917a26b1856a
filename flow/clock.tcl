# Clock tree of savona_rx

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl

source $::env(FLOW_DIR)/clock_lib.tcl

# Pick the pass
# Sign-off times each mode in a session of its own, and OpenSTA can't replace the port delays
# that one mode's constraints tie to a register, so the shift mode's hold is repaired in a
# second session (CLOCK_PASS=shift) on the database that the tree pass wrote.
set pass [expr {[info exists ::env(CLOCK_PASS)] ? $::env(CLOCK_PASS) : "tree"}]
set started [clock seconds]

if {$pass eq "shift"} {
  # Read the tree with the shift mode's constraints
  read_db $build/4_1_cts.odb
  source scripts/skew_schedule.tcl
  read_timing_views
  set ::clock_tree_built 1
  read_constraints shift
  set_wire_estimates
  set_dont_use $dont_use_cells
  estimate_parasitics -placement

  # Repair hold along the chains and legalise
  repair_timing -hold -hold_margin 0.05
  legalize
  estimate_parasitics -placement
  foreach corner {slow fast} {
    puts "clock: worst shift hold slack at the $corner corner [worst_slack min $corner] ns"
  }
  lassign [cell_areas] total hold holds
  puts [format "clock: %d hold buffers, %.2f%% of the standard-cell area" $holds [expr {100.0 * $hold / $total}]]
  save_stage 4_cts
  puts "clock: shift pass done in [expr {[clock seconds] - $started}] s"
} else {
  # Read the stitched placement
  read_db $build/3_scan.odb
  source scripts/skew_schedule.tcl
  set block [ord::get_db_block]
  read_timing_views
  read_constraints func
  set_wire_estimates
  set_dont_use $dont_use_cells

  # Detach the macro clock pins
  # The tree builder would balance the macros with the flops, so they are left out and hung
  # on an earlier tap of the same tree once it is built.
  set macro_pins [dict create]
  foreach pin [macro_clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict lappend macro_pins [$inst getName] [$inst findITerm [get_property $pin lib_pin_name]]
  }
  dict for {name iterms} $macro_pins {
    foreach iterm $iterms {
      $iterm disconnect
    }
    puts "clock: detached [llength $iterms] clock pins of $name"
  }

  # Buffer the clock ports at their pins
  # The constraints drive each input with sg13g2_buf_2, which took 0.43 ns at the slow corner
  # to charge the 187 fF of wire from the core_clk pin to the tree's root (run tree-1). A
  # strong buffer just inside the pin leaves the port one short load.
  foreach clock {core_clk adc_clk ring_clk} {
    set bterm [$block findBTerm $clock]
    set port_net [$bterm getNet]
    set buffer [add_buffer ${clock}_pin_buffer]
    $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    set pin_net [[$buffer findITerm X] getNet]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $pin_net
    }
    [$buffer findITerm A] connect $port_net
    lassign [bterm_inside $bterm 8.0] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock: $clock buffered at its pin"
  }

  # Give each channel's flops a root of their own at the channel's mouth
  # The builder lays its tree over the whole core and moves the buffers that fall on the
  # macro stack to its edges, so the branch into the record buffer's channel ran east under
  # the macro, back to the mouth and east again through 13 buffers, 0.7 ns later than the
  # rest of the tree at global routing (run tree-1). A root at each mouth is one sink of the
  # core tree, and the builder gives it a tree of its own along the channel. The strip below
  # the stack gets one too: its branch came 0.7 ns after the median flop (run full4).
  set clock_net [$block findNet core_clk_pin_buffer_net]
  set areas {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      set box [lindex [$region getBoundaries] 0]
      lappend areas [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign [stack_strip] strip_found x_min y_min x_max y_max
  if {$strip_found} {
    lappend areas strip_below_stack [list $x_min $y_min $x_max $y_max]
  }
  foreach {name box} $areas {
    lassign $box x_min y_min x_max y_max
    set pins {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        lappend pins $iterm
      }
    }
    if {![llength $pins]} continue
    set root [add_buffer ${name}_clock]
    $root swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect [[$root findITerm X] getNet]
    }
    [$root findITerm A] connect $clock_net
    # The record port's fence adjoins the record channel's, so its root stands inside it.
    if {$name eq "fence_record_port"} {
      $root setLocation [expr {$x_min + [ord::microns_to_dbu 4.0]}] [expr {($y_min + $y_max) / 2}]
    } else {
      $root setLocation [expr {$x_min - [ord::microns_to_dbu 20.0]}] [expr {($y_min + $y_max) / 2}]
    }
    $root setPlacementStatus PLACED
    puts "clock: [llength $pins] flops of $name hang on a root at its west end"
  }

  # Split the wide gated trees and root the free flops by region
  # A region spans at most 300 um, so that its gate or root drives a tree of two or three
  # levels, and keeps at least 8 flops.
  split_wide_gates 300.0 8
  region_roots $clock_net 300.0 8

  # Build the trees of all three clocks
  # The Liberty fanout limit of 8 binds the tree, so clusters hold at most 8 sinks. Strong
  # buffers at most 200 um apart: at 400 um the root buffer of each gated tree drove 16 or 32
  # branches (run full2), over the fanout limit. With two corners loaded the builder finds no
  # layout for its dummy loads (CTS-0118), so it goes without them. The top tree's sinks, the
  # gates and roots, are clustered within 200 um: by default one buffer drove sinks up to
  # 1,569 um apart.
  clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -macro_clustering_max_diameter 200 \
    -distance_between_buffers 200 \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr none
  puts "clock: trees built in [expr {[clock seconds] - $started}] s"

  # Time the trees as built
  # scan_en stays under the functional case analysis here: left free, it would time its own
  # input budget against every clock gate. The chains' hold is repaired in the shift pass.
  set ::clock_tree_built 1
  read_constraints func
  estimate_parasitics -placement
  set arrivals [register_arrivals core_clk]
  puts [format "clock: core flops arrive %.3f to %.3f ns at the slow corner" [dict get $arrivals min slow] [dict get $arrivals max slow]]

  # Split the wide nets
  set splits [split_wide_clock_nets [clock_nets]]
  root_beside_gate
  join_sync_pairs
  estimate_parasitics -placement
  set arrivals [register_arrivals core_clk]
  puts [format "clock: %d buffers split wide nets, core flops arrive %.3f to %.3f ns" $splits [dict get $arrivals min slow] [dict get $arrivals max slow]]

  # Pad the top tree's sinks by the timer
  # The sinks come within 0.25 ns of the latest flop here, and the flops within 0.45 ns at
  # their leaves below, so that little of the padding lands below a clock gate.
  remove_padding core_clk
  estimate_parasitics -placement
  pad_sinks core_clk 0.25 12
  estimate_parasitics -placement
  set arrivals [register_arrivals core_clk]
  puts [format "clock: sinks padded, core flops arrive %.3f to %.3f ns, nominal %.3f ns" [dict get $arrivals min slow] [dict get $arrivals max slow] [dict get [dict get $arrivals mean] slow]]

  # Stop at the built tree when only it is to be judged
  if {[info exists ::env(CLOCK_STOP)]} {
    report_check_types -max_fanout -violators
    save_stage 4_0_tree
    exit
  }

  # Delay the earliest flops
  # Each net's flops that arrive over 0.45 ns ahead of the latest net's get a buffer of their
  # own, up to three times. The routing stage balances again on the global routes, where
  # the estimate of the clock wires is nearer the routed one.
  set index 0
  for {set round 0} {$round < 3} {incr round} {
    lassign [early_groups core_clk 0.45] latest early
    foreach group $early {
      lassign $group name iterms arrival
      delay_group $name $iterms balance_$index
      incr index
    }
  }
  estimate_parasitics -placement
  set arrivals [register_arrivals core_clk]
  set nominal [dict get $arrivals mean]
  puts [format "clock: %d groups delayed, core flops arrive %.3f to %.3f ns, nominal %.3f ns slow, %.3f ns fast" $index \
    [dict get $arrivals min slow] [dict get $arrivals max slow] [dict get $nominal slow] [dict get $nominal fast]]

  # Hang each macro on an earlier tap of the core trunk
  # The offset is aimed at the middle of the 0.5 to 0.65 ns window at the slow corner. A second
  # pass tunes again every macro that the others' loads pushed out of the window.
  set offset_low 0.50
  set offset_high 0.65
  set aim [expr {[dict get $nominal slow] - ($offset_low + $offset_high) / 2.0}]
  set taps [trunk_taps core_clk]
  puts "clock: [llength $taps] taps on the core trunk, aiming at [format %.3f $aim] ns"
  set index 0
  dict for {name iterms} $macro_pins {
    set site [macro_buffer_site [$block findInst $name] $iterms]
    dict set branches $name [make_branch macro_clock_$index $iterms $site]
    lassign [schedule_macro $name $iterms [dict get $branches $name] $taps $aim] tap cells arrival
    puts [format "clock: %s on %s through %s, %.3f ns early at the slow corner" $name [lindex $tap 0] \
      [join $cells " and "] [expr {[dict get $nominal slow] - $arrival}]]
    incr index
  }
  set nominal [dict get [register_arrivals core_clk] mean]
  set aim [expr {[dict get $nominal slow] - ($offset_low + $offset_high) / 2.0}]
  dict for {name iterms} $macro_pins {
    set offset [expr {[dict get $nominal slow] - [branch_arrival $iterms]}]
    if {$offset >= $offset_low && $offset <= $offset_high} continue
    lassign [schedule_macro $name $iterms [dict get $branches $name] $taps $aim] tap cells arrival
    puts [format "clock: %s tuned again on %s through %s, %.3f ns early" $name [lindex $tap 0] \
      [join $cells " and "] [expr {[dict get $nominal slow] - $arrival}]]
  }
  estimate_parasitics -placement
  set nominal [dict get [register_arrivals core_clk] mean]

  # Check every offset against its window
  # The window is the plan's at the slow corner. No offset may exceed 0.7 ns at either corner.
  foreach row [macro_offsets $nominal] {
    lassign $row pin slow fast
    if {$slow < $offset_low || $slow > $offset_high} {
      puts [format "clock: warning: %s is %.3f ns early, outside %.2f to %.2f ns" $pin $slow $offset_low $offset_high]
    }
    if {abs($slow) > 0.7 || abs($fast) > 0.7} {
      error [format "%s is %.3f ns early at the slow corner and %.3f ns at the fast, over 0.7 ns" $pin $slow $fast]
    }
  }
  write_schedule $build/reports/4_cts_tree.txt
  puts "clock: scheduled in [expr {[clock seconds] - $started}] s"

  # Buffer the test enable of the clock gates
  # Both modes hold scan_en constant, so no repair sees its slew, and every copy of a clock
  # gate joined its original's test enable net: 171 gate pins saw up to 5.3 ns of slew at the
  # slow corner against 2.5 ns (run full10). It is repaired with the case analysis lifted.
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  # Repair setup, then hold at both corners
  # Hold is repaired with 50 ps to spare, since sign-off's extracted wires differ from the
  # estimate.
  repair_design
  try_repair repair_timing -setup -repair_tns 100
  if {![try_repair repair_timing -hold -hold_margin 0.05]} {
    legalize
    try_repair repair_timing -hold -hold_margin 0.05
  }
  puts "clock: repaired in [expr {[clock seconds] - $started}] s"

  # Legalise
  join_sync_pairs
  legalize
  estimate_parasitics -placement

  # Report the schedule and the slack after repair
  write_schedule $build/reports/4_cts_schedule.txt
  foreach side {max min} {
    foreach corner {slow fast} {
      puts "clock: worst $side slack at the $corner corner [worst_slack $side $corner] ns"
    }
  }
  save_stage 4_1_cts
  puts "clock: done in [expr {[clock seconds] - $started}] s"
}
