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

# repair and route
# Rerouted nets can come out longer than their estimates, so each later round repairs slew and hold again
# on the extracted result of the round before, until no electrical limit is broken.
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  remove_fillers
  set signatures [net_signatures]
  set masters [cell_masters]
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -max_wire_length $max_wire_length
  if {$round == 1} {
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
    # timing repair's buffers and hold delay cells can break the slew limit again, at the macro pins above all
    repair_design -slew_margin $eco_slew_margin -max_wire_length $max_wire_length
  }
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
  legalize_changed $masters
  set touched [destroy_changed_wires $signatures]
  puts "eco round $round: [expr {[llength [$block getInsts]] - [dict size $masters]}] instances more, $touched nets to route again"
  global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco_$round.rpt

  lassign [route_eco eco_$round] markers antennas
  filler_placement $fill_cells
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
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "eco round $round: $violations slew, capacitance and fanout violations on the extracted wires"
  if {$violations == 0} {
    break
  }
}
report_corners eco_after
