source [file join [file dirname [info script]] common.tcl]

set fast_lib_files $::env(FAST_LIB_FILES)
set corners {slow fast}

# Setup is judged at the slow corner and hold at both, as the sign-off does.
proc open_corners {previous} {
  define_corners {*}$::corners
  foreach lib $::lib_files {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_lib_files {
    read_liberty -corner fast $lib
  }
  read_db $::results_dir/$previous.odb
  set ::clock_tree_built 1
  read_constraints
  read_wire_values $::corners
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

proc report_corners {stage} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%-16s %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set file [open $::reports_dir/timing_$stage.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -group_path_count 3 \
    -corner slow >> $::reports_dir/timing_$stage.rpt
  foreach corner $::corners {
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -group_path_count 3 \
      -corner $corner >> $::reports_dir/timing_$stage.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::reports_dir/timing_$stage.rpt
}

# nets from the registers' reset pins back through buffers to the reset sources
proc reset_nets {} {
  set found {}
  set pending [get_pins -of_objects [all_registers -cells] -filter "name == RESET_B"]
  while {[llength $pending]} {
    set net [get_nets -of_objects [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "" || [dict exists $found [get_full_name $net]]} {
      continue
    }
    dict set found [get_full_name $net] 1
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
      }
    }
  }
  dict keys $found
}
