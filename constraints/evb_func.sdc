set constraints_dir [file dirname [info script]]

set core_period 8.333
set fab_period 10.0
source $constraints_dir/clocks.sdc

# functional mode: scan, test resets and mbist held off
set_case_analysis 0 [get_ports {test_mode scan_en mbist_en}]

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
