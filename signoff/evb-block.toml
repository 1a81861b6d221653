# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# the slew limit that every mode's constraints set
[timing]
max_slew_ns = 1.04

[[mode]]
name = "func"
sdc = ["constraints/evb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/evb_mbist.sdc"]

# drivers and loads of every port; the locked budgets hold in func, and the same budgets in the test modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["link_*"]
modes = ["shift", "mbist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["out_ready"]
modes = ["shift", "mbist"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["out_*"]
modes = ["shift", "mbist"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 25]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 25]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_pct = [0, 50]

# AHB-Lite inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "every access is a 32-bit access to the word at haddr[11:2]; size, burst and protection are ignored, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 16 bits, so only hwdata[15:0] crosses to the core"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.hs_req", "u_control.hs_ack"]
reason = "four-phase handshake levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hs_write", "u_ahb.hs_wdata", "u_ahb.hs_addr"]
reason = "held stable while the request is high, and captured in the core domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.hs_rdata"]
reason = "loaded only in the cycle that raises the acknowledge and has no reset, so it holds while the acknowledge is high and through a core reset, and captured in the fabric domain only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["core_rst_n"]
reason = "asynchronous reset pin, released through the core and datapath reset synchronizers and the fabric side's core-ready synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["fab_rst_n"]
reason = "asynchronous reset pin, released through the fabric reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fab_rst_n"]
reason = "in test mode the reset pins drive the flip-flops directly and are held inactive during shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# the chip's TopMetal2 taps, VDD 7 um west and VSS 7 um east of x = (2k+1)/10 of the die width
[power]
workload = "test=workload"
sources.VDD = [["TopMetal1", 387.9, 663.39], ["TopMetal1", 1177.7, 663.39], ["TopMetal1", 1967.5, 663.39], ["TopMetal1", 2757.3, 663.39], ["TopMetal1", 3547.1, 663.39]]
sources.VSS = [["TopMetal1", 401.9, 663.39], ["TopMetal1", 1191.7, 663.39], ["TopMetal1", 1981.5, 663.39], ["TopMetal1", 2771.3, 663.39], ["TopMetal1", 3561.1, 663.39]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
