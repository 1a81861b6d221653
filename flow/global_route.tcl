source [file join [file dirname [info script]] corners.tcl]

open_corners 11_tree_repair

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose

# gcell capacity and usage of the first routes, for the congestion picture
set tech [ord::get_db_tech]
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set file [open $results_dir/12_global_route.gcells w]
foreach name [dict keys $layer_adjustments] {
  set layer [$tech findLayer $name]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      puts $file [format "%s %d %d %g %g" $name $x $y [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]]
    }
  }
}
close $file

estimate_parasitics -global_routing
report_corners 12_global_route_first

# repair on global routes
# Routes that go round the macros raise the slew at their pins beyond what placement foresaw. The
# reset trees are held as they are, because a repair of slew would also buffer them against crosstalk,
# which lengthens them by half a nanosecond.
global_route -start_incremental
set held_nets [get_nets [reset_nets]]
set_dont_touch $held_nets
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
}
repair_hold
unset_dont_touch $held_nets
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_corners 12_global_route

save_stage 12_global_route
