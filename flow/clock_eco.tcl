source [file join [file dirname [info script]] corners.tcl]

open_corners 15_fill
set block [ord::get_db_block]

# rising core_clk edge at a clock pin at the slow corner, midway between early and late
proc rise_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc is_macro {pin} {
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

proc driver_of {pin} {
  get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}

# clock input of a leaf driver: the buffer input, or the clock pin of a clock gate
proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no clock input"
}

# leaf drivers of core_clk by the sinks that they drive, registers and macros apart
proc clock_leaves {} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set driver [get_full_name [get_cells -of_objects [driver_of $pin]]]
    if {[is_macro $pin]} {
      dict lappend macros $driver $pin
    } else {
      dict lappend registers $driver $pin
    }
  }
  list $registers $macros
}

proc span {pins} {
  set times [lmap pin $pins { rise_arrival $pin }]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc register_arrivals {leaves} {
  set times {}
  dict for {leaf pins} $leaves {
    foreach pin $pins {
      lappend times [rise_arrival $pin]
    }
  }
  return $times
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The same drive family one size up or down, or nothing past the end.
proc next_size {master step} {
  if {![regexp {^(.*_(buf|inv))_([0-9]+)$} $master -> family kind size]} {
    return ""
  }
  set index [expr {[lsearch -exact $::drive_sizes $size] + $step}]
  if {$index < 0 || $index >= [llength $::drive_sizes]} {
    return ""
  }
  return ${family}_[lindex $::drive_sizes $index]
}

proc master_of {cell} {
  get_name [get_lib_cells -of_objects $cell]
}

# data and output pins of the sink cells, whose slack a clock change moves
proc guard_pins {sinks} {
  set pins {}
  foreach sink $sinks {
    foreach pin [get_pins -of_objects [$sink instance]] {
      if {![get_property $pin is_register_clock] && [get_full_name $pin] ne [get_full_name $sink]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc slacks {pins} {
  lmap pin $pins { list [get_property $pin slack_max] [get_property $pin slack_min] }
}

proc guards_hold {pins before} {
  foreach pin $pins old $before {
    lassign $old old_setup old_hold
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $old_setup] && $setup < min($old_setup, $::setup_guard) - 1e-4} {
      return 0
    }
    if {[string is double -strict $old_hold] && $hold < min($old_hold, $::hold_guard) - 1e-4} {
      return 0
    }
  }
  return 1
}

proc slew_holds {sinks} {
  foreach sink $sinks {
    set limit [expr {[is_macro $sink] ? $::macro_slew_limit : $::clock_slew_limit}]
    if {[get_property $sink slew_max] > $limit} {
      return 0
    }
  }
  return 1
}

set changes {}
set inserted 0

# Early leaves are delayed, by a smaller leaf driver, by a cell ahead of it, or both. Each trial is timed
# with the extracted wires of the untouched nets, and the trial that reaches the floor with the least
# delay is kept. Short of the floor, the latest trial that keeps the ceiling is kept.
proc delay_leaf {leaf sinks floor ceiling} {
  set cell [get_cells $leaf]
  set original [master_of $cell]
  set masters [list $original]
  foreach step {1 2} {
    set smaller [next_size [lindex $masters end] -1]
    if {$smaller ne ""} {
      lappend masters $smaller
    }
  }
  set pins [guard_pins $sinks]
  set before [slacks $pins]
  lassign [span $sinks] start_min start_max

  set trials {}
  foreach master [lrange $masters 1 end] {
    replace_cell $cell $master
    lappend trials [list $master "" {*}[span $sinks]]
  }
  replace_cell $cell $original
  set best [pick_trial $trials $floor $ceiling $start_min $pins $before $sinks $cell]
  if {$best ne "" && [lindex $best 2] >= $floor} {
    return [commit_trial $leaf $cell $original $best ""]
  }

  set name clock_eco_$::inserted
  set buffer [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [clock_input $cell] \
    -buffer_name $name -net_name $name]
  set inserted_trials {}
  foreach delay_cell $::delay_cells {
    replace_cell $buffer $delay_cell
    foreach master $masters {
      replace_cell $cell $master
      lappend inserted_trials [list $master $delay_cell {*}[span $sinks]]
    }
  }
  replace_cell $cell $original
  set inserted_best [pick_trial $inserted_trials $floor $ceiling $start_min $pins $before $sinks $cell $buffer]
  if {$inserted_best ne "" && ($best eq "" || [lindex $inserted_best 2] > [lindex $best 2])} {
    incr ::inserted
    return [commit_trial $leaf $cell $original $inserted_best $buffer]
  }
  remove_buffers $buffer
  if {$best eq ""} {
    return ""
  }
  commit_trial $leaf $cell $original $best ""
}

# Trials in order of preference, the first one that keeps the slack and slew guards.
proc pick_trial {trials floor ceiling start_min pins before sinks cell {buffer ""}} {
  set reaching {}
  set short {}
  foreach trial $trials {
    lassign $trial master delay_cell least most
    if {$most > $ceiling || $least <= $start_min + 0.002} {
      continue
    }
    if {$least >= $floor} {
      lappend reaching $trial
    } else {
      lappend short $trial
    }
  }
  set original [master_of $cell]
  set original_delay [expr {$buffer ne "" ? [master_of $buffer] : ""}]
  foreach trial [concat [lsort -real -index 2 $reaching] [lsort -real -decreasing -index 2 $short]] {
    lassign $trial master delay_cell
    replace_cell $cell $master
    if {$delay_cell ne ""} {
      replace_cell $buffer $delay_cell
    }
    set good [expr {[slew_holds $sinks] && [guards_hold $pins $before]}]
    replace_cell $cell $original
    if {$buffer ne "" && $original_delay ne ""} {
      replace_cell $buffer $original_delay
    }
    if {$good} {
      return $trial
    }
  }
  return ""
}

proc commit_trial {leaf cell original trial buffer} {
  lassign $trial master delay_cell least most
  replace_cell $cell $master
  if {$delay_cell ne ""} {
    replace_cell $buffer $delay_cell
  }
  set entry [format "%s %s -> %s" $leaf $original $master]
  if {$delay_cell ne ""} {
    append entry " after $delay_cell [get_full_name $buffer]"
  }
  lappend ::changes "$entry, [format {%.3f to %.3f ns} $least $most]"
  return $trial
}

# Resizings that can make a late leaf earlier, in the order they are tried: the leaf driver one size
# down, since a smaller driver loads a long input wire less, then the leaf driver and up to three cells
# above it one size up, while the cell above has other sizes. A cell without that size gets "".
proc speed_trials {leaf} {
  set cell [get_cells $leaf]
  set candidates [list $cell]
  while {[llength $candidates] < 4} {
    set parent [driver_of [clock_input $cell]]
    if {$parent eq "" || [next_size [master_of [get_cells -of_objects $parent]] 0] eq ""} {
      break
    }
    set cell [get_cells -of_objects $parent]
    lappend candidates $cell
  }
  set trials [list [list [lindex $candidates 0] [next_size [master_of [lindex $candidates 0]] -1]]]
  foreach candidate $candidates {
    lappend trials [list $candidate [next_size [master_of $candidate] 1]]
  }
  return $trials
}

# macro clock pins below a cell of the sram branch, which holds buffers and macros alone
proc macro_branch_sinks {cell} {
  set sinks {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[is_macro $load]} {
        lappend sinks $load
      } elseif {[get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] is_buffer]} {
        lappend sinks {*}[macro_branch_sinks [get_cells -of_objects $load]]
      } else {
        error "the sram branch reaches [get_full_name $load], which is neither a buffer nor a macro"
      }
    }
  }
  return $sinks
}

# Late macros get a larger driver, at their leaf or further up the sram branch, as late register leaves
# do (the tree builder can leave one macro 0.06 ns later than the rest, and routing adds as much). A trial
# is kept if it makes the leaf's macros earlier and takes no macro below it past the earliest arrival.
proc speed_macro_leaf {leaf leaf_pins earliest} {
  foreach trial [speed_trials $leaf] {
    lassign $trial candidate master
    if {$master eq ""} {
      continue
    }
    set original [master_of $candidate]
    set sinks [macro_branch_sinks $candidate]
    set pins [guard_pins $sinks]
    set before [slacks $pins]
    lassign [span $leaf_pins] start_min start_max
    replace_cell $candidate $master
    lassign [span $leaf_pins] least most
    lassign [span $sinks] branch_min
    if {$most < $start_max - 0.005 && $branch_min >= $earliest && [slew_holds $sinks] \
        && [guards_hold $pins $before]} {
      lappend ::changes [format "%s %s -> %s, macro leaf %s %.3f to %.3f ns" [get_full_name $candidate] \
        $original $master $leaf $least $most]
      return 1
    }
    replace_cell $candidate $original
  }
  return 0
}

# clock pins below a cell of the tree
proc subtree_sinks {cell} {
  set sinks {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_property $load is_register_clock]} {
        lappend sinks $load
      } else {
        lappend sinks {*}[subtree_sinks [get_cells -of_objects $load]]
      }
    }
  }
  return $sinks
}

# Late leaves get a larger driver, at the leaf or further up while the whole branch is late. A trial is
# kept if it makes the leaf earlier and pulls no register of the branch below the floor.
proc speed_leaf {leaf leaf_sinks floor} {
  foreach trial [speed_trials $leaf] {
    lassign $trial candidate master
    if {$master eq ""} {
      continue
    }
    set original [master_of $candidate]
    set sinks {}
    foreach sink [subtree_sinks $candidate] {
      if {![is_macro $sink]} {
        lappend sinks $sink
      }
    }
    lassign [span $leaf_sinks] start_min start_max
    lassign [span $sinks] branch_min
    set pins [guard_pins $sinks]
    set before [slacks $pins]
    replace_cell $candidate $master
    lassign [span $leaf_sinks] least most
    lassign [span $sinks] new_branch_min
    if {$most < $start_max - 0.005 && ($new_branch_min >= $floor || $new_branch_min >= $branch_min - 0.003) \
        && [slew_holds $sinks] && [guards_hold $pins $before]} {
      lappend ::changes [format "%s %s -> %s, leaf %s %.3f to %.3f ns" [get_full_name $candidate] $original \
        $master $leaf $least $most]
      return 1
    }
    replace_cell $candidate $original
  }
  return 0
}

proc clock_summary {label register_leaves macro_leaves} {
  set times [register_arrivals $register_leaves]
  set mean [mean $times]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set lines [list [format "%-14s registers %d  %.3f to %.3f ns  skew %.3f ns  mean %.3f ns" $label \
    [llength $times] $least $most [expr {$most - $least}] $mean]]
  dict for {leaf pins} $macro_leaves {
    foreach pin $pins {
      if {[get_name [$pin port]] eq "A_CLK"} {
        set arrival [rise_arrival $pin]
        lappend lines [format "%-14s %-22s arrival %.3f ns  advance %.3f ns" $label \
          [get_full_name [$pin instance]] $arrival [expr {$mean - $arrival}]]
      }
    }
  }
  set file [open $::reports_dir/clock_eco.rpt a]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  return [list $least $most $mean]
}

# before
file delete $reports_dir/clock_eco.rpt
read_routed_parasitics clock_eco
lassign [clock_leaves] register_leaves macro_leaves
clock_summary before $register_leaves $macro_leaves
report_corners clock_eco_before

# a routed result with the register skew and every SRAM advance inside their bounds
proc clock_settled {summary macro_leaves} {
  lassign $summary least most mean
  if {$most - $least > $::skew_settled} {
    return 0
  }
  lassign $::macro_advance_window advance_min advance_max
  dict for {leaf pins} $macro_leaves {
    foreach pin $pins {
      set advance [expr {$mean - [rise_arrival $pin]}]
      if {$advance < $advance_min || $advance > $advance_max} {
        return 0
      }
    }
  }
  return 1
}

# Routing moves the leaves again, so each round measures the routed result before its edits, and the
# rounds stop at the first routed result that has settled.
set logged 0
file delete $reports_dir/clock_eco_changes.rpt
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    read_routed_parasitics clock_eco
    if {[clock_settled [clock_summary "routed [expr {$round - 1}]" $register_leaves $macro_leaves] $macro_leaves]} {
      break
    }
  }

  # edits
  remove_fillers
  set signatures [net_signatures]
  set masters [cell_masters]
  global_route -start_incremental

  # late leaves
  set times [register_arrivals $register_leaves]
  set mean [mean $times]
  set late_ceiling [expr {$mean + $skew_aim / 2}]
  set floor [expr {$late_ceiling - $skew_aim}]
  set spans {}
  dict for {leaf pins} $register_leaves {
    dict set spans $leaf [span $pins]
  }
  foreach item [lsort -real -decreasing -index 1 [lmap {leaf range} $spans { list $leaf [lindex $range 1] }]] {
    lassign $item leaf most
    if {$most <= $late_ceiling} {
      break
    }
    for {set tries 0} {$tries < 3 && [speed_leaf $leaf [dict get $register_leaves $leaf] $floor]} {incr tries} {}
  }

  # early leaves
  # Leaves that no trial could speed up raise the ceiling, and the floor follows it, up to a limit that
  # keeps the number of delayed leaves and the shift of the mean small.
  set latest [tcl::mathfunc::max {*}[register_arrivals $register_leaves]]
  set ceiling [expr {min(max($late_ceiling, $latest), $late_ceiling + $ceiling_rise)}]
  set floor [expr {$ceiling - $skew_aim}]
  puts [format "clock eco: register floor %.3f ns, ceiling %.3f ns" $floor $ceiling]
  dict for {leaf pins} $register_leaves {
    lassign [span $pins] least most
    if {$least < $floor} {
      delay_leaf $leaf $pins $floor $ceiling
    }
  }

  # sram branch
  # The macros are aimed at the middle of their window against the new register mean.
  set mean [mean [register_arrivals $register_leaves]]
  set latest [expr {$mean - $macro_advance_aim + $sram_aim_tolerance}]
  set earliest [expr {$mean - $macro_advance_aim - $sram_aim_tolerance}]
  dict for {leaf pins} $macro_leaves {
    lassign [span $pins] least most
    if {$least < $earliest} {
      delay_leaf $leaf $pins $earliest $latest
    } elseif {$most > $latest} {
      for {set tries 0} {$tries < 3 && [speed_macro_leaf $leaf $pins $earliest]} {incr tries} {
        lassign [span $pins] least most
        if {$most <= $latest} {
          break
        }
      }
    }
  }
  puts "clock eco: round $round, [llength $changes] changes, $inserted cells inserted so far"
  foreach change [lrange $changes $logged end] {
    puts "clock eco: $change"
  }
  set file [open $reports_dir/clock_eco_changes.rpt a]
  puts $file [join [lrange $changes $logged end] \n]
  close $file
  set logged [llength $changes]
  clock_summary "estimated $round" $register_leaves $macro_leaves

  # legalize and route again the nets that changed
  legalize_changed $masters
  puts "clock eco: [destroy_changed_wires $signatures] nets to route again"
  global_route -end_incremental -congestion_report_file $reports_dir/congestion_clock_eco_$round.rpt

  # route
  lassign [route_eco clock_eco_$round] markers antennas
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies routed
  if {$markers || $antennas} {
    save_stage 16_clock_eco_faults
    error "the clock eco left $markers drc markers and $antennas antenna violations"
  }
}

# The database is written ahead of extraction, which drops the router's patches.
save_stage 16_clock_eco

# after
read_routed_parasitics clock_eco
clock_summary after $register_leaves $macro_leaves
report_corners clock_eco_after
