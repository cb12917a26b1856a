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
