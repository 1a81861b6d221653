# Slack of every endpoint at the slow corner (setup, hold) and the fast corner (hold) of the database STAGE in
# RESULTS_DIR, written to OUT_DIR. PARASITICS names a folder of SPEF files by corner, or global_routing or
# placement for the estimate, with WIRE_VALUES in place of the project's table when it is set.
source [file join [file dirname [info script]] .. .. flow corners.tcl]

if {[info exists ::env(WIRE_VALUES)] && $::env(WIRE_VALUES) ne ""} {
  set wire_values_file $::env(WIRE_VALUES)
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
open_corners $::env(STAGE)

set parasitics $::env(PARASITICS)
if {$parasitics in {global_routing placement}} {
  estimate_parasitics -$parasitics
} else {
  foreach corner $corners {
    set files [glob $parasitics/${corner}*.spef]
    if {[llength $files] != 1} {
      error "expected one $corner SPEF file in $parasitics, found [llength $files]"
    }
    read_spef -corner $corner [lindex $files 0]
  }
}

puts [format "worst setup slow %.3f  hold slow %.3f  hold fast %.3f" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
foreach {name delay corner} {setup_slow max slow hold_slow min slow hold_fast min fast} {
  report_checks -path_delay $delay -corner $corner -format end -group_path_count 200000 -endpoint_path_count 1 \
    -digits 4 > $out_dir/$name.end
}
