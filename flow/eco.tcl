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
  write_corner_parasitics $results_dir/parasitics_eco
  read_corner_parasitics $results_dir/parasitics_eco $corners
}
report_corners eco_before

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

# repair
remove_fillers
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Cells that the repair left as they were are locked, so that legalizing moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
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

# touched nets
set touched 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] instances more, $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt

# route
# Rerouted long nets can break antenna rules again, so repair and route repeat while faults stay.
for {set round 0} {$round < 3} {incr round} {
  detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  set antennas [check_antennas -report_file $reports_dir/eco_antennas.rpt]
  if {$antennas == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies routed

set markers 0
if {[file exists $reports_dir/eco_drc.rpt]} {
  set file [open $reports_dir/eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "eco route: $markers drc markers, $antennas antenna violations"
if {$markers || $antennas} {
  save_stage 16_eco_faults
  error "the eco left $markers drc markers and $antennas antenna violations"
}

# The database is written ahead of extraction, which drops the router's patches.
save_stage 16_eco
write_corner_parasitics $results_dir/parasitics_eco
read_corner_parasitics $results_dir/parasitics_eco $corners
report_corners eco_after
