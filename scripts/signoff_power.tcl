package require json

lassign $argv report_file def_file output_file
if {$output_file eq ""} {
  puts stderr "usage: tclsh signoff_power.tcl report.json layout.def output"
  exit 2
}

proc fail {text} {
  puts stderr "signoff_power: $text"
  exit 1
}

if {![file readable $report_file]} {
  fail "no sign-off report at $report_file: the grid reports need the sign-off's power of the workload,\
    from a whole sign-off run of this layout (make signoff), or name one with SIGNOFF_RUN=folder"
}
if {[catch {
  set file [open $report_file]
  set report [json::json2dict [read $file]]
  close $file
} message]} {
  fail "$report_file is no readable report: $message"
}
if {![dict exists $report figures power_mw]} {
  fail "$report_file has no power_mw figure: its run did not compute the workload's power"
}
set power_mw [dict get $report figures power_mw]
if {![string is double -strict $power_mw] || $power_mw <= 0} {
  fail "$report_file gives the power as '$power_mw'"
}
set status [expr {[dict exists $report checks power status] ? [dict get $report checks power status] : "missing"}]
if {$status ne "pass"} {
  fail "the power check of $report_file is $status, so its figure is not taken"
}

# The report keeps each input's digest by its path in the checkout, so a figure of another layout is refused.
# A change's report also names its start layout, so the layout's own path is taken before a name alone.
set layout ""
set named {}
if {[dict exists $report inputs]} {
  dict for {path digest} [dict get $report inputs] {
    if {$path eq $def_file} {
      set layout $path
      set layout_digest $digest
    } elseif {[file tail $path] eq [file tail $def_file]} {
      lappend named $path $digest
    }
  }
}
if {$layout eq "" && [llength $named] == 2} {
  lassign $named layout layout_digest
}
if {$layout eq ""} {
  fail "$report_file names no layout at $def_file, and not one alone called [file tail $def_file], among its inputs"
}
set def_digest [lindex [exec sha256sum $def_file] 0]
if {$def_digest ne $layout_digest} {
  fail "$report_file judged another layout: its $layout has digest $layout_digest, $def_file has $def_digest"
}

# figures for the grid
set text ""
foreach key {version verdict} {
  set $key [expr {[dict exists $report $key] ? [dict get $report $key] : "?"}]
}
append text [format "power_mw %.6f\n" $power_mw]
foreach {key figure} {internal_mw internal_power_mw switching_mw switching_power_mw leakage_mw leakage_power_mw \
    macro_mw macro_power_mw window_ns workload_ns} {
  if {[dict exists $report figures $figure]} {
    append text [format "%s %.6f\n" $key [dict get $report figures $figure]]
  }
}
append text "report [file normalize $report_file]\n"
append text "layout $def_digest\n"
append text "run $version $verdict\n"
set file [open $output_file w]
puts -nonewline $file $text
close $file
puts [format "signoff_power: %.3f mW from %s (sign-off %s, %s), layout %s" $power_mw $report_file $version $verdict \
  [string range $def_digest 0 11]]
