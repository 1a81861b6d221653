# Scan pins get a quarter of the period each way, 10 ns of the 40 ns shift cycle for the chip's scan pads and
# wiring. As a share the budget also fits the functional periods, at which layout repairs hold on the shift paths.
set scan_budget [expr {0.25 * $core_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]

# Chain 15 holds the fab_clk registers, so its pins are timed against fab_clk and keep their hold checks.
set fab_scan_budget [expr {0.25 * $fab_period}]
set_input_delay {*}$fab_outside -max $fab_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside -max $fab_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[15]}]

# The test controller samples the mbist result on core_clk and gets half the period.
set mbist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $mbist_outputs
set_output_delay {*}$core_outside -min 0.0 $mbist_outputs
