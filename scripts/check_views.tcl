# Port timing of savona_rx, flat or through its views

source $::env(FLOW_DIR)/setup.tcl

set check $::env(CHECK)
set corner $::env(CORNER)
set views $build/views
set out $::env(OUT)
set names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set library ${design}_[dict get $names $corner]

# Read a text file whole
proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Write the measuring constraints
# They are the views' functional SDC with every port delay at 0 on its own clock, and
# without a driving cell, load, derate or uncertainty, as write_timing_model leaves them out.
proc write_measuring_sdc {path} {
  set kept {}
  foreach line [split [read_text $::views/${::design}_func.sdc] \n] {
    if {[regexp {^set_(driving_cell|load|timing_derate|clock_uncertainty) } $line]} continue
    if {[regexp {^(set_input_delay|set_output_delay) (-clock \S+) -max \S+ (.+)$} $line -> command clock ports]} {
      lappend kept "$command $clock 0.0 $ports"
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) } $line]} continue
    lappend kept $line
  }
  set stream [open $path w]
  puts $stream [join $kept \n]
  close $stream
}

# Worst arc of each edge at each port that has a port delay
# An input's arc is its setup or hold time at the clock port, and an output's its clock to
# output delay, all counted from the clock's edge at its port.
proc measure {stream load} {
  set sources [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]]
  foreach port [get_ports *] {
    if {$port in $sources} continue
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach edge {rise fall} {
      foreach side {max min} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
        } else {
          set paths [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
        }
        if {![llength $paths] || [[lindex $paths 0] is_path_delay]} continue
        set path [lindex $paths 0]
        if {$direction ne "input"} {
          set arc [sta::time_sta_ui [$path data_arrival_time]]
        } elseif {$side eq "max"} {
          set arc [expr {[get_property [get_property $path endpoint_clock] period] - [get_property $path slack]}]
        } else {
          set arc [expr {-[get_property $path slack]}]
        }
        puts $stream [format "arc\t%s\t%s\t%s\t%s\t%.5f" $name $edge $side $load $arc]
      }
    }
  }
}

if {$check ne "constraints"} {
  write_measuring_sdc $build/reports/check_views_measure.sdc
}
set stream [open $out w]

# Flat timing of the routed block
# The load goes in ahead of the parasitics at each step, since OpenSTA times a load set
# after read_spef wrongly until the SPEF is read again.
if {$check eq "flat"} {
  read_db $build/6_final.odb
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_sdc $build/reports/check_views_measure.sdc
  foreach load $::env(LOADS) {
    set_load $load [all_outputs]
    read_spef $views/$library.spef
    measure $stream $load
    puts "check_views: flat timing at $corner with $load pF measured"
  }

  # Earliest and latest clock arrival at the register clock pins
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach {edge mark} {rise ^ fall v} {
      set early {}
      set late {}
      foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) (\S) \(clock prop\)} [$path tag] -> name found] && $name eq $clock_name && $found eq $mark} {
              lappend [expr {$side eq "min" ? "early" : "late"}] [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
            }
          }
          $paths finish
        }
      }
      if {[llength $early]} {
        puts $stream [format "latency\t%s\t%s\tmin\t-\t%.5f" $clock_name $edge [tcl::mathfunc::min {*}$early]]
        puts $stream [format "latency\t%s\t%s\tmax\t-\t%.5f" $clock_name $edge [tcl::mathfunc::max {*}$late]]
      }
    }
  }

  # Outline and pins of the database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts $stream [format "die\t%.3f\t%.3f\t%.3f\t%.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $stream [format "pin\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
          [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
      }
    }
  }
}

# Timing of the Liberty model in a top of its own
# The top's netlist is written by check_views.py, and the LEF is read to prove that
# OpenROAD takes it.
if {$check eq "model"} {
  read_lef $tech_lef
  read_lef $views/$design.lef
  read_liberty $views/$library.lib
  read_verilog $::env(TOP)
  link_design ${design}_top
  read_sdc $build/reports/check_views_measure.sdc
  foreach load $::env(LOADS) {
    set_load $load [all_outputs]
    measure $stream $load
    puts "check_views: model at $corner with $load pF measured"
  }
}

# Port slack of the repository's SDC or of its view
# Both are read as sign-off reads an SDC: one corner, parasitics first, clocks propagated. The
# view must give the slack of the repository's SDC at the corner where each delay binds.
if {$check eq "constraints"} {
  read_db $build/6_final.odb
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_spef $views/$library.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set sources [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]]
  foreach port [get_ports *] {
    if {$port in $sources} continue
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1]
    if {![llength $paths]} continue
    puts $stream [format "port\t%s\t-\t%s\t-\t%.5f" [get_full_name $port] $side [get_property [lindex $paths 0] slack]]
  }
  puts "check_views: port slack of $::env(SDC) at $corner measured"
}

close $stream
