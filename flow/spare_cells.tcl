# Spare cells for changes on metal layers alone. Each group is placed legal and fixed after global
# placement, with dont_touch, so that repair, resizing and buffer removal leave it alone. Every input is
# tied low and every output stays open. The spare flip-flops' clock pins are tied as well, because on the
# register tree their scattered sinks made it 0.13 ns deeper and drew clock power (run r34). Their tied
# reset holds them at zero.

set block [ord::get_db_block]
set db [ord::get_db]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# logic band between the bank rows
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst [$block getInsts] {
  if {![regexp $bank_pattern [plain_name $inst]]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {$y0 > $centre_y} {
    set band_y1 [expr {min($band_y1, $y0 - $macro_halo)}]
  } else {
    set band_y0 [expr {max($band_y0, $y1 + $macro_halo)}]
  }
}
puts [format "logic band y %.1f to %.1f um" $band_y0 $band_y1]

# row segments, by row height step
set row_segments {}
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x0 y0 x1 y1
  dict lappend row_segments [format %.3f $y0] [list $x0 $x1 [$row getOrient]]
}
set row_ys [lsort -real [dict keys $row_segments]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc row_segment {y x0 x1} {
  set key [format %.3f $y]
  if {![dict exists $::row_segments $key]} {
    return {}
  }
  foreach segment [dict get $::row_segments $key] {
    lassign $segment seg_x0 seg_x1 orient
    if {$x0 >= $seg_x0 - 1e-6 && $x1 <= $seg_x1 + 1e-6} {
      return $segment
    }
  }
  return {}
}

# cells of one group, in two rows
set group_masters {}
foreach {name count} $spare_group_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the library"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend group_masters $master
  }
}
set tie_master [$db findMaster $spare_tie_cell]
set tie_inputs 0
foreach master $group_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr tie_inputs
    }
  }
}
set tie_count [expr {($tie_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set k 0} {$k < $tie_count} {incr k} {
  lappend group_masters $tie_master
}

set group_width 0.0
set group_area 0.0
foreach master $group_masters {
  set width [microns [$master getWidth]]
  set group_width [expr {$group_width + $width}]
  set group_area [expr {$group_area + $width * $row_height}]
}
set row_limit [expr {ceil($group_width / 2 / $site_width) * $site_width}]
set layout {}
set row 0
set x 0.0
foreach master $group_masters {
  set width [microns [$master getWidth]]
  if {$row == 0 && $x + $width > $row_limit} {
    set row 1
    set x 0.0
  }
  lappend layout [list $master $row $x]
  set x [expr {$x + $width}]
}
set block_width [expr {max($row_limit, $x)}]

# Takes the nearest free two-row spot to a point, on rows whose segments hold the whole group. Rows in the
# channels between the banks count too, since registers stand there.
set taken {}
proc find_spot {x y} {
  global row_ys row_height site_width block_width taken core_x0
  set best {}
  set best_cost 1e12
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + $row_height - $y)}]
    if {$dy >= $best_cost} {
      continue
    }
    foreach shift {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8 -12 12 -16 16} {
      set left [expr {$core_x0 + round(($x - $block_width / 2 - $core_x0) / $site_width) * $site_width + $shift * 10.0}]
      set left [expr {$core_x0 + round(($left - $core_x0) / $site_width) * $site_width}]
      set right [expr {$left + $block_width}]
      set cost [expr {$dy + abs($left + $block_width / 2 - $x)}]
      if {$cost >= $best_cost} {
        continue
      }
      if {[row_segment $row_y $left $right] eq {} || [row_segment [expr {$row_y + $row_height}] $left $right] eq {}} {
        continue
      }
      set clear 1
      foreach box $taken {
        lassign $box tx0 ty0 tx1 ty1
        if {$left < $tx1 + $site_width && $right > $tx0 - $site_width && $row_y < $ty1 && $row_y + 2 * $row_height > $ty0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $left $row_y]
        set best_cost $cost
      }
    }
  }
  return $best
}

# register centres
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lappend registers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [plain_name $inst]]
  }
}

# group sites
# Each listed unit gets a group at the centre of its registers, the band gets a staggered grid whose
# points lie within the reach of every spot, and any register still beyond the reach gets a group of its own.
set sites {}
foreach pattern $spare_unit_patterns {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach register $registers {
    if {[string match $pattern [lindex $register 2]]} {
      set sum_x [expr {$sum_x + [lindex $register 0]}]
      set sum_y [expr {$sum_y + [lindex $register 1]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers match the spare cell unit $pattern"
  }
  lappend sites [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $pattern]
}

# The outer rows stand close to the band's edges, where the bank ports' registers line the macros. With
# rows h apart and points 2a apart along each, offset by a from row to row, a point is at most
# (a^2 + h^2) / 2h from the nearest group.
set band_height [expr {$band_y1 - $band_y0 - 2 * $spare_grid_inset}]
set grid_rows [expr {int(ceil($band_height / (1.4 * $spare_place_reach))) + 1}]
set step_y [expr {$band_height / ($grid_rows - 1)}]
set half_x [expr {min(sqrt(2 * $spare_place_reach * $step_y - $step_y ** 2), sqrt($spare_place_reach ** 2 - $spare_grid_inset ** 2))}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / (2 * $half_x)))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
for {set r 0} {$r < $grid_rows} {incr r} {
  set y [expr {$band_y0 + $spare_grid_inset + $r * $step_y}]
  set offset [expr {($r % 2) ? 0.0 : 0.5}]
  for {set c 0} {$c < $columns + ($r % 2)} {incr c} {
    set x [expr {$core_x0 + ($c + $offset) * $step_x}]
    set x [expr {min(max($x, $core_x0 + $spare_grid_inset), $core_x1 - $spare_grid_inset)}]
    lappend sites [list $x $y grid]
  }
}
puts [format "spare grid: %d rows %.1f um apart, points %.1f um apart" $grid_rows $step_y $step_x]

set groups {}
proc add_group {x y reason} {
  global groups taken block_width row_height
  set spot [find_spot $x $y]
  if {$spot eq {}} {
    error [format "no free spot for a spare group near %.1f %.1f" $x $y]
  }
  lassign $spot left row_y
  lappend taken [list $left $row_y [expr {$left + $block_width}] [expr {$row_y + 2 * $row_height}]]
  lappend groups [list $left $row_y $reason]
}
foreach site $sites {
  add_group {*}$site
}

proc group_centre {group} {
  lassign $group left row_y
  list [expr {$left + $::block_width / 2}] [expr {$row_y + $::row_height}]
}

set nearest {}
foreach register $registers {
  lappend nearest 1e12
}
set measured 0
proc update_nearest {} {
  global nearest registers groups measured
  set updated {}
  foreach register $registers distance $nearest {
    lassign $register x y
    for {set g $measured} {$g < [llength $groups]} {incr g} {
      lassign [group_centre [lindex $groups $g]] gx gy
      set distance [expr {min($distance, hypot($x - $gx, $y - $gy))}]
    }
    lappend updated $distance
  }
  set nearest $updated
  set measured [llength $groups]
}
update_nearest
while {1} {
  set far_index -1
  set far 0.0
  set index 0
  foreach distance $nearest {
    if {$distance > $far} {
      set far $distance
      set far_index $index
    }
    incr index
  }
  if {$far <= $spare_place_reach} {
    break
  }
  lassign [lindex $registers $far_index] x y name
  add_group $x $y "reach of $name"
  update_nearest
}

# groups in order along the band
set groups [lsort -real -index 1 [lsort -real -index 0 $groups]]
set spare_area [expr {[llength $groups] * $group_area}]
set share [expr {$spare_area / $cell_area_estimate}]
puts [format "spare cells: %d groups of %d cells, %.0f um2, %.2f%% of the planned %.0f um2 of cells, registers within %.1f um" \
  [llength $groups] [llength $group_masters] $spare_area [expr {100 * $share}] $cell_area_estimate [tcl::mathfunc::max {*}$nearest]]
lassign $spare_area_share share_min share_max
if {$share < $share_min || $share > $share_max} {
  error [format "spare cells take %.2f%% of the cell area, outside %.1f%% to %.1f%%" \
    [expr {100 * $share}] [expr {100 * $share_min}] [expr {100 * $share_max}]]
}

# a spare cell fixed in its row, with the row's orientation
proc place_spare {master name left row_y offset} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [lindex [row_segment $row_y $left [expr {$left + $::block_width}]] 2]
  $inst setLocation [dbu [expr {$left + $offset}]] [dbu $row_y]
  $inst setPlacementStatus FIRM
  lappend ::spare_insts $inst
  return $inst
}

# instances, ties and connections
set spare_insts {}
set spare_nets {}
set index 0
set group_lines {}
foreach group $groups {
  lassign $group left row_y reason
  set group_name [format "g%02d" $index]
  set ties {}
  set tie_loads 0
  set counts {}
  foreach item $layout {
    lassign $item master row offset
    if {$master eq $tie_master} {
      continue
    }
    set short [string map {sg13g2_ {}} [$master getName]]
    dict incr counts $short
    set name [format "spare_%s_%s_%d" $group_name $short [expr {[dict get $counts $short] - 1}]]
    set inst [place_spare $master $name $left [expr {$row_y + $row * $row_height}] $offset]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$tie_loads % $spare_tie_fanout == 0} {
        set net [odb::dbNet_create $block [format "spare_%s_tie_%d" $group_name [llength $ties]]]
        lappend ties $net
        lappend spare_nets $net
      }
      [$inst findITerm [$mterm getName]] connect [lindex $ties end]
      incr tie_loads
    }
  }
  set tie_index 0
  foreach item $layout {
    lassign $item master row offset
    if {$master ne $tie_master} {
      continue
    }
    set name [format "spare_%s_tielo_%d" $group_name $tie_index]
    set inst [place_spare $master $name $left [expr {$row_y + $row * $row_height}] $offset]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        [$inst findITerm [$mterm getName]] connect [lindex $ties $tie_index]
      }
    }
    incr tie_index
  }
  if {$tie_index != [llength $ties]} {
    error "group $group_name has [llength $ties] tie nets for $tie_index tie cells"
  }
  lappend group_lines [format "%s %.2f %.2f %s" $group_name $left $row_y $reason]
  incr index
}
global_connect

# kept out of repair
# The database refuses connections to dont_touch cells and nets, so the mark comes once all are made.
foreach object [concat $spare_insts $spare_nets] {
  $object setDoNotTouch 1
}

# placed spare cells, for the hand-off list to compare against
set file [open $reports_dir/spare_cells.rpt w]
puts $file [format "# %d groups, %.0f um2, registers within %.1f um of a group" \
  [llength $groups] $spare_area [tcl::mathfunc::max {*}$nearest]]
foreach line $group_lines {
  puts $file "group $line"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_insts] {
  lassign [$inst getLocation] x y
  puts $file [format "cell %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y] [$inst getOrient]]
}
close $file
