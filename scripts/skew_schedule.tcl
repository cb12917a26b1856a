# Skew schedule of savona_rx

# Arrival of a rising clock at a pin, in ns
# The mean of the early and late arrival at one corner, as the port budgets count it.
proc pin_arrival {pin corner {clock core_clk}} {
  set vertex [lindex [$pin vertices] 0]
  sta::find_timing_cmd 0
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]} continue
      if {$scene eq $corner && $name eq $clock} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no $clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Late arrival of a rising clock at a pin, in ns
proc pin_late_arrival {pin corner {clock core_clk}} {
  set vertex [lindex [$pin vertices] 0]
  sta::find_timing_cmd 0
  set late {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] && $scene eq $corner && $name eq $clock} {
      lappend late [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return [tcl::mathfunc::max {*}$late]
}

# Macro clock pins that carry a clock
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock==1] {
      if {[llength [get_property $pin clocks]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Flop clock pins of one clock, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter is_clock==1] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Arrival statistics of a clock's flops at both corners
# Returns a dict of mean, min, max and late (the latest late arrival), each by corner, and
# the pin count.
proc register_arrivals {clock} {
  sta::worst_slack_cmd max
  set pins [register_clock_pins $clock]
  set result [dict create count [llength $pins]]
  foreach corner {slow fast} {
    set times [lmap pin $pins {pin_arrival $pin $corner $clock}]
    set late [tcl::mathfunc::max {*}[lmap pin $pins {pin_late_arrival $pin $corner $clock}]]
    dict set result mean $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set result min $corner [tcl::mathfunc::min {*}$times]
    dict set result max $corner [tcl::mathfunc::max {*}$times]
    dict set result late $corner $late
  }
  return $result
}

# Offset of each macro clock pin from the nominal arrival, slow and fast, in ns
# Positive is early.
proc macro_offsets {nominal} {
  set rows {}
  foreach pin [macro_clock_pins] {
    lappend rows [list [get_full_name $pin] \
      [expr {[dict get $nominal slow] - [pin_arrival $pin slow]}] \
      [expr {[dict get $nominal fast] - [pin_arrival $pin fast]}]]
  }
  return $rows
}

# Cell area and the share of hold buffers
# The resizer names its hold buffers hold<N>. Fill and tap cells are not counted.
proc cell_areas {} {
  set total 0.0
  set hold 0.0
  set holds 0
  set at_macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set total [expr {$total + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr holds
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          incr at_macros
          break
        }
      }
    }
  }
  return [list $total $hold $holds $at_macros]
}

# Path that each macro offset serves
# Address and control hold at the macro, and read data to its register, as the plan gives.
proc macro_path {pin} {
  set macro [get_cells -of_objects $pin]
  set name [get_full_name $macro]
  set reads [get_pins -of_objects $macro -filter "direction==output"]
  set worst [find_timing_paths -from $reads -path_delay max -group_path_count 1 -scenes slow]
  set read [expr {[llength $worst] ? [format "read data to %s, setup %.3f ns" \
    [get_full_name [get_property [lindex $worst 0] endpoint]] [get_property [lindex $worst 0] slack]] : "no read path"}]
  set holds [find_timing_paths -to [get_pins -of_objects $macro -filter "direction==input"] -path_delay min \
    -group_path_count 1 -scenes fast]
  set hold [expr {[llength $holds] ? [format "inputs hold %.3f ns fast" [get_property [lindex $holds 0] slack]] : "no input path"}]
  return "$read, $hold"
}

# Write the schedule table
proc write_schedule {file} {
  set core [register_arrivals core_clk]
  set nominal [dict get $core mean]
  set stream [open $file w]
  puts $stream "Skew schedule of [[ord::get_db_block] getName]"
  puts $stream ""
  puts $stream [format "%-40s %9s %9s %9s %9s  %s" sink "slow ns" "fast ns" "off slow" "off fast" path]
  foreach row [macro_offsets $nominal] {
    lassign $row name slow fast
    set pin [get_pins $name]
    puts $stream [format "%-40s %9.3f %9.3f %9.3f %9.3f  %s" $name [pin_arrival $pin slow] [pin_arrival $pin fast] \
      $slow $fast [macro_path $pin]]
  }
  puts $stream ""
  puts $stream [format "%-40s %9s %9s" "core flops ([dict get $core count])" slow fast]
  foreach key {mean min max late} {
    puts $stream [format "%-40s %9.3f %9.3f" "  arrival $key" [dict get $core $key slow] [dict get $core $key fast]]
  }
  foreach corner {slow fast} {
    dict set skew $corner [expr {[dict get $core max $corner] - [dict get $core min $corner]}]
  }
  puts $stream [format "%-40s %9.3f %9.3f" "  skew without offset" [dict get $skew slow] [dict get $skew fast]]
  foreach clock {adc_clk ring_clk} {
    set other [register_arrivals $clock]
    puts $stream [format "%-40s %9.3f %9.3f" "$clock flops ([dict get $other count]) mean" \
      [dict get $other mean slow] [dict get $other mean fast]]
    puts $stream [format "%-40s %9.3f %9.3f" "  skew" \
      [expr {[dict get $other max slow] - [dict get $other min slow]}] \
      [expr {[dict get $other max fast] - [dict get $other min fast]}]]
  }
  lassign [cell_areas] total hold holds at_macros
  puts $stream ""
  puts $stream [format "hold buffers %d (%d at macro inputs), %.0f um2 of %.0f um2 standard-cell area, %.2f%%" \
    $holds $at_macros $hold $total [expr {100.0 * $hold / $total}]]
  close $stream
  puts [exec cat $file]
}

# Worst slack of one kind at one corner, in ns
proc worst_slack {side corner} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -scenes $corner]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Report the routed database when run alone
# Parasitics are extracted with the kit's rules and the capacitance spread of the slow and
# fast corners, as sign-off extracts them.
if {[ord::get_db_block] eq "NULL"} {
  source $::env(FLOW_DIR)/setup.tcl
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
  set report [expr {$stage eq "6_final" ? "skew_schedule" : "${stage}_schedule"}]
  read_db $build/$stage.odb
  read_timing_views
  set ::clock_tree_built 1
  read_constraints func
  set_wire_estimates
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $build/reports/$report.spef
  set nominal_spef [exec cat $build/reports/$report.spef]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set stream [open $build/reports/${report}_$corner.spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $nominal_spef "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $build/reports/${report}_$corner.spef
  }
  write_schedule $build/reports/$report.txt
  foreach side {max min} {
    foreach corner {slow fast} {
      puts "schedule: worst $side slack at the $corner corner [worst_slack $side $corner] ns"
    }
  }
}
