source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints
check_constrained

# areas
set macro_area 0.0
foreach inst [dict values [macro_instances]] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set netlist_cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set netlist_cell_area [expr {$netlist_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# outline
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area [expr {($cell_area_estimate + $macro_area) / $target_utilization}]
set core_height [expr {round(sqrt($core_area / $outline_aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach {layer x_pitch y_pitch x_offset y_offset} $track_pattern {
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

# outline report
set summary [join [list \
  [format "macro area      %10.0f um2" $macro_area] \
  [format "cell estimate   %10.0f um2" $cell_area_estimate] \
  [format "netlist cells   %10.0f um2" $netlist_cell_area] \
  [format "target use      %10.2f" $target_utilization] \
  [format "core            %10.2f x %.2f um" $core_width $core_height] \
  [format "die             %10.2f x %.2f um" $die_width $die_height] \
  [format "die aspect      %10.3f" [expr {$die_width / $die_height}]] \
] \n]
puts $summary
file mkdir $reports_dir
set report [open $reports_dir/floorplan.rpt w]
puts $report $summary
close $report

if {$netlist_cell_area > $cell_area_estimate} {
  error "the netlist's cells ([format %.0f $netlist_cell_area] um2) exceed the cell area estimate"
}

save_stage 1_floorplan
