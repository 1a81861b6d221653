source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] check_layout.tcl]

set def_file $::env(REACH_DEF)
set units {u_ahb u_control u_directory u_completion u_output}
for {set link 0} {$link < $link_count} {incr link} {
  lappend units "g_link\[$link\].u_ingress" "g_link\[$link\].u_bank_port"
}
lappend units others

proc plain {object} {
  string map {\\ {}} [$object getName]
}

proc unit_of {name} {
  if {[regexp {^(g_link\[[0-9]+\]\.u_(ingress|bank_port))\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit] && $unit in $::units} {
    return $unit
  }
  return others
}

proc centre {inst} {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

if {![file readable $def_file]} {
  result 0 "$def_file can't be read"
  puts "check_spare_reach: $failures checks failed"
  exit 1
}
foreach lib $lib_files {
  read_liberty $lib
}
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]

# group centres, from the bounds of each group's cells
set bounds {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  if {[dict exists $bounds $group]} {
    lassign [dict get $bounds $group] gx0 gy0 gx1 gy1
    set x0 [expr {min($x0, $gx0)}]
    set y0 [expr {min($y0, $gy0)}]
    set x1 [expr {max($x1, $gx1)}]
    set y1 [expr {max($y1, $gy1)}]
  }
  dict set bounds $group [list $x0 $y0 $x1 $y1]
}
set centres [dict map {group box} $bounds {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}]

# registers to their nearest group
set worst {}
set counts {}
set count 0
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr count
  set name [plain $inst]
  lassign [centre $inst] x y
  set nearest {}
  set distance 1e12
  dict for {group point} $centres {
    set candidate [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$candidate < $distance} {
      set distance $candidate
      set nearest $group
    }
  }
  set unit [unit_of $name]
  dict incr counts $unit
  if {![dict exists $worst $unit] || $distance > [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $distance $name $nearest]
  }
}

puts [format "      %d spare groups and %d registers (spare flip-flops excluded) in %s, reach %.1f um" \
  [dict size $centres] $count $def_file $spare_reach]
result [expr {[dict size $centres] > 0}] "$def_file holds spare groups"
result [expr {$count > 0}] "$def_file holds registers"
if {[dict size $centres] == 0 || $count == 0} {
  puts "check_spare_reach: $failures checks failed"
  exit 1
}

set block_worst {-1 {} {}}
foreach unit $units {
  if {![dict exists $worst $unit]} {
    result 0 [format "%-26s no registers" $unit]
    continue
  }
  lassign [dict get $worst $unit] distance name group
  result [expr {$distance <= $spare_reach}] [format "%-26s %6d registers, largest %6.1f um, %s to %s" $unit \
    [dict get $counts $unit] $distance $name $group]
  if {$distance > [lindex $block_worst 0]} {
    set block_worst [dict get $worst $unit]
  }
}
lassign $block_worst distance name group
result [expr {$distance <= $spare_reach}] [format "every register within %.1f um of a spare group's centre: worst\
  %.1f um, %s to %s" $spare_reach $distance $name $group]

if {$failures} {
  puts "check_spare_reach: $failures checks failed"
  exit 1
}
puts "check_spare_reach: all checks passed"
