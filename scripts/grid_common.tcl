set bin_size 25.0
set tolerance 0.005
set via_reach 10.0

# per layer of the technology LEF: DCCURRENTDENSITY AVERAGE (mA per um of width, or per cut) and RESISTANCE
# (ohms per square, or per cut)
proc read_layer_values {lef_file} {
  set limits {}
  set ohms {}
  set file [open $lef_file]
  set layer ""
  foreach line [split [read $file] \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
      dict set limits $layer $value
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set ohms $layer $value
    }
  }
  close $file
  if {[dict size $limits] == 0} {
    error "no DCCURRENTDENSITY in $lef_file"
  }
  return [list $limits $ohms]
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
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
  set tech [ord::get_db_tech]
  foreach {lower upper} [list $first $second $second $first] {
    set above [[$tech findLayer $lower] getUpperLayer]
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

# Judges every segment of a current file of a net against its share of the limits. The worst segment of
# each limit layer goes into ::worst (ratio, density, limit, unit, place, mA, width or cuts) and every segment
# over its limit into ::over. Returns the counts of the file.
proc judge_currents {current_file net limits power_scale limit_share} {
  set net_name [$net getName]
  index_net $net
  set file [open $current_file]
  gets $file header
  if {![string match "Node0 Layer,*Current" [string trim $header]]} {
    close $file
    error "$current_file does not start with the solver's header"
  }
  set segments 0
  set judged 0
  set off_grid 0
  set off_layers {}
  set lost_vias {}
  set unlimited {}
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
          if {$along >= $across && [inside $middle_x $middle_y $box $::tolerance]} {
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
      set size $width
      set density [expr {$milliamps / $width}]
      set unit mA/um
    } else {
      # A via's nodes can lie some microns from it, so the nearest via of the right cut layer is taken,
      # and of equally near ones the one with fewest cuts. A segment with no via within reach counts as a
      # single cut. Both can only overstate the density.
      set cut_layer [cut_between $layer0 $layer1]
      set cuts 0
      set nearest $::via_reach
      set key $cut_layer,[bin_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      if {[dict exists $::vias $key]} {
        foreach entry [dict get $::vias $key] {
          lassign $entry box count
          set distance [expr {min([box_distance $x0 $y0 $box], [box_distance $x1 $y1 $box])}]
          if {$distance < $nearest - $::tolerance || (abs($distance - $nearest) <= $::tolerance && $count < $cuts)} {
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
      set size $cuts
      set density [expr {$milliamps / $cuts}]
      set unit mA/cut
    }

    incr judged
    if {![dict exists $limits $limit_layer]} {
      if {$limit_layer ni $unlimited} {
        lappend unlimited $limit_layer
      }
      continue
    }
    set limit [expr {$limit_share * [dict get $limits $limit_layer]}]
    set ratio [expr {$density / $limit}]
    set place [format "%s %s (%s, %s)" $net_name $limit_layer $x0 $y0]
    if {![dict exists $::worst $limit_layer] || $ratio > [lindex [dict get $::worst $limit_layer] 0]} {
      dict set ::worst $limit_layer [list $ratio $density $limit $unit $place $milliamps $size]
    }
    if {$ratio > 1.0} {
      lappend ::over [format "%s: %.3f %s against %.3f" $place $density $unit $limit]
    }
  }
  close $file
  return [dict create segments $segments judged $judged off_grid $off_grid off_layers $off_layers \
    lost_vias $lost_vias unlimited $unlimited]
}
