source [file join [file dirname [info script]] corners.tcl]

open_corners $::env(ECO_FROM)
set block [ord::get_db_block]

# parasitics
# The sign-off names its SPEF files by corner, voltage and temperature (slow_1p08V_125C.spef).
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  foreach corner $corners {
    set files [glob -nocomplain $spef_dir/${corner}_*.spef]
    if {[llength $files] != 1} {
      error "expected one $corner SPEF file in $spef_dir, found [llength $files]"
    }
    read_spef -corner $corner [lindex $files 0]
  }
} else {
  read_routed_parasitics eco
}
report_corners eco_before

# options of the router's hold repair, from a hook that make names
set eco_hold_options {}
source_hook ECO_HOLD_HOOK

# One round of repair and routing. The repair runs inside an incremental global route, and the changed nets
# are routed again, so the cells and wires that it leaves alone stay where they are.
proc eco_round {name repair} {
  set block [ord::get_db_block]
  remove_fillers
  set signatures [net_signatures]
  set masters [cell_masters]
  global_route -start_incremental
  uplevel 1 $repair
  legalize_changed $masters
  set touched [destroy_changed_wires $signatures]
  puts "$name: [expr {[llength [$block getInsts]] - [dict size $masters]}] instances more, $touched nets to route again"
  global_route -end_incremental -congestion_report_file $::reports_dir/congestion_$name.rpt

  lassign [route_eco $name] markers antennas
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  check_supplies routed
  if {$markers || $antennas} {
    save_stage 17_eco_faults
    error "the eco left $markers drc markers and $antennas antenna violations"
  }

  # The database is written ahead of extraction, which drops the router's patches.
  save_stage 17_eco
  read_routed_parasitics eco
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# setup, hold and slew on the extracted wires
eco_round eco_1 {
  repair_design -slew_margin $eco_slew_margin -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
  # timing repair's buffers and hold delay cells can break the slew limit again, at the macro pins above all
  repair_design -slew_margin $eco_slew_margin -max_wire_length $max_wire_length
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
}

# wire margin
# Setup at slow may lose at most wire_margin_loss when every wire has 10% more capacitance. Each round
# times the extracted wires raised by that margin and repairs setup there up to the worst slack on the
# plain wires less the allowed loss. Its buffers and sizes are kept on the plain wires too.
# The aim is judged in the sign-off's modes, where case analysis holds test_mode and scan_en. The layout's
# constraints leave them free and bound them, the reset pins and mbist_en by set_max_delay, and those paths
# can set the worst slack here without being timed so in any mode: in release 1.5 the reset pins' paths did,
# at 0.879 ns against the functional mode's 1.003 ns, and the round aimed 0.12 ns too low. The rounds
# therefore measure the worst slack of every other path, in a path group of their own for the bounded pins.
set bounded_inputs {core_rst_n fab_rst_n mbist_en scan_en test_mode}
group_path -name bounded_inputs -from [get_ports $bounded_inputs]
proc margin_slack {} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_full_name $start] in $::bounded_inputs} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "the wire margin found no timed path outside the bounded inputs"
  }
  return $worst
}
for {set round 1} {$round <= $wire_margin_rounds} {incr round} {
  set plain [margin_slack]
  read_raised_parasitics $results_dir/parasitics_eco/nominal.spef $corners $wire_margin $results_dir/parasitics_eco
  set raised [margin_slack]
  puts [format "wire margin %d: setup %.3f ns, %.3f ns with wires at %.2f" $round $plain $raised $wire_margin]
  if {$plain - $raised <= $wire_margin_loss} {
    read_corner_parasitics $results_dir/parasitics_eco $corners
    break
  }
  # Sizing alone: the loss comes from small drivers on long nets, and buffers would cost area that the
  # utilization bound doesn't leave.
  eco_round wire_margin_$round {
    repair_timing -setup -setup_margin [expr {$plain - $wire_margin_loss}] -sequence size
  }
}

# Rerouted nets can come out longer than their estimates, so each later round repairs slew and hold again
# on the extracted result of the round before, until no electrical limit is broken.
set violations [electrical_violations]
puts "eco: $violations slew, capacitance and fanout violations on the extracted wires"
for {set round 2} {$round <= $eco_repair_rounds && $violations > 0} {incr round} {
  eco_round eco_$round {
    repair_design -slew_margin $eco_slew_margin -max_wire_length $max_wire_length
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
  }
  set violations [electrical_violations]
  puts "eco round $round: $violations slew, capacitance and fanout violations on the extracted wires"
}
report_corners eco_after
