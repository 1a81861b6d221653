source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] check_common.tcl]

set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set sdc_file $views_dir/${design}_$mode.sdc
# clock periods and held inputs of each mode, as the interface gives them
set mode_periods {
  func  {core_clk 8.333 fab_clk 10.0}
  shift {core_clk 40.0 fab_clk 40.0}
  mbist {core_clk 8.333 fab_clk 10.0}
}
set mode_cases {
  func  {mbist_en 0 scan_en 0 test_mode 0}
  shift {scan_en 1 test_mode 1}
  mbist {mbist_en 1 scan_en 0 test_mode 0}
}

# the final netlist alone
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $views_dir/$design.v
link_design $design

set file [open $sdc_file]
set text [read $file]
close $file

# self-contained
set outside [regexp -all -inline -line {^\s*(source|set|proc)\s.*$|\$\w+|at_mean_arrival|mean_clock_arrival} $text]
result [expr {[llength $outside] == 0}] \
  "$sdc_file holds no source, helper or variable[expr {[llength $outside] ? ": [join [lrange $outside 0 4] {, }]" : ""}]"

# Every warning while reading is an error, so a name that matches nothing in the netlist fails here.
if {[catch {read_constraints $sdc_file} message]} {
  result 0 "$sdc_file reads against $design.v: $message"
} else {
  result 1 "$sdc_file reads against $design.v with no warning"
}

set periods {}
foreach clock [all_clocks] {
  lappend periods [get_name $clock] [expr {double([get_property $clock period])}]
}
set expected [dict get $mode_periods $mode]
set matched [expr {[dict size $periods] == [dict size $expected]}]
dict for {name period} $expected {
  if {![dict exists $periods $name] || abs([dict get $periods $name] - $period) > 0.0005} {
    set matched 0
  }
}
result $matched "$mode clocks [lsort -stride 2 $periods], as the mode needs"

set cases {}
foreach {match value ports} [regexp -all -inline -line {^set_case_analysis ([01]) \[get_ports \{?([^\]\}]*)\}?\]} $text] {
  foreach port $ports {
    dict set cases $port $value
  }
}
set cases [lsort -stride 2 $cases]
result [expr {$cases eq [dict get $mode_cases $mode]}] "$mode holds $cases by case analysis"

if {$failures} {
  puts "check_views_sdc: $failures checks failed"
  exit 1
}
puts "check_views_sdc: all checks passed"
exit 0
