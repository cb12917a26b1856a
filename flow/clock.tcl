# Clock tree of savona_rx

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl

# Place a macro's clock buffer in its channel, beside its clock pins
proc macro_buffer_site {inst iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu 4.0]
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $gap : [$box yMax] + $gap}]
  return [list $x $y]
}

# Find the taps of the ungated trunk of a clock
# The trunk runs from the clock port through buffers only, so no tap sits behind a clock gate.
# Returns net, arrival at the slow corner and the driver's location in dbu.
proc trunk_taps {clock} {
  set block [ord::get_db_block]
  set front [list [[$block findBTerm $clock] getNet]]
  set taps {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        set tap [$output getNet]
        if {$tap eq "NULL"} continue
        lassign [$output getAvgXY] found x y
        set arrival [pin_arrival [get_pins [$inst getName]/X] slow $clock]
        lappend taps [list [$tap getName] $arrival $x $y]
        lappend next $tap
      }
    }
    set front $next
  }
  return $taps
}

# Add a buffer that drives a new net
proc add_buffer {name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $buffer
}

# Give a macro its branch of two buffers
# The head sits at the tap's driver, so the tap sees one short load, and the tail beside
# the clock pins. insert_buffer stops with EST-0104 once parasitics are estimated, so the
# branch is made in the database, and trials only move and resize it, since making and
# deleting cells between estimates crashed the estimator.
proc make_branch {name iterms site} {
  set head [add_buffer ${name}_head]
  set tail [add_buffer ${name}_tail]
  [$tail findITerm A] connect [[$head findITerm X] getNet]
  $tail setLocation {*}$site
  $tail setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect [[$tail findITerm X] getNet]
  }
  return [list $head $tail]
}

# Hang a branch on a tap with the given buffer sizes
# The nets whose loads changed are estimated again before any timing, so that the delays
# are found once with their wires, in a tenth of a second rather than a full estimate's
# seconds.
proc hang_branch {branch tap cells} {
  lassign $branch head tail
  lassign $tap net arrival x y
  set input [$head findITerm A]
  set changed [list $net]
  if {[$input getNet] ne "NULL"} {
    lappend changed [[$input getNet] getName]
    $input disconnect
  }
  $input connect [[ord::get_db_block] findNet $net]
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  foreach buffer $branch cell $cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    lappend changed [[[$buffer findITerm X] getNet] getName]
  }
  foreach name [lsort -unique $changed] {
    est::estimate_parasitic_net [get_nets $name]
  }
}

# Measure the arrival that a branch gives
proc branch_arrival {iterms} {
  set iterm [lindex $iterms 0]
  return [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slow]
}

# Hang one macro on the tap and branch nearest the aim
# Taps within 1,500 um of the clock pins that arrive 0.15 to 0.9 ns ahead of the aim are
# tried, nearest first, with each pair of buffer sizes, until one lands within 10 ps of the
# aim. Otherwise the nearest to the aim is kept.
proc schedule_macro {name iterms branch taps aim} {
  lassign [[lindex $branch 1] getLocation] x y
  set near {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    if {$distance <= 1500.0 && $arrival > $aim - 0.9 && $arrival < $aim - 0.15} {
      lappend near [list $distance $tap]
    }
  }
  set best {}
  foreach entry [lsort -real -index 0 $near] {
    set tap [lindex $entry 1]
    foreach cells {{sg13g2_buf_2 sg13g2_buf_4} {sg13g2_buf_4 sg13g2_buf_4} {sg13g2_buf_8 sg13g2_buf_4}
                   {sg13g2_buf_16 sg13g2_buf_4} {sg13g2_buf_2 sg13g2_buf_8} {sg13g2_buf_4 sg13g2_buf_8}
                   {sg13g2_buf_8 sg13g2_buf_8} {sg13g2_buf_16 sg13g2_buf_8}} {
      hang_branch $branch $tap $cells
      set arrival [branch_arrival $iterms]
      if {$best eq "" || abs($arrival - $aim) < abs([lindex $best 2] - $aim)} {
        set best [list $tap $cells $arrival]
      }
      if {abs($arrival - $aim) <= 0.01} break
    }
    if {abs([lindex $best 2] - $aim) <= 0.01} break
  }
  if {$best eq ""} {
    error "no tap of the core trunk near $name arrives 0.15 to 0.9 ns ahead of [format %.3f $aim] ns"
  }
  hang_branch $branch {*}[lrange $best 0 1]
  return $best
}

# Group a clock's flops by the net that clocks them, with their mean slow arrival
# The builder hangs some flops on trunk nets beside the next level's buffers, so a group
# is the flops of a net, whatever else it drives.
proc flop_groups {clock} {
  set groups [dict create]
  foreach pin [register_clock_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] [list $iterm [pin_arrival $pin slow $clock]]
  }
  set result {}
  dict for {name members} $groups {
    set times [lmap member $members {lindex $member 1}]
    lappend result [list $name [lmap member $members {lindex $member 0}] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $result
}

# Delay a group of flops by a buffer between their net and their clock pins
proc delay_group {name iterms index} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set buffer [add_buffer balance_$index]
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [[$buffer findITerm X] getNet]
  }
  [$buffer findITerm A] connect [[ord::get_db_block] findNet $name]
  est::estimate_parasitic_net [get_nets $name]
  est::estimate_parasitic_net [get_nets [[[$buffer findITerm X] getNet] getName]]
}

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

  # Build the trees of all three clocks
  # The Liberty fanout limit of 8 binds the tree, so clusters hold at most 8 sinks. Strong
  # buffers 400 um apart keep the insertion delay under 2.7 ns across the die. With two
  # corners loaded the builder finds no layout for its dummy loads (CTS-0118), so it goes
  # without them.
  clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 400 \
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

  # Delay the earliest flops
  # The builder balances the branches behind clock gates only coarsely, so the flops of a
  # net that arrive over 0.5 ns ahead of the latest flop get a buffer of their own, up to
  # twice.
  set index 0
  for {set round 0} {$round < 2} {incr round} {
    set latest [dict get [register_arrivals core_clk] max slow]
    foreach group [flop_groups core_clk] {
      lassign $group name iterms arrival
      if {$arrival >= $latest - 0.5} continue
      delay_group $name $iterms $index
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

  # Repair setup, then hold at both corners
  # Hold is repaired with 50 ps to spare, since sign-off's extracted wires differ from the
  # estimate.
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  puts "clock: repaired in [expr {[clock seconds] - $started}] s"

  # Legalise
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
