read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# At about 800 pixels across the die single cells are too small to draw, so the cells show as a density
# map in 25 um bins, which also keeps the file small.
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
gui::set_heatmap Placement GridX 25
gui::set_heatmap Placement GridY 25

save_image -resolution [expr {$width / 800.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
