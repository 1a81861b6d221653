lassign $argv router_file signoff_dir
set signoff_file $signoff_dir/instances.tsv
set clocks_file $signoff_dir/clocks.log

proc read_powers {path} {
  set powers {}
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] == 6} {
      dict set powers [lindex $fields 0] [lrange $fields 1 end]
    }
  }
  close $file
  return $powers
}

puts "Workload power by cell class: router (scripts/grid_solve.tcl) and sign-off ($signoff_file)"
puts ""
foreach path [list $signoff_file $clocks_file] {
  if {![file readable $path]} {
    puts "no comparison: $path is missing; only a whole sign-off run of the routed layout writes it"
    exit 0
  }
}
set router [read_powers $router_file]
set signoff [read_powers $signoff_file]
set clock_cells {}
set file [open $clocks_file]
while {[gets $file line] >= 0} {
  if {[regexp {^GROUP clock (\S+)$} $line -> name]} {
    dict set clock_cells $name 1
  }
}
close $file

proc class_of {name cell} {
  if {[string match spare_* $name]} {
    return "spare cells"
  } elseif {[string match RM_IHPSG13* $cell]} {
    return macros
  } elseif {$cell eq "sg13g2_sdfrbpq_1"} {
    return "scan flops sdfrbpq_1"
  } elseif {[string match sg13g2_sdf* $cell]} {
    return "other scan flops"
  } elseif {[string match sg13g2_slgcp* $cell]} {
    return "clock gates"
  } elseif {[dict exists $::clock_cells $name]} {
    return "clock buffers"
  } elseif {[regexp {^sg13g2_(df|dl[^y])} $cell]} {
    return "other flops, latches"
  }
  return logic
}

set classes {}
set only_router 0
set only_signoff 0
dict for {name fields} $router {
  if {![dict exists $signoff $name]} {
    incr only_router
    continue
  }
  set class [class_of $name [lindex $fields 0]]
  set other [dict get $signoff $name]
  set sums [expr {[dict exists $classes $class] ? [dict get $classes $class] : {0 0 0 0 0}}]
  lassign $sums count router_internal router_total signoff_internal signoff_total
  dict set classes $class [list [incr count] [expr {$router_internal + [lindex $fields 1]}] \
    [expr {$router_total + [lindex $fields 4]}] [expr {$signoff_internal + [lindex $other 1]}] \
    [expr {$signoff_total + [lindex $other 4]}]]
}
dict for {name fields} $signoff {
  if {![dict exists $router $name]} {
    incr only_signoff
  }
}

puts [format "%-22s %7s %9s %9s %9s %9s %9s" class cells "router" "sign-off" "router" "sign-off" difference]
puts [format "%-22s %7s %9s %9s %9s %9s %9s" "" "" "internal" "internal" "total mW" "total mW" "mW"]
set totals {0 0 0 0 0}
foreach class [lsort -real -decreasing -index 1 [lmap {class sums} $classes {list $class [lindex $sums 4]}]] {
  set class [lindex $class 0]
  lassign [dict get $classes $class] count router_internal router_total signoff_internal signoff_total
  puts [format "%-22s %7d %9.3f %9.3f %9.3f %9.3f %+9.3f" $class $count [expr {1e3 * $router_internal}] \
    [expr {1e3 * $signoff_internal}] [expr {1e3 * $router_total}] [expr {1e3 * $signoff_total}] \
    [expr {1e3 * ($signoff_total - $router_total)}]]
  set totals [lmap sum $totals value [dict get $classes $class] {expr {$sum + $value}}]
}
lassign $totals count router_internal router_total signoff_internal signoff_total
puts [format "%-22s %7d %9.3f %9.3f %9.3f %9.3f %+9.3f" total $count [expr {1e3 * $router_internal}] \
  [expr {1e3 * $signoff_internal}] [expr {1e3 * $router_total}] [expr {1e3 * $signoff_total}] \
  [expr {1e3 * ($signoff_total - $router_total)}]]
if {$only_router || $only_signoff} {
  puts ""
  puts "instances in one table only: $only_router in the router's, $only_signoff in the sign-off's"
}
