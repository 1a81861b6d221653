source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] liberty_model.tcl]

# One model against the flat block in the model's mode and at its corner, with that corner's cell views
# and extracted wires.
set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set model_file $views_dir/${design}_${mode}_$corner.lib
# as the writer wrote it, before flow/async_arcs.py
set written_file $::env(MODEL_DIR)/${design}_${mode}_$corner.lib
# The model's tables are read linearly between their load points, which is a few picoseconds off.
set tolerance 0.01
set checked_inputs {
  link_data[0] link_data[63] link_k[4] link_err[7] out_ready ahb_hsel ahb_haddr[2] ahb_hwdata[0] scan_in[0]
  scan_in[15]
}
set checked_outputs {
  out_data[0] out_data[63] out_valid out_last ahb_hrdata[0] ahb_hreadyout ahb_hresp scan_out[0] scan_out[15]
  mbist_done
}
# the pins that constraints/asynchronous.sdc bounds, with the edges that their first stages take
set bounded_pins {core_rst_n rise fab_rst_n rise mbist_en {rise fall}}
# the flat session's own conditions at the ports, as the model's tables index them. An output's tables are
# indexed by the capacitance of the whole net that the model's pin drives, which at a top holds the pin's own
# capacitance (the block's wire to the port) as well as the top's load. The flat block has the same wire and
# the port's load of 10 fF, so each output's tables are read at the sum, as a top's timer reads them.
set output_load 0.010
set port_conditions [list related_pin_transition 0.0 constrained_pin_transition 0.0 input_net_transition 0.0 \
  total_output_net_capacitance $output_load]

read_libraries
read_db $results_dir/final.odb
set clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
read_spef $results_dir/parasitics/$corner.spef

proc clock_period {path} {
  get_property [get_property $path endpoint_clock] period
}

# setup and hold at an input, and the latest and earliest clock-to-output, against the clock port's edge
proc flat_times {} {
  set times {}
  foreach port $::checked_inputs {
    set late [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    set early [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0]
    set late_arrival [get_property [lindex [get_property $late points] 0] arrival]
    set early_arrival [get_property [lindex [get_property $early points] 0] arrival]
    dict set times $port setup [expr {[clock_period $late] - $late_arrival - [get_property $late slack]}]
    dict set times $port hold [expr {$early_arrival - [get_property $early slack]}]
    dict set times $port clock [get_name [get_property $late endpoint_clock]]
  }
  foreach port $::checked_outputs {
    set late [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    set early [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0]
    dict set times $port late [get_property [lindex [get_property $late points] end] arrival]
    dict set times $port early [get_property [lindex [get_property $early points] end] arrival]
    dict set times $port clock [get_name [get_property $late endpoint_clock]]
  }
  return $times
}

proc start_arrival {path} {
  get_property [lindex [get_property $path points] 0] arrival
}

# The bound of a pin and edge: the latest change after the clock edge at the pin that the bound allows
# (the worst slack of the edge's paths from the zero input delay), its clock and the number of paths. A
# pin held by case analysis has none.
proc bound_latest {pin edge} {
  set paths [find_timing_paths -${edge}_from [get_ports $pin] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  dict create latest [expr {[start_arrival $path] + [get_property $path slack]}] \
    clock [get_name [get_property $path startpoint_clock]] paths [llength $paths]
}

# the shortest path from the pin to a first stage, once the hold side is timed
proc bound_shortest {pin edge} {
  set least {}
  foreach path [find_timing_paths -${edge}_from [get_ports $pin] -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set delay [expr {[get_property $path arrival] - [start_arrival $path]}]
    if {$least eq "" || $delay < $least} {
      set least $delay
    }
  }
  return $least
}

set constrained [flat_times]
foreach clock {core_clk fab_clk} {
  puts [format "note  mean register clock arrival of %s %.3f ns after its port" $clock [mean_clock_arrival $clock]]
}

# Uncertainty is the top's own, so the model leaves it out. Its checks keep the block's on-chip variation,
# which the top can't apply to a check, while its delays leave it to the top's derates.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set derated [flat_times]
set bounds {}
foreach {pin edges} $bounded_pins {
  foreach edge $edges {
    set bound [bound_latest $pin $edge]
    if {[llength $bound]} {
      dict set bounds $pin $edge $bound
    }
  }
}
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
set plain [flat_times]

# The shortest paths from the bounded pins need the hold side, which the block cuts from them and between
# the clocks. They keep the block's on-chip variation as constraints/clocks.sdc sets it, and come last, so
# that nothing above sees the lifted exceptions.
set file [open [file join [file dirname [info script]] .. constraints clocks.sdc]]
foreach line [regexp -all -inline -line {^set_timing_derate .*$} [read $file]] {
  eval $line
}
close $file
unset_path_exceptions -hold -from [get_ports [dict keys $bounds]]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
unset_path_exceptions -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
dict for {pin edges} $bounds {
  dict for {edge bound} $edges {
    dict set bounds $pin $edge shortest [bound_shortest $pin $edge]
  }
}

proc compare {port item model reference} {
  set flat [dict get $reference $port $item]
  set as_constrained [dict get $::constrained $port $item]
  result [expr {abs($model - $flat) <= $::tolerance}] [format \
    "%-13s %-5s %-8s model %6.3f  flat %6.3f (%+.3f)  flat as constrained %6.3f (%+.3f)" $port $item \
    [dict get $::plain $port clock] $model $flat [expr {$model - $flat}] $as_constrained [expr {$model - $as_constrained}]]
}

# the value of one arc against one clock, at the port conditions
proc arc_value {pin type clock table} {
  foreach timing [pin_timings $pin] {
    if {[dict get $timing type] eq $type && [dict get $timing related] eq $clock &&
        [dict exists $timing values $table]} {
      return [dict get $timing values $table]
    }
  }
  return {}
}

load_model $model_file
puts "$model_file against the flat block at the $corner corner in $mode mode, ports at zero slew, outputs at\
  10 fF, each output's tables read at 10 fF and its pin's own capacitance (ns)"
puts "Checks are compared with the flat block's derated timing, delays with its plain timing."
foreach port $checked_inputs {
  set arcs [model_arcs $port]
  if {![dict exists $arcs setup_rising late] || ![dict exists $arcs hold_rising late]} {
    result 0 "$port has no setup or hold arc in the model"
    continue
  }
  compare $port setup [largest $arcs setup_rising late {rise_constraint fall_constraint}] $derated
  compare $port hold [largest $arcs hold_rising late {rise_constraint fall_constraint}] $derated
}
foreach port $checked_outputs {
  dict set port_conditions total_output_net_capacitance [expr {$output_load + [model_pin_capacitance $port]}]
  set arcs [model_arcs $port]
  if {![dict exists $arcs rising_edge late] || ![dict exists $arcs rising_edge early]} {
    result 0 "$port has no clock-to-output arc in the model"
    continue
  }
  compare $port late [largest $arcs rising_edge late {cell_rise cell_fall}] $plain
  compare $port early [smallest $arcs rising_edge early {cell_rise cell_fall}] $plain
}

# The bounded pins: the model's late arc must allow the change at most as late after the clock edge as the
# block's bound does, and its early arc at most as early before it as the shortest path to a first stage.
puts "The bounded pins against the block's own bound, at zero transition (ns):"
foreach {pin edges} $bounded_pins {
  if {![dict exists $bounds $pin]} {
    set timings [pin_timings $pin]
    result [expr {[llength $timings] == 0}] \
      "$pin is held by case analysis in $mode mode and has [llength $timings] arcs in the model"
    continue
  }
  set reset [string match *_rst_n $pin]
  lassign [expr {$reset ? {recovery_rising removal_rising} : {setup_rising hold_rising}}] late_type early_type
  foreach edge $edges {
    set bound [dict get $bounds $pin $edge]
    set clock [dict get $bound clock]
    set period [get_property [get_clocks $clock] period]
    foreach {type expected} [list $late_type [expr {$period - [dict get $bound latest]}] \
        $early_type [expr {-[dict get $bound shortest]}]] {
      set model [arc_value $pin $type $clock ${edge}_constraint]
      if {$model eq ""} {
        result 0 "$pin has no $type arc against $clock for its $edge in the model"
        continue
      }
      set allows [expr {$type eq $late_type ? "$edge at most [format %.3f [expr {$period - $model}]] ns after" :
        "$edge at most [format %.3f [expr {-$model}]] ns before"}]
      result [expr {abs($model - $expected) <= $tolerance}] [format \
        "%-10s %-15s %-8s model %6.3f  flat %6.3f (%+.3f)  allows the %s the edge" $pin $type $clock $model \
        $expected [expr {$model - $expected}] $allows]
    }
    if {$edge eq "rise" && $reset} {
      puts [format "note  %s: the block's bound lets the release reach the pin %.3f ns after a %s edge (%d paths)" \
        $pin [dict get $bound latest] $clock [dict get $bound paths]]
    }
  }
  # every check on the pin is one of these arcs against the pin's clock
  set others {}
  foreach timing [pin_timings $pin] {
    if {[dict get $timing type] ni [list $late_type $early_type] || [dict get $timing related] ne $clock} {
      lappend others "[dict get $timing type] [dict get $timing related]"
    }
  }
  result [expr {[llength $others] == 0}] \
    "$pin has no arc but its $late_type and $early_type against $clock[expr {[llength $others] ? ": [join $others {, }]" : ""}]"
}

# what the writer's own arcs allowed, for the record
if {[file exists $written_file]} {
  load_model $written_file
  dict for {pin edges} $bounds {
    dict for {edge bound} $edges {
      set clock [dict get $bound clock]
      set setup [arc_value $pin setup_rising $clock ${edge}_constraint]
      if {$setup ne ""} {
        set period [get_property [get_clocks $clock] period]
        puts [format "note  %s %s: the writer's setup arc against %s allowed it %.3f ns after the edge, %.3f ns\
          later than the bound" $pin $edge $clock [expr {$period - $setup}] \
          [expr {$period - $setup - [dict get $bound latest]}]]
      }
    }
  }
}

if {$failures} {
  puts "check_views_timing: $failures checks failed"
  exit 1
}
puts "check_views_timing: all checks passed"
exit 0
