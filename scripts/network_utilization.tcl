source [file join [file dirname [info script]] report_common.tcl]

set database $::env(NETWORK_DB)
if {![file readable $database]} {
  error "no database at $database"
}
read_db $database

lassign [cell_areas [ord::get_db_block]] cell_area macro_area core_area
if {$core_area <= 0} {
  error "$database has no core area"
}

set file [open $::env(NETWORK_OUTPUT) w]
puts $file [format "%s %.1f %.1f %.1f %.4f" [file rootname [file tail $database]] $cell_area $macro_area $core_area \
  [expr {($cell_area + $macro_area) / $core_area}]]
close $file
