source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] held_wires.tcl]

set started [clock seconds]
open_corners start
set block [ord::get_db_block]

# routed length and shapes of every net
proc wire_figures {} {
  set figures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set figures [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $figures
}

proc routed_length {figures names} {
  set total 0
  foreach name $names {
    if {[dict exists $figures $name]} {
      incr total [lindex [dict get $figures $name] 0]
    }
  }
  microns $total
}

# setup and hold slack through a pin at each corner
proc pin_slacks {pin} {
  set slacks {}
  foreach corner $::corners {
    foreach delay {max min} {
      set path [sta::find_timing_paths -path_delay $delay -through [get_pins $pin] -corner $corner]
      dict set slacks $corner $delay [get_property $path slack]
    }
  }
  return $slacks
}

# spare buffer between a counter bit and the read mux
# The counter bit's next state and scan path keep the register's own drive. The read mux term has about
# 5.8 ns of setup slack. The buffer is the free spare sg13g2_buf_2 nearest the register.
set driver_name {u_control.g_counter[2].count[10]$_DFF_PP0_}
set load_name _31585_
set load_pin B1
set driver [sta::sta_to_db_inst [get_cells $driver_name]]
set driver_box [$driver getBBox]
set spare_name {}
set nearest 1e18
foreach inst [$block getInsts] {
  if {![string match spare_*_buf_2_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]
  if {$distance < $nearest} {
    set nearest $distance
    set spare_name [$inst getName]
  }
}
set spare [$block findInst $spare_name]
set load [$block findInst $load_name]
foreach {name inst} [list $spare_name $spare $driver_name $driver $load_name $load] {
  if {$inst eq "NULL" || $inst eq ""} {
    error "$name is not in the database"
  }
}
set spare_input [$spare findITerm A]
set spare_output [$spare findITerm X]
set load_input [$load findITerm $load_pin]
set data_net [[$driver findITerm Q] getNet]
set tie_net [$spare_input getNet]
if {[$load_input getNet] ne $data_net} {
  error "$load_name/$load_pin is not on [$data_net getName]"
}
if {[$spare_output getNet] ne "NULL" || ![string match spare_*_tie_* [$tie_net getName]]} {
  error "$spare_name is not a free spare"
}
puts "spare trial: $spare_name between [plain_name $data_net] and $load_name/$load_pin"

# before
set instances [llength [$block getInsts]]
set before [wire_figures]
read_routed_parasitics start
set slacks_before [pin_slacks $load_name/$load_pin]

global_route -start_incremental

# Connecting a pin of a dont_touch cell or net is refused, so the mark is taken off the spare and its
# tie net for the edit and put back after it.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$spare_input disconnect
$spare_input connect $data_net
set buffered_net [odb::dbNet_create $block ${spare_name}_X]
$load_input disconnect
$load_input connect $buffered_net
$spare_output connect $buffered_net
foreach object [list $spare $tie_net $buffered_net] {
  $object setDoNotTouch 1
}

set touched [list [$data_net getName] [$tie_net getName] [$buffered_net getName]]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/congestion_spare_trial.rpt

# held window
set window {}
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Without the hold the router moved one wire next to the spare's output, so a margin of 50 um around the
# edit's cells is ample.
set margin [dbu 50.0]
set window [list [expr {[tcl::mathfunc::min {*}[lmap box $window { lindex $box 0 }]] - $margin}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $window { lindex $box 1 }]] - $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $window { lindex $box 2 }]] + $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $window { lindex $box 3 }]] + $margin}]]
set pin [$spare_output getBBox]
set pitch [dbu 0.48]
set free [list [expr {[$pin xMin] - $pitch}] [$pin yMin] [expr {[$pin xMax] + $pitch}] [$pin yMax]]

# route, with the other nets held
lassign [route_held spare_trial [list $window] [list $free] $touched] held markers antennas
puts "spare trial: $held nets held within [lmap value $window { microns $value }], free: $freed"
check_placement -verbose
set routed [clock seconds]

# The database is written ahead of extraction, which drops the router's patches.
save_stage spare_trial
write_verilog -remove_cells $fill_cells $results_dir/spare_trial.v

# wires
set after [wire_figures]
set rerouted {}
dict for {name figure} $after {
  if {$name ni $touched && (![dict exists $before $name] || [dict get $before $name] ne $figure)} {
    lappend rerouted $name
  }
}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    lappend rerouted $name
  }
}

# timing on extracted wires
read_routed_parasitics spare_trial
report_corners spare_trial
set path_report $reports_dir/spare_trial_path.rpt
report_checks -path_delay max -through [get_pins $load_name/$load_pin] -corner slow -fields {slew cap} \
  -format full_clock_expanded > $path_report
foreach corner $corners {
  report_checks -path_delay min -through [get_pins $load_name/$load_pin] -corner $corner -fields {slew cap} \
    -format full_clock_expanded >> $path_report
}

# report
set lines [list "spare trial: $spare_name between [plain_name $data_net] and $load_name/$load_pin" \
  [format "instances: %d before, %d after" $instances [llength [$block getInsts]]]]
foreach name $touched {
  lappend lines [format "touched net %s: %.2f um before, %.2f um after" [string map {\\ {}} $name] \
    [routed_length $before [list $name]] [routed_length $after [list $name]]]
}
lappend lines [format "wire added: %.2f um on touched nets" \
  [expr {[routed_length $after $touched] - [routed_length $before $touched]}]]
lappend lines [format "other nets with changed wiring: %d, %.2f um before, %.2f um after" [llength $rerouted] \
  [routed_length $before $rerouted] [routed_length $after $rerouted]]
foreach name [lrange $rerouted 0 19] {
  lappend lines "  rerouted [string map {\\ {}} $name]"
}
lappend lines [format "nets held for the route: %d, left free over the spare's output: %s" $held \
  [string map {\\ {}} $freed]]
lappend lines "router: $markers drc markers, $antennas antenna violations"
set slacks_after [pin_slacks $load_name/$load_pin]
foreach corner $corners {
  lappend lines [format "%s: setup wns %.3f ns, hold wns %.3f ns" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
  foreach delay {max min} check {setup hold} {
    lappend lines [format "%s: %s slack through %s/%s %.3f ns before, %.3f ns after" $corner $check $load_name \
      $load_pin [dict get $slacks_before $corner $delay] [dict get $slacks_after $corner $delay]]
  }
}
lappend lines [format "run time: %d s to the routed database, %d s in all" [expr {$routed - $started}] \
  [expr {[clock seconds] - $started}]]
set file [open $reports_dir/spare_trial.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {$markers || $antennas} {
  error "the spare trial left $markers drc markers and $antennas antenna violations"
}
