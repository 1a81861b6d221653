source [file join [file dirname [info script]] common.tcl]

open_stage 8_repair

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies placed
check_constrained

# utilization
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set summary [format "cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}]]
puts $summary
set file [open $reports_dir/utilization.rpt w]
puts $file $summary
close $file

save_stage 9_detail_place
