# Every signal between core_clk and fab_clk passes a synchronizer, or is held while a synchronized handshake
# is in flight. Such paths are bounded by the shorter period instead of being timed.
set crossing_bound [expr {min($core_period, $fab_period)}]

# handshake acknowledge and read data, held for the fabric side
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks fab_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# handshake request, address and write data, held for the core side
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fab_clk] -to [get_clocks core_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
