# Outline of the placed design for its picture

# Write every box of the floorplan and each cell's unit
set boxes [open $build/reports/${stage_name}_boxes.tsv w]
proc write_box {stream kind box} {
  puts $stream [join [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
write_box $boxes die [$block getDieArea]
write_box $boxes core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  write_box $boxes [expr {[$blockage isSoft] ? "soft" : "blockage"}] [$blockage getBBox]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    write_box $boxes fence $box
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    write_box $boxes macro [$inst getBBox]
  } else {
    set unit [lindex [split [$inst getName] .] 0]
    write_box $boxes cell:[expr {[string match u_* $unit] ? $unit : "top"}] [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    write_box $boxes pin [$pin getBBox]
  }
}
close $boxes
