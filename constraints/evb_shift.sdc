set constraints_dir [file dirname [info script]]

set core_period 40.0
set fab_period 40.0
source $constraints_dir/clocks.sdc

# scan shift: test_mode takes the resets straight from the pins, scan_en selects the scan path
set_case_analysis 1 [get_ports {test_mode scan_en}]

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
