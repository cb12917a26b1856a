# Metal-only ECO of savona_rx on spare cells

source $::env(FLOW_DIR)/setup.tcl

# Read the base's final database and the change
# The change file names each spare that takes a function, its output net and input nets,
# and the pins that move to the new nets (eco/*.eco). Nothing else in the base may change.
set base $::env(BASE_BUILD)
set change_file $::env(ECO_FILE)
read_db $base/6_final.odb
set block [ord::get_db_block]
set started [clock seconds]
set spare_reach_um 200.0

proc eco_error {message} {
  puts "spare_eco: FAIL $message"
  error "spare_eco: $message"
}

# Parse the change
set spares {}
set moves {}
set stream [open $change_file]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    spare {
      if {[llength $words] < 5} {
        eco_error "$change_file:$line_number: a spare line needs INSTANCE CELL OUTPUT_NET PIN=NET"
      }
      lassign $words - name cell output
      set inputs {}
      foreach pair [lrange $words 4 end] {
        if {![regexp {^(\w+)=(\S+)$} $pair - pin net]} {
          eco_error "$change_file:$line_number: '$pair' is not PIN=NET"
        }
        lappend inputs $pin $net
      }
      lappend spares [list $name $cell $output $inputs $line_number]
    }
    move {
      if {[llength $words] != 4} {
        eco_error "$change_file:$line_number: a move line needs INSTANCE/PIN FROM_NET TO_NET"
      }
      lappend moves [list {*}[lrange $words 1 3] $line_number]
    }
    loads {
      if {[llength $words] != 3} {
        eco_error "$change_file:$line_number: a loads line needs FROM_NET TO_NET"
      }
      lappend moves [list * {*}[lrange $words 1 2] $line_number]
    }
    default {
      eco_error "$change_file:$line_number: unknown line '[lindex $words 0]'"
    }
  }
}
close $stream
puts "spare_eco: $change_file names [llength $spares] spares and [llength $moves] moves"

# Check each spare named: present, of its cell, unused, named once
proc spare_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [regexp {^spare_c\d+_tie\d+$} [[$driver getInst] getName]]}]
}
set named [dict create]
set new_nets [dict create]
foreach spare $spares {
  lassign $spare name cell output inputs line_number
  if {![regexp {^spare_c\d+_} $name]} {
    eco_error "line $line_number: $name is not a spare cell"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "line $line_number: spare $name is missing from the base"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    eco_error "line $line_number: spare $name is a [[$inst getMaster] getName], not a $cell"
  }
  if {[dict exists $named $name]} {
    eco_error "line $line_number: spare $name is named twice"
  }
  dict set named $name $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && ![spare_tie_net [$iterm getNet]]} {
      eco_error "line $line_number: spare $name is already used ([[$iterm getMTerm] getName] is on [[$iterm getNet] getName])"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      eco_error "line $line_number: spare $name is already used (its output drives [[$iterm getNet] getName])"
    }
  }
  foreach {pin net} $inputs {
    if {[$inst findITerm $pin] eq "NULL" || ![[$inst findITerm $pin] isInputSignal]} {
      eco_error "line $line_number: $cell has no input $pin"
    }
  }
  if {[$block findNet $output] ne "NULL" || [dict exists $new_nets $output]} {
    eco_error "line $line_number: output net $output exists already"
  }
  dict set new_nets $output $name
}

# Create the new nets and check that every net named exists
dict for {name spare} $new_nets {
  odb::dbNet_create $block $name
}
proc eco_net {name line_number} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_error "line $line_number: net $name is not in the base"
  }
  return $net
}

# Follow a net through buffers to the pins it reaches
proc reached_pins {net} {
  set pins {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach each $front {
      foreach iterm [$each getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
          lappend next [[$inst findITerm X] getNet]
        } else {
          lappend pins $iterm
        }
      }
    }
    set front $next
  }
  return $pins
}

# Note every net that the change touches
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# Note each cell's place and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Wire the spares
# Each input leaves its tie for the named net. A used spare keeps dont_touch.
global_route -start_incremental
set report {}
foreach spare $spares {
  lassign $spare name cell output inputs line_number
  set inst [dict get $named $name]
  $inst setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set net [eco_net $net_name $line_number]
    set iterm [$inst findITerm $pin]
    set tie_net [$iterm getNet]
    touch $tie_net
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
    $iterm connect $net
    touch $net
  }
  set out_net [$block findNet $output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
  touch $out_net
  $inst setDoNotTouch 1
  lappend report [list $name $cell $output $inputs]
}

# Move the named pins to their new nets
set moved 0
foreach move $moves {
  lassign $move pin_name from_name to_name line_number
  set from [eco_net $from_name $line_number]
  set to [eco_net $to_name $line_number]
  set reached [reached_pins $from]
  if {$pin_name eq "*"} {
    set pins [lmap iterm $reached {expr {[dict exists $named [[$iterm getInst] getName]] ? [continue] : $iterm}}]
  } else {
    lassign [split $pin_name /] inst_name terminal
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} {
      eco_error "line $line_number: pin $pin_name is not in the base"
    }
    set pins [list [$inst findITerm $terminal]]
    if {[lsearch -exact $reached [lindex $pins 0]] < 0} {
      eco_error "line $line_number: pin $pin_name is not on $from_name"
    }
  }
  if {![llength $pins]} {
    eco_error "line $line_number: $from_name reaches no pin to move"
  }
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      eco_error "line $line_number: [$inst getName] is dont_touch"
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $to
    incr moved
    puts "spare_eco: [$inst getName]/[[$iterm getMTerm] getName] moved from $from_name to $to_name"
  }
  touch $to
}

# Check that each spare lies within reach of every pin that it joins
set distances {}
foreach spare $spares {
  lassign $spare name
  set inst [dict get $named $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set other_box [[$other getInst] getBBox]
      set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > [ord::microns_to_dbu $spare_reach_um]} {
        eco_error "spare $name is [format %.1f [ord::dbu_to_microns $distance]] um from [[$other getInst] getName], beyond $spare_reach_um um"
      }
    }
  }
  dict set distances $name [ord::dbu_to_microns $farthest]
}

# Unroute the touched nets and route them again
set unrouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "spare_eco: [dict size $touched] nets touched, $unrouted of them unrouted"
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -end_incremental -congestion_report_file $build/reports/spare_eco_congestion.rpt
detailed_route -output_drc $build/reports/spare_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas with jumpers only, since a diode would add a cell
set antennas [check_antennas -report_file $build/reports/spare_eco_antennas.txt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "spare_eco: $antennas nets break the antenna rules, jumper round $round"
  repair_antennas -jumper_only -iterations 1
  detailed_route -output_drc $build/reports/spare_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $build/reports/spare_eco_antennas.txt]
}
puts "spare_eco: $antennas nets break the antenna rules"

# Report touched nets that the router left open
set open_nets {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets $name
  }
}
if {[llength $open_nets]} {
  eco_error "[llength $open_nets] touched nets without a route: [lrange $open_nets 0 9]"
}

# Check that no cell was added, removed, moved or swapped
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend changed $name
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
  eco_error "cells changed: [llength [$block getInsts]] cells against [dict size $before], [lrange $changed 0 9]"
}

# Write the change as made
set stream [open $build/reports/spare_eco.txt w]
puts $stream "spare\tcell\toutput\tinputs\tfarthest_pin_um"
foreach entry $report {
  lassign $entry name cell output inputs
  puts $stream "$name\t$cell\t$output\t[join [lmap {pin net} $inputs {expr {"$pin=$net"}}] { }]\t[format %.1f [dict get $distances $name]]"
}
puts $stream "pins moved\t$moved"
puts $stream "nets rerouted\t[dict size $touched]"
puts $stream "antenna violations\t$antennas"
close $stream
puts "spare_eco: [llength $spares] spares wired, $moved pins moved, [dict size $touched] nets rerouted in [expr {[clock seconds] - $started}] s"

# Write the database before any extraction, which would drop the router's patches
save_stage 5_eco
