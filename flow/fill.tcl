source [file join [file dirname [info script]] corners.tcl]

open_corners 14_detail_route

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies routed

save_stage 15_fill
