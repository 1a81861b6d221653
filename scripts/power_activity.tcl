# Reads a SAIF file of the design's nets into the timer's pin activity and returns the window in ns, the
# drivers annotated and all drivers.
proc read_net_activity {saif_file} {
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
  return [list $span_ns $matched $drivers]
}
