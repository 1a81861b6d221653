set_thread_count $::env(THREADS)
set current_files $::env(CURRENT_FILES)
set power_scale $::env(POWER_SCALE)
set limit_share $::env(LIMIT_SHARE)
set bin_size 25.0
set tolerance 0.005
set via_reach 10.0
set least_matched 0.50

source [file join [file dirname [info script]] check_common.tcl]

# limits in mA per um of width, or per cut
set limits {}
set file [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $file] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
    dict set limits $layer $value
  }
}
close $file
if {[dict size $limits] == 0} {
  error "no DCCURRENTDENSITY in $::env(TECH_LEF)"
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CURRENT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc microns {value} {
  expr {double($value) / [$::tech getDbUnitsPerMicron]}
}

proc bins {x0 y0 x1 y1} {
  set keys {}
  for {set ix [expr {int(floor($x0 / $::bin_size))}]} {$ix <= int(floor($x1 / $::bin_size))} {incr ix} {
    for {set iy [expr {int(floor($y0 / $::bin_size))}]} {$iy <= int(floor($y1 / $::bin_size))} {incr iy} {
      lappend keys $ix,$iy
    }
  }
  return $keys
}

proc inside {x y box margin} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}
}

# cut layer between two routing layers
proc cut_between {first second} {
  foreach {lower upper} [list $first $second $second $first] {
    set above [[$::tech findLayer $lower] getUpperLayer]
    if {$above ne "NULL" && [[$above getUpperLayer] getName] eq $upper} {
      return [$above getName]
    }
  }
  return ""
}

# wires and vias of one net, in bins
proc index_net {net} {
  set ::wires {}
  set ::vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [microns [$sbox xMin]] [microns [$sbox yMin]] [microns [$sbox xMax]] [microns [$sbox yMax]]]
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        foreach key [bins {*}$box] {
          dict lappend ::wires $layer,$key $box
        }
        continue
      }
      set block_via [$sbox getBlockVia]
      set via [expr {$block_via eq "NULL" ? [$sbox getTechVia] : $block_via}]
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        }
      }
      if {$cuts == 0 && $block_via ne "NULL" && [$block_via hasParams]} {
        set params [$via getViaParams]
        set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        set cut_layer [[$params getCutLayer] getName]
      }
      lassign $box x0 y0 x1 y1
      foreach key [bins [expr {$x0 - $::via_reach}] [expr {$y0 - $::via_reach}] \
                       [expr {$x1 + $::via_reach}] [expr {$y1 + $::via_reach}]] {
        dict lappend ::vias $cut_layer,$key [list $box $cuts]
      }
    }
  }
}

proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  expr {hypot(max($x0 - $x, 0.0, $x - $x1), max($y0 - $y, 0.0, $y - $y1))}
}

proc bin_of {x y} {
  return "[expr {int(floor($x / $::bin_size))}],[expr {int(floor($y / $::bin_size))}]"
}

set worst {}
set over {}
foreach current_file $current_files {
  set net_name [lindex [split [file tail $current_file] .] 0]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    result 0 "$current_file names $net_name, which is no supply net of $::env(CURRENT_DEF)"
    continue
  }
  index_net $net

  set file [open $current_file]
  gets $file header
  if {![string match "Node0 Layer,*Current" [string trim $header]]} {
    result 0 "$current_file does not start with the solver's header"
    close $file
    continue
  }
  set segments 0
  set judged 0
  set off_grid 0
  set off_layers {}
  set lost_vias {}
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
    incr segments
    set milliamps [expr {abs($amperes) * 1e3 * $power_scale}]

    if {$layer0 eq $layer1} {
      # a wire: the widest shape along the segment that holds its middle
      set width 0.0
      set middle_x [expr {($x0 + $x1) / 2}]
      set middle_y [expr {($y0 + $y1) / 2}]
      set upright [expr {abs($y1 - $y0) > abs($x1 - $x0)}]
      set key $layer0,[bin_of $middle_x $middle_y]
      if {[dict exists $::wires $key]} {
        foreach box [dict get $::wires $key] {
          lassign $box bx0 by0 bx1 by1
          set along [expr {$upright ? $by1 - $by0 : $bx1 - $bx0}]
          set across [expr {$upright ? $bx1 - $bx0 : $by1 - $by0}]
          if {$along >= $across && [inside $middle_x $middle_y $box $tolerance]} {
            set width [expr {max($width, $across)}]
          }
        }
      }
      if {$width == 0.0} {
        incr off_grid
        dict incr off_layers $layer0
        continue
      }
      set limit_layer $layer0
      set density [expr {$milliamps / $width}]
      set unit mA/um
    } else {
      # A via's nodes can lie some microns from it, so the nearest via of the right cut layer is taken,
      # and of equally near ones the one with fewest cuts. A segment with no via within reach counts as a
      # single cut. Both can only overstate the density.
      set cut_layer [cut_between $layer0 $layer1]
      set cuts 0
      set nearest $via_reach
      set key $cut_layer,[bin_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      if {[dict exists $::vias $key]} {
        foreach entry [dict get $::vias $key] {
          lassign $entry box count
          set distance [expr {min([box_distance $x0 $y0 $box], [box_distance $x1 $y1 $box])}]
          if {$distance < $nearest - $tolerance || (abs($distance - $nearest) <= $tolerance && $count < $cuts)} {
            set nearest $distance
            set cuts $count
          }
        }
      }
      if {$cuts == 0} {
        set cuts 1
        dict incr lost_vias $cut_layer
      }
      set limit_layer $cut_layer
      set density [expr {$milliamps / $cuts}]
      set unit mA/cut
    }

    incr judged
    if {![dict exists $limits $limit_layer]} {
      result 0 "$limit_layer has no DCCURRENTDENSITY in the technology LEF"
      dict set limits $limit_layer inf
      continue
    }
    set limit [expr {$limit_share * [dict get $limits $limit_layer]}]
    set ratio [expr {$density / $limit}]
    set place [format "%s %s (%s, %s)" $net_name $limit_layer $x0 $y0]
    if {![dict exists $worst $limit_layer] || $ratio > [lindex [dict get $worst $limit_layer] 0]} {
      dict set worst $limit_layer [list $ratio $density $limit $unit $place]
    }
    if {$ratio > 1.0} {
      lappend over [format "%s: %.3f %s against %.3f" $place $density $unit $limit]
    }
  }
  close $file

  # Segments inside cell and macro pins are no straps. Where most segments match nothing, the file
  # belongs to another layout.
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
