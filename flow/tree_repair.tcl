source [file join [file dirname [info script]] corners.tcl]

open_corners 10_clock_tree
estimate_parasitics -placement
report_corners 10_clock_tree

# reset trees
# The reset nets leave placement as long chains of repair buffers (over 30 in a row from the reset mux
# to the far end of the band), which timing repair cannot shorten. They are taken out, and each net is
# buffered again as a tree of spatial clusters of at most the fanout limit, built from the leaves up.
proc spatial_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [spatial_groups [lrange $sorted 0 $half-1] $size] [spatial_groups [lrange $sorted $half end] $size]
}

proc build_reset_tree {net_name} {
  set level 0
  while {1} {
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    if {[llength $loads] <= $::reset_fanout} {
      return $level
    }
    set items {}
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend items [list [microns $x] [microns $y] $pin]
    }
    foreach group [spatial_groups $items $::reset_fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      insert_buffer -buffer_cell $::reset_buffer_cell -load_pins [lmap item $group { lindex $item 2 }] \
        -location [list $x $y] -buffer_name reset_tree -net_name reset_tree
    }
    incr level
  }
}

set buffers {}
foreach net_name [reset_nets] {
  foreach driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend buffers [get_full_name $cell]
    }
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
# Nets driven by tie cells stay as they are.
set tree_nets {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "name == RESET_B"] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    continue
  }
  if {[llength [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]} {
    dict set tree_nets [get_full_name $net] 1
  }
}
dict for {net_name _} $tree_nets {
  set loads [llength [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]]
  if {$loads > $reset_fanout} {
    puts "reset net $net_name: $loads loads, [build_reset_tree $net_name] levels"
  }
}
puts "reset nets: [llength $buffers] chain buffers taken out"
detailed_placement
estimate_parasitics -placement

# ports and limits
# The tree builder moves clock gates next to their registers, which stretches some enable nets. Routed
# wires add to the slew at the macro pins, whose limit is 0.595 ns at the slow corner, so repair keeps
# a margin.
buffer_ports
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners 11_tree_repair
report_clock_latency

save_stage 11_tree_repair
