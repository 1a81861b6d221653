source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] check_common.tcl]

set views_dir $::env(VIEWS_DIR)
set model_file $views_dir/${design}_slow.lib
# The model's tables are read linearly between their load points, which is a few picoseconds off.
set tolerance 0.01
set checked_inputs {link_data[0] link_data[63] link_k[4] link_err[7] out_ready ahb_hsel ahb_haddr[2] ahb_hwdata[0]}
set checked_outputs {out_data[0] out_data[63] out_valid out_last ahb_hrdata[0] ahb_hreadyout ahb_hresp}
# the flat session's own conditions at the ports, as the model's tables index them
set port_conditions {
  related_pin_transition 0.0 constrained_pin_transition 0.0 input_net_transition 0.0
  total_output_net_capacitance 0.010
}

# flat block at the slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $results_dir/final.odb
set clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
read_spef $results_dir/parasitics/slow.spef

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

set constrained [flat_times]
foreach clock {core_clk fab_clk} {
  puts [format "note  mean register clock arrival of %s %.3f ns after its port" $clock [mean_clock_arrival $clock]]
}

# Uncertainty is the top's own, so the model leaves it out. Its checks keep the block's on-chip variation,
# which the top can't apply to a check, while its delays leave it to the top's derates.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set derated [flat_times]
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
set plain [flat_times]

# model tables
proc load_model {file_name} {
  set file [open $file_name]
  set ::liberty [read $file]
  close $file
  set ::templates {}
  foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $::liberty] {
    set variables {}
    set indexes {}
    foreach {match number variable} [regexp -all -inline {variable_(\d) : (\w+);} $body] {
      lappend variables $variable
    }
    foreach {match number values} [regexp -all -inline {index_(\d)\("([^"]*)"\)} $body] {
      lappend indexes [split $values ,]
    }
    dict set ::templates $name [list $variables $indexes]
  }
}

proc between {points values at} {
  if {[llength $points] == 1} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $points] - 1 && $at > [lindex $points $index]} {incr index} {}
  set x0 [lindex $points $index-1]
  set x1 [lindex $points $index]
  set y0 [lindex $values $index-1]
  set y1 [lindex $values $index]
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

proc table_value {template rows} {
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  lassign [dict get $::templates $template] variables indexes
  set first [dict get $::port_conditions [lindex $variables 0]]
  if {[llength $variables] == 1} {
    return [between [lindex $indexes 0] [lindex $rows 0] $first]
  }
  set second [dict get $::port_conditions [lindex $variables 1]]
  set column [lmap row $rows { between [lindex $indexes 1] $row $second }]
  between [lindex $indexes 0] $column $first
}

# {timing_type early|late {table value}} of one pin
proc model_arcs {pin} {
  set start [string first "\n    pin(\"$pin\") \{" $::liberty]
  if {$start < 0} {
    return {}
  }
  set end [string first "\n    \}" $::liberty $start]
  set arcs {}
  foreach group [lrange [split [string map [list "timing() \{" \x01] [string range $::liberty $start $end]] \x01] 1 end] {
    if {![regexp {timing_type : (\w+);} $group -> type]} {
      continue
    }
    set side [expr {[string match "*sdf_cond*" $group] ? "early" : "late"}]
    foreach {match table template values} \
        [regexp -all -inline {(\w+)\((\w+)\) \{\s*values\(([^;]*)\);} $group] {
      set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row \"] , }]
      dict set arcs $type $side $table [table_value $template $rows]
    }
  }
  return $arcs
}

proc largest {arcs type side tables} {
  tcl::mathfunc::max {*}[lmap table $tables { dict get $arcs $type $side $table }]
}

proc smallest {arcs type side tables} {
  tcl::mathfunc::min {*}[lmap table $tables { dict get $arcs $type $side $table }]
}

proc compare {port item model reference} {
  set flat [dict get $reference $port $item]
  set as_constrained [dict get $::constrained $port $item]
  result [expr {abs($model - $flat) <= $::tolerance}] [format \
    "%-13s %-5s %-8s model %6.3f  flat %6.3f (%+.3f)  flat as constrained %6.3f (%+.3f)" $port $item \
    [dict get $::plain $port clock] $model $flat [expr {$model - $flat}] $as_constrained [expr {$model - $as_constrained}]]
}

load_model $model_file
puts "$model_file against the flat block at the slow corner, ports at zero slew, outputs at 10 fF (ns)"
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
  set arcs [model_arcs $port]
  if {![dict exists $arcs rising_edge late] || ![dict exists $arcs rising_edge early]} {
    result 0 "$port has no clock-to-output arc in the model"
    continue
  }
  compare $port late [largest $arcs rising_edge late {cell_rise cell_fall}] $plain
  compare $port early [smallest $arcs rising_edge early {cell_rise cell_fall}] $plain
}

# corners
set delays {}
foreach corner {slow typ fast} {
  load_model $views_dir/${design}_$corner.lib
  set arcs [model_arcs out_data\[0\]]
  lappend delays [expr {[dict exists $arcs rising_edge late] ? [largest $arcs rising_edge late {cell_rise cell_fall}] : 0.0}]
}
result [expr {[lindex $delays 0] > [lindex $delays 1] && [lindex $delays 1] > [lindex $delays 2] && [lindex $delays 2] > 0}] \
  [format "out_data\[0\] clock-to-output falls from slow to fast: %.3f, %.3f, %.3f ns" {*}$delays]

if {$failures} {
  puts "check_views_timing: $failures checks failed"
  exit 1
}
puts "check_views_timing: all checks passed"
exit 0
