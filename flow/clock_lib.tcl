# Clock tree procedures shared by the tree and routing stages of savona_rx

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

# The strip of rows between the macro stack and the core's south edge, in dbu
# Returns whether there is one of at least 20 um, and its box.
proc stack_strip {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x_min [$core xMax]
  set y_min [$core yMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box xMax] != [$core xMax]} continue
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
  }
  set found [expr {$y_min - [$core yMin] >= [ord::microns_to_dbu 20.0]}]
  return [list $found $x_min [$core yMin] [$core xMax] $y_min]
}

# A point the given distance inside the core from a pin, in dbu
proc bterm_inside {bterm distance} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap [ord::microns_to_dbu $distance]
  set x [expr {max([$core xMin] + $gap, min([$core xMax] - $gap, $x))}]
  set y [expr {max([$core yMin] + $gap, min([$core yMax] - $gap, $y))}]
  return [list $x $y]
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
# Taps within 500 um of the clock pins that arrive 0.15 to 0.9 ns ahead of the aim are
# tried, nearest first, with each pair of buffer sizes, until one lands within 10 ps of the
# aim. Otherwise the nearest to the aim is kept. Only where no tap lies so near are taps up
# to 1,500 um away tried: the record buffer's branch ran 1.5 mm from its tap and came out
# 0.58 ns later after routing than its estimate (run full2).
proc schedule_macro {name iterms branch taps aim} {
  lassign [[lindex $branch 1] getLocation] x y
  foreach reach {500.0 1500.0} {
    set near {}
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
      if {$distance <= $reach && $arrival > $aim - 0.9 && $arrival < $aim - 0.15} {
        lappend near [list $distance $tap]
      }
    }
    if {[llength $near]} break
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

# The location of the load nearest the centre of a group of pins
# A buffer at the bare centre of a group can land on a macro or in a fence and be moved far
# from its loads by legalization: a balance buffer whose flops lay on two sides of the record
# buffer's macro was moved to the stack's west edge and drove 240 fF (run full4).
proc central_load {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y0 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best {}
  foreach x $xs y $ys {
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  return [lrange $best 1 2]
}

# Delay a group of flops by a buffer between their net and their clock pins
# The new nets are estimated on their own unless the estimate comes from global routes,
# which are made for them by the next incremental route. A group of more than eight gets a
# buffer for each eight, and one of more than four a stronger buffer: the small buffer that
# the routing stage put in front of a group of the correlator's flops gave them up to 0.41 ns
# of clock slew at the typical corner (run full7).
proc delay_group {name iterms buffer_name {estimate 1}} {
  set index 0
  foreach part [split_loads $iterms] {
    set buffer [add_buffer [expr {[incr index] == 1 ? $buffer_name : "${buffer_name}_$index"}]]
    if {[llength $part] > 4} {
      $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    }
    $buffer setLocation {*}[central_load $part]
    $buffer setPlacementStatus PLACED
    foreach iterm $part {
      $iterm disconnect
      $iterm connect [[$buffer findITerm X] getNet]
    }
    [$buffer findITerm A] connect [[ord::get_db_block] findNet $name]
    if {$estimate} {
      est::estimate_parasitic_net [get_nets [[[$buffer findITerm X] getNet] getName]]
    }
  }
  if {$estimate} {
    est::estimate_parasitic_net [get_nets $name]
  }
}

# Flop groups that arrive more than a window ahead of the latest group
# Returns the latest group's mean slow arrival and the early groups.
proc early_groups {clock window} {
  set groups [flop_groups $clock]
  set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 2}]]
  set early {}
  foreach group $groups {
    if {[lindex $group 2] < $latest - $window} {
      lappend early $group
    }
  }
  return [list $latest $early]
}

# The head and tail buffers of a macro's branch, from its clock pins
proc macro_branch {iterms} {
  set tail [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  set head [[[[$tail findITerm A] getNet] getFirstOutput] getInst]
  return [list $head $tail]
}

# Resize a macro's branch to the size pair whose arrival lands nearest the aim
# Each pair is timed with the branch's three nets estimated again. Timed without that, the
# weakest pair was taken for 0.576 ns early and came out 0.045 ns early once routed again,
# and the next macro's branch came after the nominal arrival (run clk-7).
proc retune_macro {iterms aim} {
  set branch [macro_branch $iterms]
  lassign $branch head tail
  set nets [lmap iterm [list [$head findITerm A] [$head findITerm X] [$tail findITerm X]] {[$iterm getNet] getName}]
  set best {}
  foreach cells {{sg13g2_buf_2 sg13g2_buf_4} {sg13g2_buf_4 sg13g2_buf_4} {sg13g2_buf_8 sg13g2_buf_4}
                 {sg13g2_buf_16 sg13g2_buf_4} {sg13g2_buf_2 sg13g2_buf_8} {sg13g2_buf_4 sg13g2_buf_8}
                 {sg13g2_buf_8 sg13g2_buf_8} {sg13g2_buf_16 sg13g2_buf_8}} {
    foreach buffer $branch cell $cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
    foreach name $nets {
      est::estimate_parasitic_net [get_nets $name]
    }
    set arrival [branch_arrival $iterms]
    if {$best eq "" || abs($arrival - $aim) < abs([lindex $best 1] - $aim)} {
      set best [list $cells $arrival]
    }
  }
  foreach buffer $branch cell [lindex $best 0] {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
  }
  foreach name $nets {
    est::estimate_parasitic_net [get_nets $name]
  }
  return $best
}

# Split loads into regions no wider than a spread in either direction, by halving the larger
# spread, down to a smallest part
proc split_region {iterms spread smallest} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= [ord::microns_to_dbu $spread] || [llength $iterms] < 2 * $smallest} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_region [lrange $sorted 0 [expr {$half - 1}]] $spread $smallest] \
    [split_region [lrange $sorted $half end] $spread $smallest]]
}

# Loads of a net, its driver left out
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Channel fences of the macro stack, each with its box in dbu
proc channel_fences {} {
  set fences {}
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      set box [lindex [$region getBoundaries] 0]
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $fences
}

# Give each region of a wide gated tree a copy of its clock gate
# The builder grows one tree below each gate from wherever the gate stands. The second FFT
# stage's 726 flops lie all over the die, so its tree ran 1.5 ns below the gate and set the
# latency that every other branch was padded to; the discriminator's gates drove trees 0.7 to
# 1.0 ns deep, and their enables lost that much of the cycle (run full7). A copy of the gate
# in each region, fed from the same clock, enable and test enable, is one more sink of the
# top tree and drives a short tree of its own. Every gate also moves to the centre of its
# flops. The flops in a channel get a gate of their own at the channel's west end, as its
# free flops get a root there: a gate inside the fence is moved out to the stack's edge by
# legalization, and a copy that the discriminator's stage 10 had there drove its tree 1.16 ns
# deep (run clk-5). The strip below the stack gets a copy at its west end too, as its free
# flops get a root there: the tree of a copy for flops there and elsewhere was built over the
# stack, its buffers were moved to the stack's west edge, 500 um from the strip's flops, and
# those saw 0.247 ns of clock slew at the typical corner (runs full10 and full11). No two of
# these gates, nor a gate and a channel root, share a point: the builder left the clock pin of
# a gate unconnected that stood exactly on a channel root (run clk-6).
proc split_wide_gates {spread smallest} {
  set block [ord::get_db_block]
  set fences [channel_fences]
  lassign [stack_strip] strip_found x_min y_min x_max y_max
  if {$strip_found} {
    lappend fences [list $x_min $y_min $x_max $y_max]
  }
  set placed [dict create]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set outside {}
    set inside [dict create]
    foreach iterm [net_loads $net] {
      lassign [$iterm getAvgXY] found x y
      set fenced 0
      foreach box $fences {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
          dict lappend inside $box $iterm
          set fenced 1
          break
        }
      }
      if {!$fenced} {
        lappend outside $iterm
      }
    }
    set parts {}
    set sites {}
    if {[llength $outside]} {
      foreach part [split_region $outside $spread $smallest] {
        lappend parts $part
        lappend sites [central_load $part]
      }
    }
    dict for {box part} $inside {
      lassign $box x_min y_min x_max y_max
      lappend parts $part
      set y [lindex [central_load $part] 1]
      set earlier [expr {[dict exists $placed $box] ? [dict get $placed $box] : 0}]
      lappend sites [list [expr {$x_min - [ord::microns_to_dbu [expr {12.0 + 6.0 * $earlier}]]}] $y]
      dict incr placed $box
    }
    $inst setLocation {*}[lindex $sites 0]
    if {[llength $parts] == 1} continue
    set index 0
    foreach part [lrange $parts 1 end] site [lrange $sites 1 end] {
      set name "[$inst getName]_copy_[incr index]"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set gated [odb::dbNet_create $block ${name}_gclk]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $gated
      }
      $copy setLocation {*}$site
      $copy setPlacementStatus PLACED
      incr copies
    }
    puts "clock: [$inst getName] split into [llength $parts] gates, [dict size $inside] of them for channels"
  }
  return $copies
}

# Hang the flops of a net on roots by region
# The builder's own tree for the free registers reached flops 600 um from its last branch
# point and spread them over 0.6 ns (run full7). A root at the centre of each region is one
# sink of the top tree, as a clock gate is, and gets a short tree of its own.
proc region_roots {net spread smallest} {
  set flops {}
  foreach iterm [net_loads $net] {
    if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  set index 0
  foreach part [split_region $flops $spread $smallest] {
    set root [add_buffer region_[incr index]_clock]
    $root swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    foreach iterm $part {
      $iterm disconnect
      $iterm connect [[$root findITerm X] getNet]
    }
    [$root findITerm A] connect $net
    $root setLocation {*}[central_load $part]
    $root setPlacementStatus PLACED
  }
  puts "clock: [llength $flops] free flops hang on $index roots by region"
  return $index
}

# Split a clock net's loads into parts of at most eight, by halving the larger spread
proc split_loads {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

# Give a clock net that drives more than eight loads a level of buffers
# The builder leaves no buffer on branches shorter than its buffer distance, so the root of
# a compact gated tree drove all 16 or 32 of its leaf buffers (690 fF and 0.4 ns at global
# routing in run tree-2), over the Liberty fanout limit of 8. Each part of at most eight
# loads, split by halving the larger spread, gets a buffer at its most central load.
proc split_wide_clock_nets {clock_nets} {
  set block [ord::get_db_block]
  set count 0
  foreach net $clock_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= 8} continue
    set parts [split_loads $loads]
    set index 0
    foreach part $parts {
      set buffer [add_buffer split_[incr count]]
      $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      $buffer setLocation {*}[central_load $part]
      $buffer setPlacementStatus PLACED
      foreach iterm $part {
        $iterm disconnect
        $iterm connect [[$buffer findITerm X] getNet]
      }
      [$buffer findITerm A] connect $net
    }
    puts "clock: [$net getName] drove [llength $loads] loads, now [llength $parts] buffers"
  }
  return $count
}

# Clock nets of the design, with their drivers
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Take a buffer out, its loads joining its input net
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Flops of a clock's registers downstream of a pin, through buffers and clock gates
proc flops_below {iterm} {
  set found {}
  set front [list [$iterm getInst]]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          set cell [$load getInst]
          if {$cell eq $inst} continue
          set master [[$cell getMaster] getName]
          if {[regexp {^sg13g2_(buf|inv|.*lgcp)} $master]} {
            lappend next $cell
          } elseif {[[$load getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
            lappend found $load
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Take out the builder's padding
# The builder pads each sink of its top tree to the latency that its own model expects of the
# deepest sink, and that model is not the timer's: the free registers carried 12 delay buffers
# (1.26 ns) above a tree that the timer found no later than the rest (run full7). All of them
# go, and pad_sinks pads by the timer's arrivals instead.
proc remove_padding {clock} {
  set padding {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_*_$clock [$inst getName]]} {
      lappend padding $inst
    }
  }
  foreach inst $padding {
    bypass_buffer $inst
  }
  puts "clock: [llength $padding] delay buffers of the builder removed from $clock"
  return [llength $padding]
}

# Sinks of a clock's top tree: its clock gates and the roots of its regions and channels
proc top_sinks {clock} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[string match *_clock [$inst getName]]} {
      set input [$inst findITerm A]
    } else {
      continue
    }
    if {[$input getNet] eq "NULL"} continue
    set clocks [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $clock} {
      lappend sinks $input
    }
  }
  return $sinks
}

# Pad the sinks of the top tree whose flops all arrive early
# Each sink whose latest flop arrives more than a window ahead of the latest flop of the clock
# gets a buffer in front of its input, once a round. The padding then sits above a clock gate
# rather than below it, so the gate is clocked as late as its tree allows.
proc pad_sinks {clock window rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrival [dict create]
    foreach pin [register_clock_pins $clock] {
      dict set arrival [sta::sta_to_db_pin $pin] [pin_arrival $pin slow $clock]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set early {}
    foreach input [top_sinks $clock] {
      set times {}
      foreach iterm [flops_below $input] {
        if {[dict exists $arrival $iterm]} {
          lappend times [dict get $arrival $iterm]
        }
      }
      if {[llength $times] && [tcl::mathfunc::max {*}$times] < $latest - $window} {
        lappend early $input
      }
    }
    if {![llength $early]} break
    foreach input $early {
      delay_group [[$input getNet] getName] [list $input] sink_pad_[incr total]
    }
    puts [format "clock: round %d, %d sinks padded, latest flop %.3f ns" $round [llength $early] $latest]
  }
  return $total
}

# Pad a macro's branch with a buffer between its head and tail
# Resizing the two buffers spans about 0.15 ns; a branch still too early gets a small buffer
# beside its tail for each 0.09 ns that it is early of the aim.
proc pad_macro {iterms name} {
  lassign [macro_branch $iterms] head tail
  set pad [add_buffer $name]
  $pad swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
  lassign [$tail getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set input [$tail findITerm A]
  set net [$input getNet]
  $input disconnect
  $input connect [[$pad findITerm X] getNet]
  [$pad findITerm A] connect $net
  return $pad
}

# Move each gated tree's root buffer beside its clock gate
# The builder puts the root of a gated tree at the centre of its sinks, and the gate, the
# kit's weakest cell, then drives the wire to it: 129 fF and 0.70 ns on the correlator's stage
# 12 gate at global routing (run full4). Beside the gate, the strong root buffer drives that
# wire instead.
proc root_beside_gate {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    [lindex $loads 0] setLocation $x $y
    incr moved
  }
  puts "clock: $moved gated tree roots moved beside their clock gates"
  return $moved
}

# Put the two flops of each synchronizer on one leaf clock net
# The builder clusters sinks by location only, so a pair that abuts can still fall on two
# leaf nets, whose arrivals differ (8 of 20 pairs, capturing flop up to 29 ps early, in
# release 1.0). The second flop joins the first one's net, or the first the second's, whichever
# net has room under the fanout limit of 8; with both full, the second flop trades places
# with the first net's flop nearest the second net's driver. A leaf buffer weaker than 8x
# that now drives more than four flops becomes an 8x buffer, as the balancing's buffers do,
# and one left without a load is taken out.
proc join_sync_pairs {} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach pair [sync_pairs] {
    foreach flop $pair {
      dict set members [$flop getName] 1
    }
  }
  set joined 0
  set traded 0
  foreach pair [sync_pairs] {
    lassign $pair first second
    set first_pin [$first findITerm CLK]
    set second_pin [$second findITerm CLK]
    set first_net [$first_pin getNet]
    set second_net [$second_pin getNet]
    if {$first_net eq $second_net} continue
    if {[llength [net_loads $first_net]] < 8} {
      $second_pin disconnect
      $second_pin connect $first_net
      set emptied $second_net
    } elseif {[llength [net_loads $second_net]] < 8} {
      $first_pin disconnect
      $first_pin connect $second_net
      set emptied $first_net
    } else {
      lassign [[[$second_net getFirstOutput] getInst] getLocation] x0 y0
      set best ""
      foreach iterm [net_loads $first_net] {
        set inst [$iterm getInst]
        if {[dict exists $members [$inst getName]] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $iterm]
        }
      }
      if {$best eq ""} {
        error "synchronizer [$first getName]: both leaf nets are full of synchronizer flops"
      }
      set other [lindex $best 1]
      $other disconnect
      $other connect $second_net
      $second_pin disconnect
      $second_pin connect $first_net
      set emptied NULL
      incr traded
    }
    incr joined
    foreach net [list $first_net $second_net] {
      set driver [[$net getFirstOutput] getInst]
      if {[llength [net_loads $net]] > 4 && [regexp {^sg13g2_buf_[124]$} [[$driver getMaster] getName]]} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      }
    }
    if {$emptied ne "NULL" && ![llength [net_loads $emptied]]} {
      set driver [[$emptied getFirstOutput] getInst]
      if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $emptied
      }
    }
  }
  puts "clock: $joined synchronizer pairs joined on one leaf net, $traded of them by a trade"
  return $joined
}
