# Channel-aware legalization

# Let the channels keep the repair cells that serve only their own registers and ports
# Ties and buffers added after the fences were drawn belong to no group, so detailed placement
# would have to push them out of the channel, away from the register or pin they serve. A
# buffer that also drives logic outside stays out, or the outside branch would detour through
# the channel. The record pins sit at the third channel's east mouth, so their port buffers
# stay there too. Adoption repeats so that a chain of buffers joins from its far end.
proc serves_only {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {$load ne $inst && [$load getGroup] ne $group && ![[$load getMaster] isBlock]} {
        return 0
      }
    }
  }
  return 1
}
# Reach of a channel fence, with the slivers between it and its two macros
# A clock buffer at a macro's clock pin lands in the few microns between the fence and the
# macro, where no row is legal and the nearest free site is hundreds of microns away.
proc channel_reach {region} {
  set box [lindex [$region getBoundaries] 0]
  set sliver [ord::microns_to_dbu 6.0]
  return [list [$box xMin] [expr {[$box yMin] - $sliver}] [$box xMax] [expr {[$box yMax] + $sliver}]]
}
# A buffer fed from the channel's own cells or macros also stays: the repair puts it beside
# its driver, and eviction to the stack's edge cost 0.33 ns of setup after the routing
# stage's repair (run full3).
proc fed_from {inst group} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$input getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set source [$other getInst]
      return [expr {[$source getGroup] eq $group || [[$source getMaster] isBlock]}]
    }
  }
  return 0
}
proc adopt_channel_cells {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    set group [lindex [$region getGroups] 0]
    lassign [channel_reach $region] x_min y_min x_max y_max
    set candidates {}
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x < $x_min || $x >= $x_max || $y < $y_min || $y >= $y_max} continue
      if {[regexp {^sg13g2_(buf|inv|tie|dlygate|antennanp)} [[$inst getMaster] getName]]} {
        lappend candidates $inst
      }
    }
    set adopted 0
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst $candidates {
        if {[$inst getGroup] eq "NULL" && ([serves_only $inst $group] || [fed_from $inst $group])} {
          $group addInst $inst
          incr adopted
          set changed 1
        }
      }
    }
    puts "place: [$region getName] adopted $adopted repair cells"
  }
}

# Move stray cells off the macros, blockages and channels
# Strong nets pull a few cells onto a macro, a blockage or a fence that is not theirs, and detailed
# placement searches only a few hundred sites for a legal spot, less than a macro's length.
# Such a cell goes to the nearest side of the keep-out that is free, or else to the west edge
# of the stack, or below the FFT macro.
proc evict_strays {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_right [$core xMax]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] NULL
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] NULL
    }
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend keepouts [channel_reach $region] [lindex [$region getGroups] 0]
    }
  }
  set evicted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach {box owner} $keepouts {
      lassign $box x_min y_min x_max y_max
      if {$owner ne "NULL" && [$inst getGroup] eq $owner} continue
      if {[$cell xMax] <= $x_min || [$cell xMin] >= $x_max ||
          [$cell yMax] <= $y_min || [$cell yMin] >= $y_max} continue
      set side [free_side $inst $cell $box $core $keepouts]
      if {[llength $side]} {
        $inst setLocation {*}$side
      } elseif {$x_max == $core_right} {
        $inst setLocation [expr {$x_min - [$cell getDX]}] [$cell yMin]
      } else {
        $inst setLocation [$cell xMin] [expr {$y_min - [$cell getDY]}]
      }
      incr evicted
      break
    }
  }
  puts "place: moved $evicted stray cells off macros, blockages and channels"
}

# Place just outside the nearest side of a box that is free of the other keep-outs
# A clock buffer that the tree builder put on the stack for flops in the strip below it went to
# the stack's west edge, 500 um from its flops, which then saw 0.235 ns of clock slew at the
# typical corner and arrived 0.06 ns after every other flop (run full10). A side that lies on
# another macro or in a fence that is not the cell's own is no place for it either.
proc free_side {inst cell box core keepouts} {
  lassign $box x_min y_min x_max y_max
  set sides [list \
    [list [expr {[$cell yMax] - $y_min}] [$cell xMin] [expr {$y_min - [$cell getDY]}]] \
    [list [expr {$y_max - [$cell yMin]}] [$cell xMin] $y_max] \
    [list [expr {[$cell xMax] - $x_min}] [expr {$x_min - [$cell getDX]}] [$cell yMin]] \
    [list [expr {$x_max - [$cell xMin]}] $x_max [$cell yMin]]]
  foreach side [lsort -integer -index 0 $sides] {
    lassign $side distance x y
    set x_end [expr {$x + [$cell getDX]}]
    set y_end [expr {$y + [$cell getDY]}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x_end > [$core xMax] || $y_end > [$core yMax]} continue
    set clear 1
    foreach {other owner} $keepouts {
      lassign $other o_x_min o_y_min o_x_max o_y_max
      if {$owner ne "NULL" && [$inst getGroup] eq $owner} continue
      if {$x_end <= $o_x_min || $x >= $o_x_max || $y_end <= $o_y_min || $y >= $o_y_max} continue
      set clear 0
      break
    }
    if {$clear} {
      return [list $x $y]
    }
  }
  return {}
}

# Run a repair whose own legalization may fail
# The resizer places its new cells itself and stops (DPL-0036) when hold buffers at macro pins
# land between a channel fence and its macro: 28 of them stopped the routing stage of run
# full8. The cells that it added stay, and the flow's channel-aware legalization places them.
proc try_repair {args} {
  if {[catch {{*}$args} message]} {
    puts "repair: [lindex $args 0] stopped ($message), legalizing with the channels"
    return 0
  }
  return 1
}

# Legalize after cells were added or moved
proc legalize {} {
  adopt_channel_cells
  evict_strays
  detailed_placement
  check_placement -verbose
}

# Synchronizer pairs, each as its first and second flop
# The wrappers name the first stage meta (sync_2ff, one flop a bit, without an index when
# one bit wide) or stage1 (reset_sync); the second stage is the flop whose D pin the first
# one's Q drives.
proc sync_pairs {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {\.(meta(\\?\[\d+\\?\])?|stage1)\$_DFF} [$inst getName]] ||
        ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set second ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" &&
          [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        set second [$iterm getInst]
      }
    }
    if {$second eq ""} {
      error "synchronizer [$inst getName] drives no second flop"
    }
    lappend pairs [list $inst $second]
  }
  return [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pairs]
}

# Stack the second flop of each synchronizer on its first
# The second flop goes to the neighbouring row at the first one's x, so that the two abut
# (centres one row, 3.78 um, apart), and both are locked: every later legalization, of the
# tree, the repairs and the ECO, places its cells around them. A spot is taken only where both
# rows lie in the core's rows and clear of macros, hard blockages, fences that are not the
# first flop's and the other pairs. Where the rows beside the first flop are taken, the pair
# moves to the nearest spot that has room for both, a site and a row at a time.
proc stack_sync_pairs {} {
  set block [ord::get_db_block]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] NULL
    }
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      set box [lindex [$region getBoundaries] 0]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lindex [$region getGroups] 0]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set pairs [sync_pairs]
  set placed {}
  set stacked 0
  foreach pair $pairs {
    lassign $pair first second
    lassign [$first getLocation] x y
    set height [[$first getMaster] getHeight]
    set width [expr {max([[$first getMaster] getWidth], [[$second getMaster] getWidth])}]
    # First flops of the pairs still to come stay clear too
    set others $placed
    foreach later [lrange $pairs [expr {[lsearch -exact $pairs $pair] + 1}] end] {
      set box [[lindex $later 0] getBBox]
      lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set spot {}
    for {set reach 0} {$reach <= 40 && ![llength $spot]} {incr reach} {
      foreach offset [list [list 0 $reach] [list 0 -$reach] [list $reach 0] [list -$reach 0]] {
        lassign $offset rows_off sites_off
        set x0 [expr {$x + $sites_off * $site}]
        set y0 [expr {$y + $rows_off * $height}]
        foreach y1 [list [expr {$y0 + $height}] [expr {$y0 - $height}]] {
          set found {}
          foreach want [list $y0 $y1] {
            foreach row $rows {
              lassign $row row_x_min row_y row_x_max orient
              if {$row_y == $want && $row_x_min <= $x0 && $row_x_max >= $x0 + $width} {
                lappend found $orient
                break
              }
            }
          }
          if {[llength $found] != 2} continue
          set low [expr {min($y0, $y1)}]
          set clear 1
          foreach {box owner} [concat $keepouts [join [lmap box $others {list $box NULL}]]] {
            if {$owner ne "NULL" && [$first getGroup] eq $owner} continue
            lassign $box o_x_min o_y_min o_x_max o_y_max
            if {$x0 + $width <= $o_x_min || $x0 >= $o_x_max || $low + 2 * $height <= $o_y_min || $low >= $o_y_max} continue
            set clear 0
            break
          }
          if {$clear} {
            set spot [list $x0 $y0 [lindex $found 0] $y1 [lindex $found 1]]
            break
          }
        }
        if {[llength $spot]} break
      }
    }
    if {![llength $spot]} {
      puts "place: no free spot near [$first getName]; its pair stays apart"
      continue
    }
    lassign $spot x0 y0 orient0 y1 orient1
    $first setOrient $orient0
    $first setLocation $x0 $y0
    $second setOrient $orient1
    $second setLocation $x0 $y1
    $first setPlacementStatus LOCKED
    $second setPlacementStatus LOCKED
    lappend placed [list $x0 [expr {min($y0, $y1)}] [expr {$x0 + $width}] [expr {max($y0, $y1) + $height}]]
    incr stacked
  }
  puts "place: stacked and locked $stacked synchronizer pairs"
}

# The gates of a register's hold loop
# A register that keeps its word through gates has its own output among their inputs: these
# are the cells within three levels both after its Q and before its D.
proc hold_loop {flop} {
  set q [[$flop findITerm Q] getNet]
  set d [[$flop findITerm D] getNet]
  set fanout [dict create]
  set front [list $q]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [[$cell getMaster] isBlock] || [string match sg13g2_*df* [[$cell getMaster] getName]]} continue
        if {[dict exists $fanout $cell]} continue
        dict set fanout $cell 1
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  set loop {}
  set front [list $d]
  set seen [dict create]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[dict exists $seen $cell] || ![dict exists $fanout $cell]} continue
      dict set seen $cell 1
      lappend loop $cell
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  return $loop
}

# Combinational cells after a list of nets, up to a depth, by name
proc cells_after {nets depth} {
  set found [dict create]
  set front $nets
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [[$cell getMaster] isBlock] || [string match sg13g2_*df* [[$cell getMaster] getName]]} continue
        if {[dict exists $found [$cell getName]]} continue
        dict set found [$cell getName] $cell
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  foreach net $front {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || [[$cell getMaster] isBlock] || [string match sg13g2_*df* [[$cell getMaster] getName]]} continue
      if {![dict exists $found [$cell getName]]} {
        error "cells_after: the trace stopped at its limit of $depth levels before [$cell getName]"
      }
    }
  }
  return $found
}

# Combinational cells before a net, up to a depth, in the order met
proc cells_before {net depth} {
  set found {}
  set seen [dict create]
  set front [list $net]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach each $front {
      set driver [$each getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[[$cell getMaster] isBlock] || [string match sg13g2_*df* [[$cell getMaster] getName]] || [dict exists $seen [$cell getName]]} continue
      dict set seen [$cell getName] 1
      lappend found $cell
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  foreach each $front {
    set driver [$each getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [string match sg13g2_*df* [[$cell getMaster] getName]] || [dict exists $seen [$cell getName]]} continue
    error "cells_before: the trace stopped at its limit of $depth levels before [$cell getName]"
  }
  return $found
}

# The record port's registers with the cells that belong beside each
# Each register that drives rec_data or rec_valid (through port buffers, once placement has
# added them) gets the gates of its hold loop and every cell on a path from rec_ready to its
# D pin: rec_ready comes 3.5 ns into the cycle, and with those gates west of the stack its
# path crossed the record channel twice (-0.41 ns at global routing, first trial of this
# release). A cell on the paths to several registers goes with the first by name. The
# result is a list of {register buffers cells}, in name order of the registers, and a list
# of the cells that take rec_ready directly.
proc record_port_cells {} {
  set block [ord::get_db_block]
  set ready [$block findBTerm rec_ready]
  set ready_nets [list [$ready getNet]]
  set first_cells {}
  foreach iterm [[$ready getNet] getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    # Through the input port buffer, once placement has added it
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      lappend first_cells $cell
      set output [[$cell findITerm X] getNet]
      lappend ready_nets $output
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          lappend first_cells [$load getInst]
        }
      }
    } else {
      lappend first_cells $cell
    }
  }
  set after_ready [cells_after $ready_nets 24]
  set claimed [dict create]
  foreach cell $first_cells {
    dict set claimed [$cell getName] 1
  }
  set registers {}
  set ports {rec_valid}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend ports "rec_data\[$bit\]"
  }
  foreach port $ports {
    set driver [[[$block findBTerm $port] getNet] getFirstOutput]
    set buffers {}
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend buffers [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} {
      error "port $port is not driven by a register"
    }
    lappend registers [list [$driver getInst] $buffers]
  }
  set result {}
  foreach entry [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $registers] {
    lassign $entry flop buffers
    set cells {}
    set loop [hold_loop $flop]
    foreach cell [concat $loop [cells_before [[$flop findITerm D] getNet] 24]] {
      set name [$cell getName]
      if {[dict exists $claimed $name]} continue
      if {[lsearch -exact $loop $cell] < 0 && ![dict exists $after_ready $name]} continue
      dict set claimed $name 1
      lappend cells $cell
    }
    lappend result [list $flop $buffers $cells]
  }
  return [list $result $first_cells]
}
