source [file join [file dirname [info script]] corners.tcl]

open_corners 13_antennas

# Nets that still break antenna rules after routing get diodes, and the router runs again.
for {set round 0} {$round < 3} {incr round} {
  detailed_route -output_drc $reports_dir/route_drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  set antennas [check_antennas -report_file $reports_dir/antennas.rpt]
  if {$antennas == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
}
set markers 0
if {[file exists $reports_dir/route_drc.rpt]} {
  set file [open $reports_dir/route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "route: $markers drc markers, $antennas antenna violations"

# A database with faults is kept under another name for a look, and the stage fails.
if {$markers || $antennas} {
  save_stage 14_detail_route_faults
  error "detailed routing left $markers drc markers and $antennas antenna violations"
}
save_stage 14_detail_route
