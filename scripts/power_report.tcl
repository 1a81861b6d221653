set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
set saif_file $::env(SAIF_FILE)
set label $::env(POWER_LABEL)

source [file join [file dirname [info script]] power_activity.tcl]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {512x64 256x48 256x64 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_file $::env(POWER_SPEF)
  if {![file exists $spef_file]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
  }
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

lassign [read_net_activity $saif_file] span_ns matched drivers

report_power
set json_file [file rootname $saif_file].power.json
report_power -format json > $json_file
set file [open $json_file]
set json [read $file]
close $file
foreach group {Macro Total} {
  if {![regexp [format {"%s": \{[^\}]*"total": ([-0-9.e+]+)} $group] $json -> watts]} {
    error "no $group power in $json_file"
  }
  dict set power_mw $group [expr {1e3 * $watts}]
}
set total_mw [dict get $power_mw Total]

set file [open $::env(POWER_REPORT) a]
puts $file [format "power %s %.3f mW macros %.3f mW window %.0f ns annotated %d of %d" \
  $label $total_mw [dict get $power_mw Macro] $span_ns $matched $drivers]
close $file
