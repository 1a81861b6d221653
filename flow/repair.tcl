source [file join [file dirname [info script]] common.tcl]

open_stage 7_scan_stitch
source [file join [file dirname [info script]] spare_cells.tcl]

estimate_parasitics -placement
report_worst_slack -max
repair_design -max_wire_length $max_wire_length
repair_timing -setup
report_worst_slack -max
report_tns

save_stage 8_repair
