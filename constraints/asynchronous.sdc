# The reset pins and mbist_en are synchronized where they are released or sampled. Each gets a zero input
# delay on the clock of its synchronizer only so that the timer takes the first stages as endpoints.
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n mbist_en}]
set_input_delay 0.0 -clock fab_clk [get_ports fab_rst_n]

# Half a core_clk period keeps the trees short, which matters where test_mode takes the reset pins straight
# to every register.
set async_inputs [get_ports {core_rst_n fab_rst_n mbist_en}]

# asynchronous inputs, bounded instead of timed
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from $async_inputs
# asynchronous inputs, no hold relation
set_false_path -hold -from $async_inputs
