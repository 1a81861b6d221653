source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $results_dir/9_detail_place.odb
read_constraints $::env(MODE_SDC)
read_wire_values
estimate_parasitics -placement

set mode $::env(MODE)
set file $reports_dir/timing_$mode.rpt
set worst [worst_slack -max]
set total [total_negative_slack -max]
set summary [format "mode %-6s wns %7.3f ns  tns %9.3f ns" $mode $worst $total]
puts $summary
set report [open $file w]
puts $report $summary
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
