set corners [lassign $argv network_dir build run report_file]
if {[llength $corners] == 0} {
  puts stderr "usage: tclsh network_report.tcl network_dir build run report corner..."
  exit 2
}

proc fail {text} {
  puts stderr "network_report: $text"
  exit 1
}
proc read_lines {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set text [string trimright [read $file]]
  close $file
  if {$text eq ""} {
    fail "$path is empty"
  }
  split $text \n
}
proc key_values {path} {
  set values {}
  foreach line [read_lines $path] {
    if {[regexp {^(\S+) (.*)$} $line -> key value]} {
      dict set values $key $value
    }
  }
  return $values
}

proc liberty_text {paths} {
  set folders {}
  foreach path $paths {
    dict lappend folders [file dirname $path] [file tail $path]
  }
  join [lmap {folder names} $folders {
    string cat $folder / [expr {[llength $names] > 1 ? "{[join $names ,]}" : $names}]
  }] " "
}

set signoff [key_values $network_dir/signoff_power.txt]
set inputs [key_values $network_dir/inputs.txt]
set lines {}
lappend lines "Clock network and repair cells of $build" ""
lappend lines "run            [expr {$run eq "" ? "not named" : $run}]"
lappend lines "layout         final.def [string range [dict get $signoff layout] 0 11], judged by the sign-off report\
  [dict get $signoff report] ([dict get $signoff run])"
lappend lines "activity       [dict get $inputs activity], [dict get $inputs window_ns] ns, drivers annotated\
  [join [dict get $inputs annotated] { of }]"
lappend lines "power          typical corner, [dict get $inputs parasitics]"
lappend lines "               [liberty_text [dict get $inputs liberty]]"
lappend lines ""

lappend lines {*}[read_lines $network_dir/1_cells.txt] ""
lappend lines {*}[read_lines $network_dir/2_tree.txt] ""

# slews
lappend lines "3. Clock slew at the clock pins, func mode, propagated clocks (ns, worst of rise and fall)" ""
lappend lines [format "%-16s %-9s %6s %7s %7s  %s" corner pins count max mean "worst pin"]
set spefs {}
set views {}
foreach corner $corners {
  foreach line [read_lines $network_dir/slew_$corner.txt] {
    if {[lindex $line 0] eq "parasitics"} {
      lappend spefs [lindex $line 2]
      continue
    }
    if {[lindex $line 0] eq "liberty"} {
      lappend views [liberty_text [lrange $line 2 end]]
      continue
    }
    lassign $line name group count max mean worst
    lappend lines [format "%-16s %-9s %6d %7.3f %7.3f  %s" $name $group $count $max $mean $worst]
  }
}
lappend lines "parasitics: [join $spefs {, }]"
lappend lines "liberty: [join $views {, }]" ""

# utilization
lappend lines "4. Utilization: cells without fill and decap, plus macros, over the core (um2)" ""
lappend lines [format "%-20s %12s %12s %12s %8s" database cells macros core share]
foreach stage {11_tree_repair final} {
  lassign [lindex [read_lines $network_dir/utilization_$stage.txt] 0] name cells macros core share
  lappend lines [format "%-20s %12.1f %12.1f %12.1f %7.2f%%" $name.odb $cells $macros $core [expr {100 * $share}]]
}
lappend lines ""

lappend lines {*}[read_lines $network_dir/5_power.txt]
lappend lines [format "sign-off report: %.3f mW in all" [dict get $signoff power_mw]] ""
lappend lines {*}[read_lines $network_dir/6_toggles.txt] ""
lappend lines {*}[read_lines $network_dir/7_registers.txt] ""
lappend lines {*}[read_lines $network_dir/8_macros.txt]

set file [open $report_file w]
puts $file [join $lines \n]
close $file
