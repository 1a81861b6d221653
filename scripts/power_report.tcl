set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
set saif_file $::env(SAIF_FILE)
set label $::env(POWER_LABEL)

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

# activity by net
set file [open $saif_file]
set text [read $file]
close $file
if {![regexp {\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)} $text -> scale unit]
    || ![regexp {\(DURATION\s+([0-9.]+)\)} $text -> duration] || $duration <= 0} {
  error "$saif_file has no timescale or duration"
}
set span_ns [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
set activity {}
foreach {- name high toggles} [regexp -all -inline -line \
    {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $text] {
  dict set activity [string map {\\ {}} $name] [list $toggles $high]
}
unset text

# The simulator writes nets, and the timer reads pins. Each net's value goes to its driver, input port
# or cell output, and the timer carries it on to the loads.
set by_value {}
set drivers 0
set matched 0
foreach net [[ord::get_db_block] getNets] {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set name [string map {\\ {}} [$net getName]]
  incr drivers [llength $outputs]
  if {[llength $outputs] && [dict exists $activity $name]} {
    dict lappend by_value [dict get $activity $name] {*}$outputs
    incr matched [llength $outputs]
  }
}
dict for {value pins} $by_value {
  lassign $value toggles high
  set_power_activity -pins [get_pins $pins] -density [expr {$toggles / $span_ns}] \
    -duty [expr {double($high) / $duration}]
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] toggles high
    set_power_activity -input_ports $port -density [expr {$toggles / $span_ns}] \
      -duty [expr {double($high) / $duration}]
  }
}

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
