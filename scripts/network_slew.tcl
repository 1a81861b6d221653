source [file join [file dirname [info script]] report_common.tcl]

set_thread_count $::env(THREADS)
set corner $::env(NETWORK_CORNER)
set spef_file $::env(NETWORK_SPEF)

read_network_view $spef_file $::env(NETWORK_LIBS) {}

# worst of rise and fall at every register and macro clock pin
set slews {register {} macro {}}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  set group [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
  dict lappend slews $group [list [get_full_name $pin] $slew]
}

set file [open $::env(NETWORK_OUTPUT) w]
dict for {group items} $slews {
  if {[llength $items] == 0} {
    error "no $group clock pins"
  }
  set values [lmap item $items {lindex $item 1}]
  set worst [lindex [lsort -real -decreasing -index 1 $items] 0]
  puts $file [format "%s %s %d %.4f %.4f %s" $corner $group [llength $values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $worst 0]]
}
puts $file "parasitics $corner $spef_file"
puts $file "liberty $corner $::env(NETWORK_LIBS)"
close $file
