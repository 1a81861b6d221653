+define+FUNCTIONAL
rtl/evb_pkg.sv
rtl/evb.sv
rtl/evb_aging.sv
rtl/evb_ahb.sv
rtl/evb_bank_port.sv
rtl/evb_clock_gate.sv
rtl/evb_completion.sv
rtl/evb_control.sv
rtl/evb_directory.sv
rtl/evb_ingress.sv
rtl/evb_mbist.sv
rtl/evb_output.sv
rtl/evb_output_store.sv
rtl/evb_reset_sync.sv
rtl/evb_sram_256x16.sv
rtl/evb_sram_256x48.sv
rtl/evb_sram_256x64.sv
rtl/evb_sram_512x64.sv
rtl/evb_sync.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.v
tb/evb_ref_pkg.sv
tb/evb_stim_pkg.sv
tb/evb_tb.sv
