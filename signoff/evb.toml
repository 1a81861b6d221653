include = "signoff/evb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/evb.synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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

[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
