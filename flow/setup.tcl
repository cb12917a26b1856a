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

# Estimate wires with the kit's layer values
proc set_wire_estimates {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Fail on any unconstrained endpoint
# Scan inputs of flops are left unconnected until the chains are stitched; those are counted apart.
proc check_constrained {} {
  sta::with_output_to_variable report {
    check_setup -unconstrained_endpoints -verbose
  }
  set loose 0
  set endpoints {}
  foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin net] eq "NULL"} {
      incr loose
    } else {
      lappend endpoints $name
    }
  }
  if {[llength $endpoints]} {
    puts [join [lrange $endpoints 0 49] \n]
    error "[llength $endpoints] unconstrained endpoints"
  }
  puts "constraints: every endpoint is constrained, $loose unconnected scan pins set aside"
}

# Write a stage database
proc save_stage {name} {
  write_db $::build/$name.odb
  puts "saved $::build/$name.odb"
}
