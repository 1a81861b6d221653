set constraints_dir [file dirname [info script]]

set core_period 8.333
set fab_period 10.0
source $constraints_dir/clocks.sdc

# No case analysis here. test_mode, scan_en and mbist_en stay free so that layout repairs the shift and mbist
# paths as well, hold above all. Sign-off holds them in each mode instead.

source $constraints_dir/boundary.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

source $constraints_dir/links.sdc
source $constraints_dir/output.sdc
source $constraints_dir/ahb.sdc
source $constraints_dir/test.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/asynchronous.sdc

# scan_en and test_mode change only between tests. They are bounded like the asynchronous inputs, which also
# gives the clock gates' test enables an arrival.
set static_inputs [get_ports {scan_en test_mode}]
set_input_delay 0.0 -clock core_clk $static_inputs

# static test inputs, bounded instead of timed
# scan_en switches between shift and capture at the 40 ns shift clock, so its tree gets half of that.
# test_mode also selects the resets, which keep half a core period.
set shift_period 40.0
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_ports test_mode]
set_max_delay -ignore_clock_latency [expr {0.5 * $shift_period}] -from [get_ports scan_en]
# static test inputs, no hold relation
set_false_path -hold -from $static_inputs
