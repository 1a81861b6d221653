source [file join [file dirname [info script]] common.tcl]

open_stage 6_global_place

set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set scan_masters [dict values $scan_flop_map]

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set fab_flops {}
foreach cell [all_registers -clock $fab_clock -cells] {
  dict set fab_flops [sta::sta_to_db_inst $cell] 1
}
set core_items {}
set fab_items {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set item [list {*}[centre $inst] $inst]
  if {[dict exists $fab_flops $inst]} {
    lappend fab_items $item
  } else {
    lappend core_items $item
  }
}
if {[llength $fab_items] == 0 || [llength $core_items] < $scan_chain_count} {
  error "[llength $core_items] core_clk and [llength $fab_items] fab_clk scan flops cannot fill the chains"
}

# order along a chain
# Bands of equal height are taken from north to south, each walked the other way from the one before.
proc serpentine {items band_height origin} {
  set bands {}
  foreach item $items {
    dict lappend bands [expr {int(floor(([lindex $item 1] - $origin) / $band_height))}] $item
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, so the last flop that is none moves to
# the end.
proc keep_sync_off_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $::sync_first_stage [plain_name [lindex $order $index 2]]]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  return $order
}

# core chains by slice
set core_chains [expr {$scan_chain_count - 1}]
set core_items [lsort -real -index 0 $core_items]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set size [expr {[llength $core_items] / $core_chains + ($chain < [llength $core_items] % $core_chains)}]
  set slice [lrange $core_items $start [expr {$start + $size - 1}]]
  dict set chains $chain [keep_sync_off_end [serpentine $slice $scan_band_height $core_y0]]
  incr start $size
}
dict set chains $fab_chain [keep_sync_off_end [serpentine $fab_items $scan_band_height $core_y0]]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Cells left driving nothing, such as the tie cell that held a scan output low, are removed.
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set driving 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driving 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$driving} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_drivers $input
      }
    }
  }
}

# stitching
set report [list [format "%-6s %6s  %-40s %s" chain flops first last]]
dict for {chain order} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach item $order {
    set flop [lindex $item 2]
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $q connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
  $scan_out connect $previous
  lappend report [format "%-6d %6d  %-40s %s" $chain [llength $order] \
    [plain_name [lindex $order 0 2]] [plain_name [lindex $order end 2]]]
}

# chain balance
set sizes [lmap chain [dict keys $chains] {
  if {$chain == $fab_chain} continue
  llength [dict get $chains $chain]
}]
set smallest [tcl::mathfunc::min {*}$sizes]
set largest [tcl::mathfunc::max {*}$sizes]
set spread [expr {double($largest - $smallest) / ($smallest + $largest) * 2}]
lappend report [format "core_clk chains hold %d to %d flops, a spread of %.1f%%" \
  $smallest $largest [expr {100 * $spread}]]
puts [join $report \n]
set file [open $reports_dir/scan_chains.rpt w]
puts $file [join $report \n]
close $file
if {$spread > $scan_balance} {
  error "core_clk chains differ by more than [expr {100 * $scan_balance}]%"
}

global_connect
detailed_placement
check_placement -verbose
check_macros
check_supplies placed
check_constrained

save_stage 7_scan_stitch
write_verilog $results_dir/7_scan_stitch.v
