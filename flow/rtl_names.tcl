# RTL names of array registers

# Synthesis lists each register bit of an unpacked array and its output net with their RTL
# names (array_names.txt, see flow/synth.tcl). Placement and routing ran on the netlist's
# vector names (line_q[191]); the flops, their output nets and the tie cells that the flow
# named after them take the RTL names (line_q[0][11]) here, before anything is written. Only
# names change: no cell, pin, wire or shape. The patched block inherits the names from the
# base (ARRAY_NAMES=inherited).
if {![info exists ::env(ARRAY_NAMES)]} {
  error "final: ARRAY_NAMES is not set (the register name list, or inherited)"
}
if {$::env(ARRAY_NAMES) ne "inherited"} {
  set escape [list "\[" "\\\[" "\]" "\\\]"]
  set names [dict create register {} net {}]
  set stream [open $::env(ARRAY_NAMES)]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line " "]
    if {[llength $fields] != 3 || [lindex $fields 0] ni {register net}} {
      error "final: unreadable line in $::env(ARRAY_NAMES): $line"
    }
    dict set names [lindex $fields 0] [string map $escape [lindex $fields 1]] \
      [string map $escape [lindex $fields 2]]
  }
  close $stream
  set registers [dict get $names register]
  if {[dict size $registers] == 0} {
    error "final: $::env(ARRAY_NAMES) lists no register"
  }

  # Rename flops and tie cells by their name before the cell suffix
  proc rtl_name {registers name} {
    set cut [string first "\$" $name]
    if {$cut < 0 || ![dict exists $registers [string range $name 0 [expr {$cut - 1}]]]} {
      return $name
    }
    return "[dict get $registers [string range $name 0 [expr {$cut - 1}]]][string range $name $cut end]"
  }
  set flops 0
  set ties 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set renamed [rtl_name $registers $name]
    if {$renamed eq $name} continue
    if {![$inst rename $renamed]} {
      error "final: cannot rename $name to $renamed"
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
      incr flops
    } elseif {[string match sg13g2_tie* $master]} {
      incr ties
    } else {
      error "final: $name ($master) is named after a register but is neither its flop nor a tie cell"
    }
  }
  if {$flops != [dict size $registers]} {
    error "final: $flops registers found of the [dict size $registers] that $::env(ARRAY_NAMES) lists"
  }

  # Rename their output nets
  set nets 0
  dict for {name renamed} [dict get $names net] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net rename $renamed]} {
      error "final: cannot rename net $name to $renamed"
    }
    incr nets
  }
  puts "final: $flops registers, $ties tie cells and $nets nets take their RTL names"

  # List the scan chains' ends by their final names
  set stream [open $build/reports/scan_chains.txt]
  set chains [split [string trimright [read $stream]] "\n"]
  close $stream
  set report [open $build/reports/scan_chains_final.txt w]
  puts $report [lindex $chains 0]
  foreach line [lrange $chains 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5} {
      error "final: unreadable line in scan_chains.txt: $line"
    }
    lassign $fields port clock length first last
    puts $report [format "%-6d %-9s %6d  %-30s %s" $port $clock $length \
      [rtl_name $registers $first] [rtl_name $registers $last]]
  }
  close $report
}
