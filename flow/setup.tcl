# Common setup of the OpenROAD stages

set design $::env(DESIGN)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Kit views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
# The SRAM views come from the kit's own folder: the flow platform's copy of the 64x64 Liberty
# gives A_DOUT a max_capacitance of 6.4e-14 pF, which stops the resizer.
set macro_lefs [list \
  $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
         $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
         $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
         $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
         $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]

# Cells kept out of logic and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Read both corners
proc read_timing_views {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Fail on a query that matches nothing
# OpenSTA only warns when a name in an SDC matches no object, which would leave a constraint silently unapplied.
proc strict_query {command args} {
  set found [::sta::$command {*}$args]
  if {[llength $found] == 0 && "-quiet" ni $args} {
    error "$command $args matches nothing"
  }
  return $found
}

# Read the constraints of one mode with strict queries
proc read_constraints {mode} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::loose_$command
    interp alias {} ::$command {} strict_query $command
  }
  set failed [catch {read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc} message]
  foreach command $queries {
    interp alias {} ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "constraints/$mode.sdc: $message"
  }
  puts "constraints: read $mode.sdc"
}

# Leave the scan controls free in the flow
# Under the functional mode's case analysis their nets are constant, so repair would leave
# them unbuffered and shift paths untimed. Sign-off's modes hold them by case analysis; the
# flow times them as core inputs with the scan data ports' budget.
proc free_scan_controls {} {
  set controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $controls
  set_input_delay -clock core_clk -max 2.0 $controls
  set_input_delay -clock core_clk -min 0.0 $controls
  puts "constraints: scan_en and scan_mode left free for the flow"
}

# Hold signal slews to 1 ns in the flow
# The kit's limit of 2.5 ns lets repair leave long unbuffered nets that cost a nanosecond each.
proc limit_slew {} {
  set_max_transition 1.0 [current_design]
}

# Estimate wires with the kit's layer values
proc set_wire_estimates {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Fail on any unconstrained endpoint or port
# Scan inputs of flops are left unconnected until the chains are stitched, and an asynchronous
# input is bounded by a set_max_delay instead of an input delay; both are counted apart.
proc check_constrained {} {
  sta::with_output_to_variable report {
    check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -verbose
  }
  set loose 0
  set bounded 0
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set port [lindex [sta::find_ports_matching $name 0 0] 0]
    if {$port ne ""} {
      set ends [find_timing_paths -from [get_ports $name] -group_path_count 1]
      if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
        incr bounded
      } else {
        lappend missing $name
      }
    } elseif {[[sta::find_pin $name] net] eq "NULL"} {
      incr loose
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts [join [lrange $missing 0 49] \n]
    error "[llength $missing] unconstrained endpoints or ports"
  }
  puts "constraints: every endpoint and port is constrained; $bounded asynchronous inputs bounded, $loose unconnected scan pins set aside"
}

# Write a stage database
proc save_stage {name} {
  write_db $::build/$name.odb
  puts "saved $::build/$name.odb"
}
