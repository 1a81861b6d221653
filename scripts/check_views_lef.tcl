source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] check_layout.tcl]

set lef_file $::env(LEF_FILE)
set supply_layer TopMetal1
set supply_offset 7.0
set supply_size {10.0 20.0}
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

read_db $::env(DESIGN_DB)
read_lef $lef_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$tech getDbUnitsPerMicron]

proc listed {names} {
  expr {[llength $names] ? ": [join [lrange $names 0 9] {, }]" : ""}
}

proc plain {object} {
  string map {\\ {}} [$object getName]
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  result 0 "$lef_file has no macro $design"
  puts "check_views_lef: $failures checks failed"
  exit 1
}

# outline
lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
result [expr {abs($width - ($die_x1 - $die_x0)) < 0.001 && abs($height - ($die_y1 - $die_y0)) < 0.001 &&
  [$master getType] eq "BLOCK"}] [format "%s is a block of %.2f x %.2f um, the die" $design $width $height]

# signal pins against the ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [plain $bterm] $bterm
  }
}
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set pins [plain $mterm] $mterm
  }
}
set file [open $lef_file]
set statements [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} [read $file]]
close $file
set counts {}
foreach {match name} $statements {
  dict incr counts $name
}
set missing [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
set extra [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]
set repeated [lmap {name count} $counts { if {$count == 1} continue; set name }]
result [expr {[dict size $pins] == [dict size $ports]}] "[dict size $pins] signal pins for [dict size $ports] ports"
result [expr {[llength $missing] == 0}] "every port has a pin[expr {[llength $missing] ? ", missing[listed $missing]" : ""}]"
result [expr {[llength $extra] == 0}] "every pin is a port[expr {[llength $extra] ? ", extra[listed $extra]" : ""}]"
result [expr {[llength $repeated] == 0}] "each pin once[listed $repeated]"

proc mterm_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend shapes [list {*}[box $geometry] [[$geometry getTechLayer] getName]]
    }
  }
  return $shapes
}

# edges and layers of the specification's pin table
proc expected_side {name} {
  if {[regexp {^link_} $name]} {
    return {north TopMetal1}
  } elseif {$name eq "core_clk"} {
    return {north Metal4}
  } elseif {[regexp {^out_} $name]} {
    return {south Metal4}
  }
  return {west Metal3}
}

set moved {}
set wrong_side {}
set wrong_direction {}
dict for {name mterm} $pins {
  if {![dict exists $ports $name]} {
    continue
  }
  set bterm [dict get $ports $name]
  set shapes [mterm_shapes $mterm]
  if {[lsort $shapes] ne [lsort [pin_shapes $bterm]]} {
    lappend moved $name
  }
  lassign [expected_side $name] edge layer
  if {[llength $shapes] != 1 || $edge ni [pin_edges [lindex $shapes 0]] || [lindex $shapes 0 4] ne $layer} {
    lappend wrong_side "$name ([join [lsort -unique [concat {*}[lmap shape $shapes { pin_edges $shape }]]] /])"
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend wrong_direction $name
  }
}
result [expr {[llength $moved] == 0}] "pins on the layer and shape placed in the design[listed $moved]"
result [expr {[llength $wrong_side] == 0}] "pins on their edge and layer: links north on TopMetal1, core_clk north and\
  beats south on Metal4, the rest west on Metal3[listed $wrong_side]"
result [expr {[llength $wrong_direction] == 0}] "pin directions as the ports[listed $wrong_direction]"

# antenna data for the chip's router
set no_gate {}
set no_diffusion {}
dict for {name mterm} $pins {
  if {![dict exists $ports $name]} {
    continue
  }
  set net [[dict get $ports $name] getNet]
  set gates 0
  if {$net ne "NULL" && [$mterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set model [[$iterm getMTerm] getDefaultAntennaModel]
      if {$model ne "NULL" && [llength [$model getGateArea]]} {
        incr gates
      }
    }
  }
  set model [$mterm getDefaultAntennaModel]
  if {$gates && ($model eq "NULL" || [llength [$model getGateArea]] == 0)} {
    lappend no_gate $name
  }
  if {[$mterm getIoType] eq "OUTPUT" && [llength [$mterm getDiffArea]] == 0} {
    lappend no_diffusion $name
  }
}
result [expr {[llength $no_gate] == 0}] "every input that reaches a gate gives its gate area[listed $no_gate]"
result [expr {[llength $no_diffusion] == 0}] "every output gives its diffusion area[listed $no_diffusion]"

# supply pins
set die_width [expr {$die_x1 - $die_x0}]
set middle [expr {($die_y0 + $die_y1) / 2}]
foreach {net_name offset} [list VDD -$supply_offset VSS $supply_offset] {
  set mterm [$master findMTerm $net_name]
  set found 0
  set shapes {}
  if {$mterm ne "NULL"} {
    set shapes [mterm_shapes $mterm]
  }
  for {set tap 0} {$tap < $supply_taps} {incr tap} {
    set target [expr {$die_x0 + (2 * $tap + 1) * $die_width / (2 * $supply_taps) + $offset}]
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1 layer
      if {$layer eq $supply_layer && abs(($x0 + $x1) / 2 - $target) < 1.0 && abs(($y0 + $y1) / 2 - $middle) < 1.0 &&
          abs($x1 - $x0 - [lindex $supply_size 0]) < 0.01 && abs($y1 - $y0 - [lindex $supply_size 1]) < 0.01} {
        incr found
        break
      }
    }
  }
  set kind [expr {$mterm eq "NULL" ? "none" : [$mterm getSigType]}]
  result [expr {$found == $supply_taps && [llength $shapes] == $supply_taps && $kind eq [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]}] \
    "$net_name has $found of $supply_taps $supply_layer pins of [join $supply_size { x }] um under the chip taps,\
    [llength $shapes] shapes, use $kind"
}

# obstructions
set obstructions {}
foreach shape [$master getObstructions] {
  dict lappend obstructions [[$shape getTechLayer] getName] [box $shape]
}
set absent [lmap layer $obstruction_layers { if {[dict exists $obstructions $layer]} continue; set layer }]
set above [lmap layer [dict keys $obstructions] { if {$layer in $obstruction_layers} continue; set layer }]
result [expr {[llength $absent] == 0 && [llength $above] == 0}] \
  "obstructions on [join $obstruction_layers {, }] and nothing else[listed [concat $absent $above]]"

# A pin is reachable where no obstruction on its layer comes within that layer's spacing of it.
set blocked {}
foreach mterm [$master getMTerms] {
  foreach shape [mterm_shapes $mterm] {
    lassign $shape x0 y0 x1 y1 layer
    if {![dict exists $obstructions $layer]} {
      continue
    }
    set spacing [microns [[$tech findLayer $layer] getSpacing]]
    foreach obstruction [dict get $obstructions $layer] {
      lassign $obstruction ox0 oy0 ox1 oy1
      if {$ox0 < $x1 + $spacing - 0.0005 && $ox1 > $x0 - $spacing + 0.0005 &&
          $oy0 < $y1 + $spacing - 0.0005 && $oy1 > $y0 - $spacing + 0.0005} {
        lappend blocked "[plain $mterm] on $layer"
        break
      }
    }
  }
}
set blocked [lsort -unique $blocked]
result [expr {[llength $blocked] == 0}] "pins clear of obstructions by their layer's spacing[listed $blocked]"

if {$failures} {
  puts "check_views_lef: $failures checks failed"
  exit 1
}
puts "check_views_lef: all checks passed"
exit 0
