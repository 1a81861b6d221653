source [file join [file dirname [info script]] corners.tcl]

set stage $::env(FINAL_STAGE)
open_corners $stage

check_placement -verbose
check_supplies routed

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v

# summary
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set instances 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    incr fillers
    continue
  }
  incr instances
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set summary [format "%s: %d instances and %d fill cells, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $stage $instances $fillers $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary
set file [open $reports_dir/final.rpt w]
puts $file $summary
close $file

# timing on extracted wires, as the sign-off reads them
write_corner_parasitics $results_dir/parasitics
read_corner_parasitics $results_dir/parasitics $corners
report_corners final
report_clock_latency
