source $::env(FLOW_SETTINGS)

# targets
set target_aspect 3.0
set aspect_tolerance 0.02
set least_halo 20.0
set least_channel 100.0
set target_chains 16
set target_fab_chain 15
set target_balance 0.05
set target_top_layer TopMetal1
set target_fanout 8
set sync_pattern {*sync.meta*}
set supply_taps 5

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$tech getDbUnitsPerMicron]
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] check_layout.tcl]

proc level {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    return 1000
  }
  $layer getRoutingLevel
}

lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set site_width 0.48
set row_height 3.78
if {[llength [$block getRows]]} {
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
}

# flow settings
result [expr {[level $max_routing_layer] <= [level $target_top_layer]}] \
  "flow routes up to $max_routing_layer, at most $target_top_layer"
result [expr {$macro_halo >= $least_halo}] "flow keeps a macro halo of $macro_halo um, at least $least_halo"
result [expr {$min_channel >= $least_channel}] "flow asks for bank channels of $min_channel um, at least $least_channel"
result [expr {$scan_chain_count == $target_chains && $fab_chain == $target_fab_chain}] \
  "flow builds $scan_chain_count chains with fab_clk on chain $fab_chain"
result [expr {$scan_balance <= $target_balance}] "flow balances core_clk chains within [expr {100 * $scan_balance}]%"
result [expr {$sync_first_stage eq $sync_pattern}] "flow keeps $sync_first_stage off chain ends"
result [expr {abs($outline_aspect - $target_aspect) < 1e-9}] "flow sizes a $outline_aspect:1 outline"

# outline
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, aspect %.3f, long side east-west" $die_width $die_height $aspect]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macros [plain $inst] $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_bounds least most
result [expr {$utilization >= $least && $utilization <= $most}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), within %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $least}] [expr {100 * $most}]]

# bank rows
set column_width [expr {($core_x1 - $core_x0) / 4}]

proc in_column {x column} {
  set west [expr {$::core_x0 + $column * $::column_width}]
  expr {$x > $west && $x < $west + $::column_width}
}
set bank_boxes {}
for {set bank 0} {$bank < 8} {incr bank} {
  set name "u_bank\[$bank\].u_macro"
  if {![dict exists $macros $name]} {
    result 0 "$name is missing"
    continue
  }
  set inst [dict get $macros $name]
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  dict set bank_boxes $bank [list $x0 $y0 $x1 $y1]
  set column [expr {$bank / 2}]
  set centre [expr {($x0 + $x1) / 2}]
  set in_column [in_column $centre $column]
  set orient [$inst getOrient]
  if {$bank % 2 == 0} {
    result [expr {$orient eq "R0"}] "$name orientation $orient, R0 with pins facing south"
    result [expr {$in_column && $core_y1 - $y1 < $row_height}] "$name in column $column of the north row"
  } else {
    result [expr {$orient eq "MX"}] "$name orientation $orient, MX with pins facing north"
    result [expr {$in_column && $y0 - $core_y0 < $row_height}] "$name in column $column of the south row"
  }
}
foreach row {0 1} {
  for {set column 0} {$column < 3} {incr column} {
    set west [expr {2 * $column + $row}]
    set east [expr {$west + 2}]
    if {[dict exists $bank_boxes $west] && [dict exists $bank_boxes $east]} {
      set channel [expr {[lindex [dict get $bank_boxes $east] 0] - [lindex [dict get $bank_boxes $west] 2]}]
      result [expr {$channel >= $least_channel}] \
        [format "channel between banks %d and %d is %.1f um" $west $east $channel]
    }
  }
}

# directory cluster
set band_middle [expr {($core_y0 + $core_y1) / 2}]
foreach name {u_dir_ptr[0].u_macro u_dir_ptr[1].u_macro u_dir_tag.u_macro u_cq.u_macro} {
  if {![dict exists $macros $name]} {
    result 0 "$name is missing"
    continue
  }
  set inst [dict get $macros $name]
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$y0 >= $band_middle} {
    result [expr {$orient eq "R0"}] "$name orientation $orient, above the directory logic with pins facing south"
  } elseif {$y1 <= $band_middle} {
    result [expr {$orient eq "MX"}] "$name orientation $orient, below the directory logic with pins facing north"
  } else {
    result 0 "$name straddles the middle of the band"
  }
  set middle [expr {($core_x0 + $core_x1) / 2}]
  result [expr {$x1 > $middle - $column_width && $x0 < $middle + $column_width}] "$name in the centre of the band"
}

# macro grid
set grid [microns [$tech getManufacturingGrid]]
dict for {name inst} $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set on_grid [expr {$x % [$tech getManufacturingGrid] == 0 && $y % [$tech getManufacturingGrid] == 0}]
  set column [expr {($x0 - $core_x0) / $site_width}]
  set row [expr {($y0 - $core_y0) / $row_height}]
  set on_sites [expr {abs($column - round($column)) < 1e-6 && abs($row - round($row)) < 1e-6}]
  result [expr {$on_grid && $on_sites && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name fixed on the manufacturing and placement grid"
}

# keep-outs
set cell_boxes [lmap cell $cells {
  if {![$cell isPlaced]} continue
  list {*}[box [$cell getBBox]] $cell
}]
set intruders {}
dict for {name inst} $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set bx0 [expr {$x0 - $least_halo}]
  set by0 [expr {$y0 - $least_halo}]
  set bx1 [expr {$x1 + $least_halo}]
  set by1 [expr {$y1 + $least_halo}]
  foreach cell_box $cell_boxes {
    lassign $cell_box cx0 cy0 cx1 cy1 cell
    if {$cx0 < $bx1 && $cx1 > $bx0 && $cy0 < $by1 && $cy1 > $by0} {
      lappend intruders "[plain $cell] near $name"
    }
  }
}
result [expr {[llength $intruders] == 0}] "no cell within $least_halo um of a macro [lrange $intruders 0 4]"

# pin sides
set wrong_edge {}
set link_centres {}
foreach bterm [$block getBTerms] {
  set name [plain $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes [pin_shapes $bterm]
  if {[llength $shapes] == 0} {
    lappend wrong_edge "$name (no pin)"
    continue
  }
  set shape [lindex $shapes 0]
  set centre [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}]
  set middle [expr {($die_x0 + $die_x1) / 2}]
  if {[regexp {^link_(data|k|err)\[([0-9]+)\]$} $name -> field bit]} {
    set link [expr {$field eq "data" ? $bit / 8 : $bit}]
    set column [expr {$link / 2}]
    set expected north
    set placed [in_column $centre $column]
    dict lappend link_centres $link $centre
  } elseif {$name eq "core_clk"} {
    set expected north
    set placed [expr {abs($centre - $middle) < 0.05 * $die_width}]
  } elseif {[string match out_* $name]} {
    set expected south
    set placed [expr {abs($centre - $middle) < 0.10 * $die_width}]
  } else {
    set expected west
    set placed 1
  }
  if {$expected ni [pin_edges $shape] || !$placed} {
    lappend wrong_edge "$name ([pin_edges $shape])"
  }
}
result [expr {[llength $wrong_edge] == 0}] "ports on their edge: links north over their banks, core_clk north centre,\
  beats south centre, the rest west [lrange $wrong_edge 0 9]"
set ordered 1
for {set link 1} {$link < 8} {incr link} {
  if {![dict exists $link_centres $link] || ![dict exists $link_centres [expr {$link - 1}]] ||
      [tcl::mathfunc::min {*}[dict get $link_centres $link]] <
      [tcl::mathfunc::max {*}[dict get $link_centres [expr {$link - 1}]]]} {
    set ordered 0
  }
}
result $ordered "links in order from west to east"

# supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set taps {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach shape [pin_shapes $bterm] {
        lassign $shape x0 y0 x1 y1 layer
        if {$layer eq $target_top_layer && $y0 < ($die_y0 + $die_y1) / 2 && $y1 > ($die_y0 + $die_y1) / 2} {
          lappend taps [expr {($x0 + $x1) / 2}]
        }
      }
    }
  }
  set found 0
  for {set tap 0} {$tap < $supply_taps} {incr tap} {
    set target [expr {$die_x0 + (2 * $tap + 1) * $die_width / (2 * $supply_taps)}]
    foreach x $taps {
      if {abs($x - $target) < 20.0} {
        incr found
        break
      }
    }
  }
  result [expr {$found == $supply_taps}] "$net_name has $found of $supply_taps $target_top_layer pins under the chip taps"
}

# routing layers
set top_level [level $target_top_layer]
set above {}
foreach bterm [$block getBTerms] {
  foreach shape [pin_shapes $bterm] {
    if {[level [lindex $shape 4]] > $top_level} {
      lappend above "pin [plain $bterm] on [lindex $shape 4]"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set layer [[[$wire getBlockVia] getTopLayer] getName]
        } else {
          set layer [[$via getTopLayer] getName]
        }
      } else {
        set layer [[$wire getTechLayer] getName]
      }
      if {[level $layer] > $top_level} {
        lappend above "[plain $net] on $layer"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [level [[$shape getTechLayer] getName]] > $top_level} {
        lappend above "[plain $net] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
result [expr {[llength $above] == 0}] "nothing above $target_top_layer [lsort -unique [lrange $above 0 9]]"

# scan chains
# clock port reached back through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [plain $bterm]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

lassign [scan_flop_set $cells] scan_flops spare_flops
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is not connected"
    continue
  }
  lassign [walk_chain $port $chain scan_flops] flops ended fault
  if {$fault ne ""} {
    lappend chain_faults $fault
  }
  if {!$ended || [llength $flops] == 0} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  if {[string match $sync_pattern [plain [lindex $flops end]]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [plain [lindex $flops end]]"
  }
  set clocks [lsort -unique [lmap flop $flops { clock_port [$flop findITerm CLK] }]]
  set expected [expr {$chain == $target_fab_chain ? "fab_clk" : "core_clk"}]
  if {$clocks ne [list $expected]} {
    lappend chain_faults "chain $chain is clocked by [join $clocks {, }], not $expected alone"
  }
  if {$chain != $target_fab_chain} {
    lappend lengths [llength $flops]
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
result [expr {[dict size $scan_flops] > 0 && $unchained == 0 && [llength $chain_faults] == 0}] \
  "$target_chains chains hold all [dict size $scan_flops] scan flops, $unchained outside them [lrange $chain_faults 0 5]"
if {$spare_flops} {
  puts "      $spare_flops spare flip-flops with their scan enable tied stay outside the chains"
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {2.0 * ($longest - $shortest) / ($longest + $shortest)}]
  result [expr {$spread <= $target_balance}] \
    [format "core_clk chains hold %d to %d flops, within %.1f%%" $shortest $longest [expr {100 * $spread}]]
} else {
  result 0 "no core_clk chain found"
}

# scan enable tree
set port [$block findBTerm scan_en]
set counts {}
set enabled 0
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  lassign [fan_out [$port getNet]] counts loads ports
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SCE" && [dict exists $scan_flops [$iterm getInst]]} {
      incr enabled
    }
  }
}
set widest [expr {[llength $counts] ? [tcl::mathfunc::max {*}$counts] : 0}]
result [expr {[llength $counts] > 1 && $widest <= $target_fanout && $enabled == [dict size $scan_flops]}] \
  "scan_en reaches $enabled scan flops through a tree of [llength $counts] nets with fanout at most $widest"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
