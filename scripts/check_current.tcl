set_thread_count $::env(THREADS)
set current_files $::env(CURRENT_FILES)
set power_scale $::env(POWER_SCALE)
set limit_share $::env(LIMIT_SHARE)
set least_matched 0.50

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] grid_common.tcl]

set limits [lindex [read_layer_values $::env(TECH_LEF)] 0]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CURRENT_DEF)
set block [ord::get_db_block]

set worst {}
set over {}
foreach current_file $current_files {
  set net_name [lindex [split [file tail $current_file] .] 0]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    result 0 "$current_file names $net_name, which is no supply net of $::env(CURRENT_DEF)"
    continue
  }
  if {[catch {judge_currents $current_file $net $limits $power_scale $limit_share} counts]} {
    result 0 $counts
    continue
  }
  foreach layer [dict get $counts unlimited] {
    result 0 "$layer has no DCCURRENTDENSITY in the technology LEF"
  }

  # Segments inside cell and macro pins are no straps. Where most segments match nothing, the file
  # belongs to another layout.
  dict with counts {
    set matched [expr {$segments ? double($judged) / $segments : 0.0}]
    set text [format "%s: %d segments, %d on the grid's wires and vias, %d off them in cell or macro pins" \
      $current_file $segments $judged $off_grid]
    if {[dict size $off_layers]} {
      append text " ($off_layers)"
    }
    result [expr {$segments > 0 && $matched >= $least_matched}] $text
    if {[dict size $lost_vias]} {
      puts "      $net_name: via segments with no via of the layout near, taken as single cuts: $lost_vias"
    }
  }
}

puts [format "      currents at %.2f times the workload's, limits at %.0f%% of DCCURRENTDENSITY" \
  $power_scale [expr {100 * $limit_share}]]
foreach layer [lsort [dict keys $worst]] {
  lassign [dict get $worst $layer] ratio density limit unit place
  result [expr {$ratio <= 1.0}] [format "%-9s worst %.4f %s against %.3f (%.0f%%) at %s" \
    $layer $density $unit $limit [expr {100 * $ratio}] $place]
}
foreach line [lrange $over 0 19] {
  puts "      over: $line"
}
if {[llength $over] > 20} {
  puts "      and [expr {[llength $over] - 20}] more segments over their limit"
}
if {[dict size $worst] == 0} {
  result 0 "no segment was judged"
}

if {$failures} {
  puts "check_current: $failures checks failed"
  exit 1
}
puts "check_current: all checks passed"
exit 0
