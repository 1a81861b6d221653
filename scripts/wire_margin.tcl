source [file join [file dirname [info script]] .. flow corners.tcl]

set margin $::env(WIRE_MARGIN)
set mode $::env(MODE)
set work_dir $::env(MARGIN_DIR)/$mode-$margin
file mkdir $work_dir

# the final database with the mode's constraints, as SDC_FILE gives them
open_corners final

# extracted wires, each corner's capacitance raised by the margin
read_raised_parasitics $::env(MARGIN_SPEF) $corners $margin $work_dir

puts [format "margin %s %-5s setup slow %7.3f  hold slow %7.3f  hold fast %7.3f" $margin $mode \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -format full_clock_expanded > $work_dir/setup_slow.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $work_dir/hold_fast.rpt
# the tightest slew and capacitance limits, which a long net reaches first as its capacitance grows
report_check_types -max_slew -max_capacitance -digits 4 > $work_dir/limits.rpt
