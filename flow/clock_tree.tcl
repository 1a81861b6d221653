source [file join [file dirname [info script]] common.tcl]

open_stage 9_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set macros [macro_instances]

# The macro clock pins come off the register tree here and get a branch of their own, so that the tree
# builder does not balance them against the registers.
set macro_pins {}
dict for {name inst} $macros {
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    set clock_net [$iterm getNet]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# register tree
# The builder's bounds on skew and slew are options of the router's own, from a hook that make names.
set clock_tree_options {}
source_hook CLOCK_TREE_HOOK
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_buffer $clock_leaf_cells \
  {*}$clock_tree_options

# sram branch
set port_net [[$block findBTerm core_clk] getNet]
if {$port_net ne $clock_net} {
  error "the macros are clocked from [$clock_net getName], not from the core_clk port"
}
set branch_net [odb::dbNet_create $block $macro_clock_net]
$branch_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_root] ${macro_clock_net}_root]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $branch_net
foreach iterm $macro_pins {
  $iterm connect $branch_net
}
set port_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
$root setLocation [$port_box xMin] [dbu [expr {$core_y1 - 10.0}]]
$root setPlacementStatus PLACED
global_connect
detailed_placement

# The clock ECO times the sram branch through buffers alone.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -clk_nets $macro_clock_net -buf_list $macro_branch_cells

# Port budgets are taken against the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc macro_advances {} {
  set mean [mean_clock_arrival core_clk]
  set advances {}
  dict for {name inst} [macro_instances] {
    set pin [get_pins $name/A_CLK]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict set advances $name [list $arrival [expr {$mean - $arrival}]]
  }
  return $advances
}

# advance of the sram branch
# A buffer ahead of the sram root makes the advance smaller and one ahead of the register root makes
# it larger. Each step moves it by about 0.1 ns, which is more than the tolerance, so the loop ends
# inside the window rather than step back and forth across the aim.
lassign $macro_advance_window advance_min advance_max
set roots [lmap pin [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"] {
  get_full_name [get_cells -of_objects $pin]
}]
set register_root [lsearch -all -inline -not -exact $roots ${macro_clock_net}_root]
if {[llength $register_root] != 1} {
  error "core_clk drives [llength $roots] cells, not the register and sram roots alone"
}
set delays {}
while {1} {
  set advances [lmap item [dict values [macro_advances]] { lindex $item 1 }]
  set least [tcl::mathfunc::min {*}$advances]
  set largest [tcl::mathfunc::max {*}$advances]
  if {$largest > $macro_advance_aim + $macro_advance_tolerance} {
    set root ${macro_clock_net}_root
  } elseif {$least < $macro_advance_aim - $macro_advance_tolerance} {
    set root $register_root
  } else {
    break
  }
  if {[llength $delays] && [lindex $delays end] ne $root && $least >= $advance_min && $largest <= $advance_max} {
    break
  }
  if {[llength $delays] == 8} {
    error [format "the sram branch advance stays at %.3f to %.3f ns" $least $largest]
  }
  puts [format "sram branch advance %.3f to %.3f ns, delaying %s" $least $largest $root]
  set name clock_delay_[llength $delays]
  insert_buffer -buffer_cell $macro_advance_cell -load_pins [get_pins $root/A] -buffer_name $name -net_name $name
  lappend delays $root
  detailed_placement
  estimate_parasitics -placement
}

# clock report
set mean [mean_clock_arrival core_clk]
set lines [list [format "register mean arrival %.3f ns, delay buffers ahead of %s" $mean [expr {[llength $delays] ? $delays : "neither root"}]]]
set misses 0
dict for {name item} [macro_advances] {
  lassign $item arrival advance
  set verdict ok
  if {$advance < $advance_min || $advance > $advance_max} {
    set verdict outside
    incr misses
  }
  lappend lines [format "%-26s arrival %6.3f ns  advance %6.3f ns  %s" $name $arrival $advance $verdict]
}
set spread {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  lappend spread [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set spread [lsort -real $spread]
lappend lines [format "register arrivals %.3f to %.3f ns, spread %.3f ns over %d registers" \
  [lindex $spread 0] [lindex $spread end] [expr {[lindex $spread end] - [lindex $spread 0]}] [llength $spread]]
set report [open $reports_dir/clock_tree.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_clock_latency
if {$misses} {
  error "$misses macros lie outside the advance window of $advance_min to $advance_max ns"
}

check_placement -verbose
report_worst_slack -max
report_worst_slack -min

save_stage 10_clock_tree
