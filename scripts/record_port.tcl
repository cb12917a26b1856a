# Record port of the routed block: the wire between each record register and its pin
#
# For every rec_data and rec_valid pin: the register that drives it and the port buffers
# between, the distance from the register's Q pin to the pin, the routed wire and its
# capacitance (from the extracted parasitics) of the port net and of the nets behind it, and
# the pin's transition at the 15 fF port load and at 50 fF. For rec_ready: the input net's
# wire up to the first gates. One corner a session (CORNER=slow or fast), with that corner's
# views and SPEF alone.

source $::env(FLOW_DIR)/setup.tcl

# Read the final database, whose extraction (make skew) carries its names
set stage 6_final
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_db $build/$stage.odb
define_corners $corner
foreach lib [dict get $::corner_libs $corner] {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set spef $build/reports/skew_schedule_$corner.spef
if {![file exists $spef]} {
  error "record_port: $spef is missing; run make skew"
}
read_spef $spef
set block [ord::get_db_block]

# Wire capacitance of a net in pF, from report_net
proc wire_capacitance {name} {
  # The report is caught at the global level, where the capture keeps it
  set ::report_net_name $name
  sta::with_output_to_variable ::report_net_text {
    report_net -digits 5 $::report_net_name
  }
  set text $::report_net_text
  if {![regexp {Wire capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
    error "record_port: no wire capacitance for $name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Routed wire length of a net in um, the sum of its segments
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "record_port: net [$net getName] is not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {$length / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# Centre of a pin's shape
proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rows {}
set names {rec_valid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "rec_data\[$bit\]"
}
set farthest 0.0
foreach name $names {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set nets [list $net]
  set driver [$net getFirstOutput]
  set buffers {}
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend buffers [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} {
    error "record_port: $name is not driven by a register"
  }
  lassign [pin_centre [[lindex [$bterm getBPins] 0] getBBox]] px py
  lassign [pin_centre [$driver getBBox]] qx qy
  set distance [ord::dbu_to_microns [expr {abs($px - $qx) + abs($py - $qy)}]]
  set farthest [expr {max($farthest, $distance)}]
  # The port net from the last buffer to the pin, and the nets behind it to the register's Q,
  # whose wire also reaches the hold-loop gates and the scan chain's next flop
  set port_length [wire_length [lindex $nets 0]]
  set port_capacitance [wire_capacitance [[lindex $nets 0] getName]]
  set length 0.0
  set capacitance 0.0
  foreach each [lrange $nets 1 end] {
    set length [expr {$length + [wire_length $each]}]
    set capacitance [expr {$capacitance + [wire_capacitance [$each getName]]}]
  }
  set port [get_ports $name]
  set slews {}
  foreach load {0.015 0.05} {
    set_load $load $port
    lappend slews [get_property $port slew_max]
  }
  set_load 0.015 $port
  lappend rows [format "%-13s %-36s %-12s %8.1f %8.1f %8.2f %8.1f %8.2f %8.1f %8.1f" $name [[$driver getInst] getName] \
    [join $buffers ,] $distance $port_length [expr {1000.0 * $port_capacitance}] $length [expr {1000.0 * $capacitance}] \
    [expr {1000.0 * [lindex $slews 0]}] [expr {1000.0 * [lindex $slews 1]}]]
}

# rec_ready up to its first gates
set net [[$block findBTerm rec_ready] getNet]
set front [list $net]
set length 0.0
set capacitance 0.0
set gates {}
while {[llength $front]} {
  set each [lindex $front 0]
  set front [lrange $front 1 end]
  set length [expr {$length + [wire_length $each]}]
  set capacitance [expr {$capacitance + [wire_capacitance [$each getName]]}]
  foreach iterm [$each getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      lappend front [[$cell findITerm X] getNet]
    } else {
      lappend gates [$cell getName]
    }
  }
}

set report $build/reports/record_port_$corner.txt
set stream [open $report w]
puts $stream "Record port of $stage.odb at the $corner corner: register to pin"
puts $stream "Dist: register Q pin to port pin, Manhattan. Port: wire of the port buffer's net to the pin."
puts $stream "Q side: wire of the nets from the register's Q to the port buffer, with their branches."
puts $stream [format "%-13s %-36s %-12s %8s %8s %8s %8s %8s %8s %8s" Pin Register "Port buffer" "Dist um" "Port um" "Port fF" "Q um" "Q fF" "Tr15 ps" "Tr50 ps"]
foreach row $rows {
  puts $stream $row
}
puts $stream [format "rec_ready: %.1f um of wire, %.2f fF, to its first gates %s" $length [expr {1000.0 * $capacitance}] [join $gates ,]]
close $stream
puts "record_port: wrote $report"
puts [format "record_port: %d outputs, registers at most %.1f um from their pins" [llength $rows] $farthest]
