set database $::env(NETWORK_DB)
if {![file readable $database]} {
  error "no database at $database"
}
read_db $database

# as the specification measures it: cells without fill and decap, and macros, over the core
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
  error "$database has no core area"
}

set file [open $::env(NETWORK_OUTPUT) w]
puts $file [format "%s %.1f %.1f %.1f %.4f" [file rootname [file tail $database]] $cell_area $macro_area $core_area \
  [expr {($cell_area + $macro_area) / $core_area}]]
close $file
