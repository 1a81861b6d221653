lassign $argv report_file signoff_report

set macro_names {u_bank[0] u_bank[1] u_bank[2] u_bank[3] u_bank[4] u_bank[5] u_bank[6] u_bank[7] u_dir_tag u_dir_ptr[0]
  u_dir_ptr[1] u_cq}
set least_annotated 0.95
source [file join [file dirname [info script]] check_common.tcl]

set file [open $report_file]
set power {}
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "power"} {
    lassign $line - label total - - macros - - window - - annotated - drivers
    dict set power $label [dict create total $total macros $macros window $window annotated $annotated drivers $drivers]
  }
}
close $file

# every run must carry activity to nearly all driver pins, or the netlist and the run do not match
dict for {label entry} $power {
  dict with entry {
    set share [expr {$drivers > 0 ? double($annotated) / $drivers : 0.0}]
    result [expr {$share >= $least_annotated}] \
      [format "%s: %.3f mW (macros %.3f mW) over %.0f ns, activity on %.1f%% of driver pins" \
        $label $total $macros $window [expr {100 * $share}]]
  }
}

# workload power, the sign-off's figure where a whole run gave one
set workload ""
if {$signoff_report ne "" && [file exists $signoff_report]} {
  package require json
  set file [open $signoff_report]
  set figures [dict get [json::json2dict [read $file]] figures]
  close $file
  if {[dict exists $figures power_mw]} {
    set workload [dict get $figures power_mw]
    puts [format "      workload %.3f mW from %s" $workload $signoff_report]
  }
}
if {$workload eq "" && [dict exists $power workload]} {
  set workload [dict get $power workload total]
  puts [format "      workload %.3f mW from its own gate-level run" $workload]
}
if {$workload eq ""} {
  result 0 "no workload power in $report_file"
}

# every macro's window against the workload
foreach name $macro_names {
  set label macro_[lsearch -exact $macro_names $name]
  if {![dict exists $power $label]} {
    result 0 "no power for the MBIST window of $name ($label)"
  } elseif {$workload ne ""} {
    set window_power [dict get $power $label total]
    result [expr {$window_power < $workload}] \
      [format "MBIST %s %.3f mW (macros %.3f mW), %.0f%% of the workload's %.3f mW" $name $window_power \
        [dict get $power $label macros] [expr {100 * $window_power / $workload}] $workload]
  }
}

if {$failures} {
  puts "check_power: $failures checks failed"
  exit 1
}
puts "check_power: all checks passed"
