read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The router's database cannot be read here, so the global route stage writes the capacity and usage of
# every gcell as text, and they fill the gcell grid of the DEF.
set tech [ord::get_db_tech]
set grid [[ord::get_db_block] getGCellGrid]
set file [open $::env(GCELL_FILE)]
while {[gets $file line] >= 0} {
  lassign $line name x y capacity usage
  set layer [$tech findLayer $name]
  $grid setCapacity $layer $x $y $capacity
  $grid setUsage $layer $x $y $usage
}
close $file

# Usage counts the tracks that blockages and the layer's reserve take, so macros and supply straps show
# full on the layers that they block. At 1000 pixels across the die a gcell is two pixels wide.
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [$tech getDbUnitsPerMicron]}]
gui::set_heatmap Routing Layer $::env(LAYER)
gui::set_heatmap Routing ShowLegend 1

save_image -resolution [expr {$width / 1000.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(PICTURE)
