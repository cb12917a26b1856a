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
      if {[$other getInst] ne $inst && [[$other getInst] getGroup] ne $group} {
        return 0
      }
    }
  }
  return 1
}
proc adopt_channel_cells {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set candidates {}
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      if {[regexp {^sg13g2_(buf|inv|tie|dlygate)} [[$inst getMaster] getName]]} {
        lappend candidates $inst
      }
    }
    set adopted 0
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst $candidates {
        if {[$inst getGroup] eq "NULL" && [serves_only $inst $group]} {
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
# Such a cell goes to the west edge of the stack, or below the FFT macro.
proc evict_strays {} {
  set block [ord::get_db_block]
  set core_right [[$block getCoreArea] xMax]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [$inst getBBox] NULL
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [$blockage getBBox] NULL
    }
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend keepouts [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
    }
  }
  set evicted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach {box owner} $keepouts {
      if {$owner ne "NULL" && [$inst getGroup] eq $owner} continue
      if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] ||
          [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
      if {[$box xMax] == $core_right} {
        $inst setLocation [expr {[$box xMin] - [$cell getDX]}] [$cell yMin]
      } else {
        $inst setLocation [$cell xMin] [expr {[$box yMin] - [$cell getDY]}]
      }
      incr evicted
      break
    }
  }
  puts "place: moved $evicted stray cells off macros, blockages and channels"
}

# Legalize after cells were added or moved
proc legalize {} {
  adopt_channel_cells
  evict_strays
  detailed_placement
  check_placement -verbose
}
