source [file join [file dirname [info script]] corners.tcl]

open_corners 12_global_route

repair_antennas $antenna_diode -ratio_margin $antenna_margin

# The diodes load the nets that they protect, which takes hold slack from the macro inputs.
global_route -start_incremental
estimate_parasitics -global_routing
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_antennas.rpt
check_placement -verbose
set violations [check_antennas -report_file $reports_dir/antennas_global_route.rpt]
puts "antenna violations on global routes: $violations"

estimate_parasitics -global_routing
report_corners 13_antennas

save_stage 13_antennas
