source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)

# One corner's Liberty in each session. With several corners loaded, a fast model takes the slow corner's
# clock-to-output, which hides hold misses at the top.
read_libraries
read_db $results_dir/final.odb
set clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
read_spef $results_dir/parasitics/$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
