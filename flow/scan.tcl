# Scan chains of savona_rx

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/legalize.tcl

# Read the placement
read_db $build/3_place.odb
set block [ord::get_db_block]
read_timing_views
read_constraints func
set_wire_estimates
set_dont_use $dont_use_cells
set started [clock seconds]

# Chains by clock
# The core takes six chains and each asynchronous clock one, so no chain crosses a domain.
set chain_ports [dict create core_clk {0 1 2 3 4 5} adc_clk {6} ring_clk {7}]

# Sort the scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[regexp {^sg13g2_df} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
  if {![regexp {^sg13g2_sdf} $master]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $chain_ports [lindex $clocks 0]]} {
    error "[$inst getName] is clocked by {$clocks}, not by one of [dict keys $chain_ports]"
  }
  dict lappend flops [lindex $clocks 0] $inst
}

# Follow a net back through buffers and inverters to the pin that drives it
# Synthesis may hand a crossing over through an inverter: in run full6 the ring side's
# synchronizer took core_hold from an inverter after the core's flop, was not seen as a first
# stage, and ended chain 7, which the crossings check rejects.
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Find the first stage of each synchronizer and the second stage behind it
# A first stage takes another clock's flop or a constant straight into D, and its Q goes
# straight to one flop of its own clock. The pair stays adjacent in a chain, so that no chain
# ends on a first stage and its Q feeds nothing but the second stage.
proc synchronizer_pairs {flops} {
  set domain [dict create]
  dict for {clock insts} $flops {
    foreach inst $insts {
      dict set domain $inst $clock
    }
  }
  set pairs [dict create]
  dict for {inst clock} $domain {
    set driver [source_of [[$inst findITerm D] getNet]]
    if {$driver eq "NULL"} continue
    set from [$driver getInst]
    set crossing [expr {[dict exists $domain $from] && [dict get $domain $from] ne $clock}]
    set tied [string match sg13g2_tie* [[$from getMaster] getName]]
    if {!$crossing && !$tied} continue
    set seconds {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      set other [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [dict exists $domain $other] && [dict get $domain $other] eq $clock} {
        lappend seconds $other
      }
    }
    if {[llength $seconds] == 1} {
      dict set pairs $inst [lindex $seconds 0]
    }
  }
  return $pairs
}
set pairs [synchronizer_pairs $flops]
puts "scan: [dict size $pairs] synchronizer first stages kept ahead of their second stage"

# Order units in a U through a strip
# Down the west half and back up the east half, row bands of 10 um taken in alternate
# directions, so that both ends of the chain face the scan pins on the north edge.
proc strip_order {units} {
  set xs [lsort -real [lmap unit $units {lindex $unit 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set band [ord::microns_to_dbu 10.0]
  set order {}
  foreach half {west east} {
    set keyed {}
    foreach unit $units {
      lassign $unit insts x y
      if {($half eq "west") != ($x < $middle)} continue
      set row [expr {$y / $band}]
      set across [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list [expr {$half eq "west" ? -$row : $row}] $across $insts]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[lindex $entry 2]
    }
  }
  return $order
}

# Split a domain's flops into chains by strips of equal count, west to east
proc domain_chains {insts count pairs} {
  set seconds [dict values $pairs]
  set units {}
  foreach inst $insts {
    if {$inst in $seconds} continue
    lassign [$inst getLocation] x y
    set members [expr {[dict exists $pairs $inst] ? [list $inst [dict get $pairs $inst]] : [list $inst]}]
    lappend units [list $members $x $y]
  }
  set units [lsort -integer -index 1 $units]
  set total [llength $insts]
  set chains {}
  set strip {}
  set filled 0
  foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 0]]
    if {$filled >= $total * ([llength $chains] + 1) / $count && [llength $chains] < $count - 1} {
      lappend chains [strip_order $strip]
      set strip {}
    }
  }
  lappend chains [strip_order $strip]
  return $chains
}

# Add a port buffer beside a port
proc port_buffer {name port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Net that feeds a chain from its scan_in port, through the port's buffer
proc chain_input {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  # Name the buffer and its net without brackets
  # Extraction writes scan_in[0]_buffer escaped in a way that the timer does not find again,
  # which left these nets without parasitics at sign-off.
  set name [regsub {\[(\d+)\]} $port {_\1}]
  set buffer [port_buffer ${name}_buffer $port]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm X] connect $output
  return $output
}

# Drive a scan_out port from a chain's last Q, through the port's buffer
# The RTL ties scan_out low, so a port's tie may drive several ports at once. Such a port
# gets a net and a buffer of its own, and a tie that then drives nothing is removed.
proc chain_output {port last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getBTerms]] == 1 &&
      [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect [[$last findITerm Q] getNet]
  } else {
    set old $net
    $bterm disconnect
    set own [odb::dbNet_create $block [regsub {\[(\d+)\]} $port {_\1}]]
    $bterm connect $own
    set buffer [port_buffer [$own getName]_buffer $port]
    [$buffer findITerm A] connect [[$last findITerm Q] getNet]
    [$buffer findITerm X] connect $own
  }
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# Find the buffered scan enable
set enable [[$block findBTerm scan_en] getNet]
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set enable [[[$iterm getInst] findITerm X] getNet]
  }
}

# Stitch every chain
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-30s %s" chain clock length first last]
dict for {clock ports} $chain_ports {
  if {![dict exists $flops $clock]} {
    error "no scan flop is clocked by $clock"
  }
  set chains [domain_chains [dict get $flops $clock] [llength $ports] $pairs]
  foreach port $ports chain $chains {
    set previous [chain_input scan_in\[$port\]]
    foreach inst $chain {
      [$inst findITerm SCE] connect $enable
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set last [lindex $chain end]
    if {[dict exists $pairs $last]} {
      error "chain $port ends on the synchronizer first stage [$last getName]"
    }
    chain_output scan_out\[$port\] $last
    puts $report [format "%-6d %-9s %6d  %-30s %s" $port $clock [llength $chain] [[lindex $chain 0] getName] [$last getName]]
  }
}
close $report
puts -nonewline [exec cat $build/reports/scan_chains.txt]

# Buffer the scan enable and the long chain wires, and legalise
free_scan_controls
estimate_parasitics -placement
repair_design
legalize
puts "scan: stitched in [expr {[clock seconds] - $started}] s"

# Write the stitched database and netlist
save_stage 3_scan
write_verilog $build/3_scan.v
