set output [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {512x64 256x64 256x48 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

read_rtl -top evb $sources

# registers as written, no inferred gates
set_reset_inputs {core_rst_n fab_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The checker takes no word-level cells in its second design, so each side is dumped as generic gates at the
# first bit stage, before any optimisation.
synthesize -dump blast=$output -stop_after blast
