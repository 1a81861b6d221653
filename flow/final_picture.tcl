read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# At about 800 pixels across the die the wires show as colour by layer, with the supply grid left out.
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]

save_image -resolution [expr {$width / 800.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
