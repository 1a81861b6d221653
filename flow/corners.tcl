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

# hold endpoints other than macro pins, as the timer finds them at either corner
proc hold_ends_off_macros {} {
  set ends {}
  foreach corner $::corners {
    foreach end [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      dict set ends [get_full_name $pin] $pin
    }
  }
  dict values $ends
}

# The macro inputs are repaired to their own margin first, with the other endpoints out of the hold check,
# and then every endpoint to hold_margin. The router has no reset_path, so the exception is taken back with
# unset_path_exceptions, and the endpoints are counted again to make sure that it lifted.
proc repair_hold {} {
  set ends [hold_ends_off_macros]
  set_false_path -hold -to $ends
  repair_timing -hold -hold_margin $::macro_hold_margin
  unset_path_exceptions -hold -to $ends
  set timed [llength [hold_ends_off_macros]]
  if {$timed != [llength $ends]} {
    error "hold exception not lifted: $timed of [llength $ends] endpoints off the macros timed again"
  }
  repair_timing -hold -hold_margin $::hold_margin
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

# extracted wires of a routed database at both corners, as the sign-off reads them
proc read_routed_parasitics {name} {
  write_corner_parasitics $::results_dir/parasitics_$name
  read_corner_parasitics $::results_dir/parasitics_$name $::corners
}

# ECO rounds on a routed database
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that an ECO left as they were are locked, so that legalizing moves only new and resized ones.
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# wires of the nets whose pins changed or moved, taken out for the router
proc destroy_changed_wires {signatures} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

# Rerouted long nets can break antenna rules again, so repair and route repeat while faults stay.
proc route_eco {name} {
  set drc_report $::reports_dir/${name}_drc.rpt
  for {set round 0} {$round < 3} {incr round} {
    detailed_route -output_drc $drc_report -droute_end_iter $::route_end_iteration \
      -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer -verbose 1
    set antennas [check_antennas -report_file $::reports_dir/${name}_antennas.rpt]
    if {$antennas == 0} {
      break
    }
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
  }
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  puts "$name route: $markers drc markers, $antennas antenna violations"
  list $markers $antennas
}
