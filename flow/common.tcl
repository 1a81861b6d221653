source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set_thread_count $thread_count

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc read_libraries {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

proc open_stage {previous} {
  read_libraries
  read_db $::results_dir/$previous.odb
  read_constraints
  read_wire_values
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# An SDC line that matches nothing is only a warning in the timer, so every warning while reading stops
# the stage here.
proc read_constraints {{sdc_file ""}} {
  if {$sdc_file eq ""} {
    set sdc_file $::env(SDC_FILE)
  }
  with_output_to_variable sdc_log { read_sdc $sdc_file }
  puts $sdc_log
  set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $sdc_log]
  if {$warnings > 0} {
    error "$warnings warnings while reading $sdc_file"
  }
}

proc check_constrained {} {
  with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  puts $setup_log

  # The spare flip-flops' clock pins are tied low, so they may be the only unclocked register pins.
  set spares [regexp -all -line {^\s+spare_[^/\s]+/CLK$} $setup_log]
  set header [format "Warning: There are %d unclocked register/latch pins." $spares]
  set rest [regsub -all -line {^\s+spare_[^/\s]+/CLK$} $setup_log {}]
  if {$spares > 0} {
    set rest [string map [list $header {}] $rest]
  }
  if {[string trim $rest] ne ""} {
    error "timing constraints are incomplete"
  }
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [plain_name $inst] $inst
    }
  }
  return $macros
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc boxes_overlap {first second {margin 0.0}} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [box_microns [$block getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros [macro_instances]
  dict for {name inst} $macros {
    set box [box_microns [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set column [expr {($x0 - $core_x0) / $site_width}]
    set row [expr {($y0 - $core_y0) / $row_height}]
    if {abs($column - round($column)) > 1e-6 || abs($row - round($row)) > 1e-6} {
      lappend faults "$name is off the placement grid"
    }
    dict for {other other_inst} $macros {
      if {$other ne $name && [boxes_overlap $box [box_microns [$other_inst getBBox]] $::macro_halo]} {
        lappend faults "$name and $other are closer than the halo"
      }
    }
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro placement faults"
  }
}

proc check_supplies {stage} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend floating "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    puts "unconnected supply pins: [lrange $floating 0 19]"
    error "[llength $floating] supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning -error_file $::reports_dir/grid_$net.rpt
    } else {
      check_power_grid -net $net -error_file $::reports_dir/grid_$net.rpt
    }
  }
}

# TopMetal1 pairs sit on steps of a twentieth of the die width, so every chip tap at (2k+1)/10 of the
# width lands on one, with one more pair near each end of the core.
proc top_strap_centres {} {
  set die [box_microns [[ord::get_db_block] getDieArea]]
  set core [box_microns [[ord::get_db_block] getCoreArea]]
  set step [expr {([lindex $die 2] - [lindex $die 0]) / $::top_strap_sets}]
  set centres [list [expr {[lindex $core 0] + $::top_strap_edge_inset}]]
  for {set index 1} {$index < $::top_strap_sets} {incr index} {
    lappend centres [expr {[lindex $die 0] + $index * $step}]
  }
  lappend centres [expr {[lindex $core 2] - $::top_strap_edge_inset}]
  return $centres
}
