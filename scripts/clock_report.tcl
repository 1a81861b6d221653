set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)
set database $::env(CLOCK_DB)

# slow corner, with the platform's cell views as the sign-off reads them
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x64 256x48 256x64 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source [file join [file dirname [info script]] .. flow parasitics.tcl]
source [file join [file dirname [info script]] report_common.tcl]
read_wire_values

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set parasitics_dir [file rootname $::env(CLOCK_REPORT)]_parasitics
  write_corner_parasitics $parasitics_dir
  read_spef $parasitics_dir/slow.spef
} else {
  estimate_parasitics -placement
}

set lines [list "database $database" "wires [expr {$routed ? {extracted} : {estimated from placement}}]"]

# utilization
lassign [cell_areas $block] cell_area macro_area core_area
lappend lines [format "utilization cells %.0f macros %.0f core %.0f um2" $cell_area $macro_area $core_area]

# arrival of the rising edge at a clock pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# registers and macros by clock
set macro_pins {}
set register_pins {}
foreach clock {core_clk fab_clk} {
  set period [get_property [get_clocks $clock] period]
  set root_net [get_nets -of_objects [get_ports $clock]]
  set port_loads [llength [get_pins -quiet -of_objects $root_net -filter "direction == input"]]
  set times {}
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend macro_pins $clock $pin
      continue
    }
    dict set register_pins [get_full_name $inst] $pin
    lappend times [arrival $pin]
    lappend arrivals [list [get_full_name $inst] [lindex $times end]]
  }
  if {[llength $times] == 0} {
    error "no registers on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "clock %s period %.3f registers %d min %.4f max %.4f mean %.4f root_loads %d" $clock $period \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $port_loads]
  # ends of the skew
  set arrivals [lsort -real -index 1 [lsort -index 0 $arrivals]]
  lappend lines [format "spread %s earliest %s %.4f latest %s %.4f" $clock {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
}
foreach {clock pin} $macro_pins {
  lappend lines [format "macro %s %s %.4f" [get_full_name [$pin instance]] $clock [arrival $pin]]
}

# registers on port paths
set port_groups {
  core_clk {
    inputs {link_data* link_k* link_err* out_ready}
    outputs {out_data* out_valid out_last out_err out_link*}
  }
  fab_clk {
    inputs {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready}
    outputs {ahb_hreadyout ahb_hrdata* ahb_hresp}
  }
}
dict for {clock group} $port_groups {
  set found {}
  set pins [concat [get_fanout -from [get_ports [dict get $group inputs]] -endpoints_only -flat] \
    [get_fanin -to [get_ports [dict get $group outputs]] -startpoints_only -flat]]
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst ne "NULL" && [dict exists $register_pins [get_full_name $inst]]} {
      dict set found [get_full_name $inst] [dict get $register_pins [get_full_name $inst]]
    }
  }
  if {[dict size $found] == 0} {
    error "no registers on the $clock ports"
  }
  dict for {name pin} $found {
    lappend lines [format "port_register %s %s %.4f" $clock $name [arrival $pin]]
  }
}

set file [open $::env(CLOCK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 5] \n]
