source [file join [file dirname [info script]] corners.tcl]

open_corners 10_clock_tree
estimate_parasitics -placement
report_corners 10_clock_tree

# spatial clusters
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

# Cells by level, from the loads up, the last for every level above.
proc build_tree {net_name fanout cells name} {
  set level 0
  while {1} {
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    if {[llength $loads] <= $fanout} {
      return $level
    }
    set items {}
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend items [list [microns $x] [microns $y] $pin]
    }
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    foreach group [spatial_groups $items $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -load_pins [lmap item $group { lindex $item 2 }] \
        -location [list $x $y] -buffer_name $name -net_name $name
    }
    incr level
  }
}

# The buffers and inverters of the tree that a net drives, and the tree's other loads by inversion (0 or 1).
proc buffer_tree {net} {
  set cells {}
  set sinks [dict create 0 {} 1 {}]
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [list [$output getNet] [expr {$inverted ^ [get_property $lib_cell is_inverter]}]]
          }
        }
      } else {
        dict lappend sinks $inverted $iterm
      }
    }
  }
  list $cells $sinks
}

# cells taken out with the nets that they drive
proc destroy_cells {cells} {
  foreach inst $cells {
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : ""} }]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net ne "" && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# tie nets
# Synthesis shares a few tie cells across the die, such as the one that ties the reset pins of registers
# without a reset, and placement and repair buffer their nets as if they were signals. Each such net is taken
# apart, and its loads get a tie cell of their own for each spatial cluster of at most the fanout limit.
set block [ord::get_db_block]
set tie_opposite {sg13g2_tiehi sg13g2_tielo sg13g2_tielo sg13g2_tiehi}
set tie_count 0
set tie_chain_cells 0
set ties {}
foreach inst [$block getInsts] {
  if {[dict exists $tie_opposite [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend ties $inst
  }
}
foreach tie $ties {
  set master_name [[$tie getMaster] getName]
  set root_net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_net [$iterm getNet]
    }
  }
  if {$root_net eq "NULL"} {
    continue
  }
  lassign [buffer_tree $root_net] chain sinks
  if {![llength $chain]} {
    continue
  }
  destroy_cells [concat $chain [list $tie]]
  incr tie_chain_cells [llength $chain]
  dict for {inverted iterms} $sinks {
    set master [[ord::get_db] findMaster [expr {$inverted ? [dict get $tie_opposite $master_name] : $master_name}]]
    set items [lmap iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      list $x $y $iterm
    }]
    if {![llength $items]} {
      continue
    }
    foreach group [spatial_groups $items $reset_fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      set cell [odb::dbInst_create $block $master tie_cell_$tie_count]
      set net [odb::dbNet_create $block tie_net_$tie_count]
      $cell setLocation [expr {int($x)}] [expr {int($y)}]
      $cell setPlacementStatus PLACED
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach item $group {
        [lindex $item 2] connect $net
      }
      incr tie_count
    }
  }
}
global_connect
puts "tie nets: $tie_chain_cells buffers and inverters taken out, $tie_count tie cells"

# reset trees
# The reset nets leave placement as long chains of repair buffers (over 30 in a row from the reset mux
# to the far end of the band), which timing repair cannot shorten. They are taken out, and each net is
# buffered again as a tree of spatial clusters of at most the fanout limit, built from the leaves up.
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
    puts "reset net $net_name: $loads loads, [build_tree $net_name $reset_fanout $reset_buffer_cells reset_tree] levels"
  }
}
puts "reset nets: [llength $buffers] chain buffers taken out"

# scan-enable tree
# Repair leaves scan_en as a deep net of buffers and inverter pairs sized for the core clock. The test
# enables only have to settle within the shift clock, so the net is built again from small cells.
set scan_net [[$block findBTerm $scan_enable_port] getNet]
lassign [buffer_tree $scan_net] tree_cells sinks
foreach iterm [dict get $sinks 1] {
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
}
set sinks [dict get $sinks 0]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_net
}
destroy_cells $tree_cells
set levels [build_tree [$scan_net getName] $scan_enable_fanout $scan_enable_cells scan_enable_tree]
puts "scan_en: [llength $tree_cells] buffers and inverters taken out, [llength $sinks] loads in $levels levels"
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
