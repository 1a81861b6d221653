source [file join [file dirname [info script]] common.tcl]

open_stage 5_grid

global_placement -timing_driven -density $place_density

check_macros
check_supplies floorplan

save_stage 6_global_place
