source [file join [file dirname [info script]] power_activity.tcl]
source [file join [file dirname [info script]] report_common.tcl]

set_thread_count $::env(THREADS)
set network_dir $::env(NETWORK_DIR)
set saif_file $::env(SAIF_FILE)
# A placed build has no SPEF, and may have no sign-off table.
set signoff_table [expr {[info exists ::env(SIGNOFF_TABLE)] ? $::env(SIGNOFF_TABLE) : ""}]
set spef_file [expr {[info exists ::env(NETWORK_SPEF)] ? $::env(NETWORK_SPEF) : ""}]
set scan_enable_port scan_en
set ratio_limit 3.0
set listed_registers 20

# typical corner with the Liberty that the sign-off's power step reads
set wires [read_network_view $spef_file $::env(NETWORK_LIBS) [list $saif_file {*}$signoff_table]]
lassign [read_net_activity $saif_file] span_ns matched drivers
if {$matched < $drivers} {
  error "$saif_file sets [expr {$drivers - $matched}] of $drivers drivers no activity: it is not of this netlist"
}
set core_clock [get_clocks -quiet core_clk]
if {[llength $core_clock] == 0} {
  error "$::env(NETWORK_SDC) defines no core_clk, whose period the register and macro rates are counted in"
}
set cycle_ns [get_property $core_clock period]
set cycles [expr {$span_ns / $cycle_ns}]

set block [ord::get_db_block]
proc area_of {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# kind of each master and role of each pin
set kinds {}
set roles {}
proc master_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *decap* $name]} {
    set kind decap
  } elseif {[$master isFiller]} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP" || [string match *tap* $name]} {
    set kind tap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind antenna
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 0} {
      set kind unknown
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_sequential]} {
      set kind flop
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
  }
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set port [get_lib_pins -quiet */$name/$pin]
    if {[llength $port] && [get_property $port is_clock]} {
      dict set ::roles $name $pin clock
    } elseif {$pin eq "RESET_B"} {
      dict set ::roles $name $pin reset
    } else {
      dict set ::roles $name $pin [string tolower [$mterm getIoType]]
    }
  }
  return $kind
}

# The spare flip-flops are tied off, so they stay out of the reset trees and the flip-flops' figures.
set flops {}
set instances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $kinds $master_name]} {
    dict set kinds $master_name [master_kind $master]
  }
  set kind [dict get $kinds $master_name]
  dict set instances [$inst getName] [list $kind $master_name [area_of $master]]
  if {$kind eq "flop" && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}
proc kind {inst} {
  lindex [dict get $::instances [$inst getName]] 0
}
proc role {iterm} {
  dict get $::roles [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
}
proc loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}
proc is_repeater {inst} {
  expr {[kind $inst] in {buffer inverter}}
}

# clock network
# Each cell keeps its clock, parent, depth in cells and in repeaters, and what it drives directly.
set tree {}
set order {}
set register_pins {}
set macro_pins {}
set strays {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock [get_name $clock] has no port net at [get_full_name $source]"
    }
    lappend queue [list [$bterm getNet] [get_name $clock] 0 0 port]
  }
}
if {[llength $queue] == 0} {
  error "the constraints define no clock on a port"
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net clock depth repeaters parent
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set kind [kind $inst]
    set role [role $iterm]
    if {[is_repeater $inst] || ($kind eq "gate" && $role eq "clock")} {
      if {[dict exists $tree $name]} {
        continue
      }
      set levels [expr {$repeaters + ($kind eq "gate" ? 0 : 1)}]
      dict set tree $name [dict create clock $clock parent $parent depth [expr {$depth + 1}] repeaters $levels \
        kind $kind registers 0 macros 0 fanout 0 feeds_registers 0 feeds_macros 0]
      lappend order $name
      set next [output_net $inst]
      if {$next ne "NULL"} {
        dict set tree $name fanout [llength [loads $next]]
        lappend queue [list $next $clock [expr {$depth + 1}] $levels $name]
      }
    } elseif {$kind eq "flop" && $role eq "clock"} {
      lappend register_pins [list $name $clock $parent $depth $repeaters]
      if {$parent ne "port"} {
        dict set tree $parent registers [expr {[dict get $tree $parent registers] + 1}]
      }
    } elseif {$kind eq "macro" && $role eq "clock"} {
      lappend macro_pins [list $name/[[$iterm getMTerm] getName] $clock $parent $depth $repeaters]
      if {$parent ne "port"} {
        dict set tree $parent macros [expr {[dict get $tree $parent macros] + 1}]
      }
    } else {
      dict incr strays "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach name [lreverse $order] {
  set cell [dict get $tree $name]
  set parent [dict get $cell parent]
  foreach {count flag} {registers feeds_registers macros feeds_macros} {
    if {[dict get $cell $count] > 0} {
      dict set tree $name $flag 1
    }
    if {[dict get $tree $name $flag] && $parent ne "port"} {
      dict set tree $parent $flag 1
    }
  }
}

# reset trees, from every register's reset pin back to its source
set resets {}
set reset_sources {}
foreach inst $flops {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [role $iterm] ne "reset" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL"} {
        dict set reset_sources "port [plain [$net getName]]" 1
        break
      }
      if {![is_repeater $driver]} {
        dict set reset_sources "[[$driver getMaster] getName] [plain [$driver getName]]" 1
        break
      }
      if {[dict exists $resets [$driver getName]]} {
        break
      }
      dict set resets [$driver getName] 1
      set input [lindex [lmap candidate [$driver getITerms] {
        expr {[$candidate isInputSignal] ? $candidate : [continue]}
      }] 0]
      set net [$input getNet]
    }
  }
}

# scan-enable tree
set scan_tree {}
set bterm [$block findBTerm $scan_enable_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "no net on the $scan_enable_port port"
}
set queue [list [$bterm getNet]]
for {set index 0} {$index < [llength $queue]} {incr index} {
  foreach iterm [loads [lindex $queue $index]] {
    set inst [$iterm getInst]
    if {[is_repeater $inst] && ![dict exists $scan_tree [$inst getName]]} {
      dict set scan_tree [$inst getName] 1
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
}

# class of every cell
set class_order {
  "register clock tree" "SRAM branch" "clock gates" "reset trees" "scan-enable tree" "hold buffers"
  "other buffers, inverters" flip-flops logic "spare cells" macros fill decap tap antenna
}
set class_of {}
set groups {}
set overlaps 0
dict for {name item} $instances {
  lassign $item kind master area
  if {[string match spare_* [plain $name]]} {
    dict set class_of [plain $name] "spare cells"
    continue
  }
  switch $kind {
    gate { set class "clock gates" }
    flop { set class flip-flops }
    logic { set class logic }
    macro { set class macros }
    fill - decap - tap - antenna { set class $kind }
    buffer - inverter {
      set trees [expr {[dict exists $tree $name] + [dict exists $resets $name] + [dict exists $scan_tree $name]}]
      if {$trees > 1} {
        incr overlaps
      }
      if {[dict exists $tree $name]} {
        if {[dict get $tree $name feeds_registers]} {
          set class "register clock tree"
        } elseif {[dict get $tree $name feeds_macros]} {
          set class "SRAM branch"
        } else {
          set class "clock cells without sinks"
        }
      } elseif {[dict exists $resets $name]} {
        set class "reset trees"
      } elseif {[dict exists $scan_tree $name]} {
        set class "scan-enable tree"
      } elseif {[string match hold* [plain $name]]} {
        set class "hold buffers"
      } else {
        set class "other buffers, inverters"
      }
      set group [regsub {[_0-9]*$} [plain $name] {}]
      if {[regexp {^_[0-9]+_$} [plain $name]] || $group eq ""} {
        set group "unnamed (synthesis)"
      }
      set count [expr {[dict exists $groups $class $group] ? [dict get $groups $class $group] : 0}]
      dict set groups $class $group [incr count]
    }
    default { set class "unknown master $master" }
  }
  dict set class_of [plain $name] $class
}

set file [open $network_dir/classes.tsv w]
puts $file "instance\tcell\tclass\tarea_um2"
dict for {name item} $instances {
  puts $file [join [list [plain $name] [lindex $item 1] [dict get $class_of [plain $name]] [lindex $item 2]] \t]
}
close $file

# cell counts and area
set lines {}
lappend lines "1. Cells by class (area from the LEF sizes)" ""
lappend lines [format "%-28s %8s %12s" class cells "area um2"]
set sums {}
dict for {name item} $instances {
  set class [dict get $class_of [plain $name]]
  dict lappend sums $class [lindex $item 2]
}
set classes [concat $class_order [lsort [lmap class [dict keys $sums] {
  expr {$class in $class_order ? [continue] : $class}
}]]]
set total_count 0
set total_area 0.0
foreach class $classes {
  set areas [expr {[dict exists $sums $class] ? [dict get $sums $class] : {}}]
  set area [expr {[llength $areas] ? [tcl::mathop::+ {*}$areas] : 0.0}]
  set note [expr {$class in $class_order ? "" : "  fits no class"}]
  lappend lines [format "%-28s %8d %12.1f%s" $class [llength $areas] $area $note]
  incr total_count [llength $areas]
  set total_area [expr {$total_area + $area}]
}
lappend lines [format "%-28s %8d %12.1f" total $total_count $total_area]
lappend lines ""
foreach class {"reset trees" "scan-enable tree" "other buffers, inverters"} {
  set counts [expr {[dict exists $groups $class] ? [dict get $groups $class] : {}}]
  set counts [lsort -integer -decreasing -stride 2 -index 1 $counts]
  lappend lines "$class by name: [join [lmap {group count} $counts {string cat $group " " $count}] {, }]"
}
set named {}
dict for {name item} $instances {
  set plain_name [plain $name]
  foreach pattern {clkbuf_* clock_eco_* clock_delay_* reset_tree* hold*} {
    if {[string match $pattern $plain_name]} {
      dict lappend named $pattern [dict get $class_of $plain_name]
    }
  }
}
foreach pattern {clkbuf_* clock_eco_* clock_delay_* reset_tree* hold*} {
  set counts {}
  foreach class [expr {[dict exists $named $pattern] ? [dict get $named $pattern] : {}}] {
    dict incr counts $class
  }
  lappend lines [format "cells named %-14s %s" $pattern [expr {[dict size $counts] ? \
    [join [lmap {class count} $counts {string cat $count " " $class}] {, }] : "none"}]]
}
lappend lines "cells in two trees at once: $overlaps"
if {[dict size $reset_sources] <= 12} {
  lappend lines "reset sources: [join [lsort [dict keys $reset_sources]] {, }]"
} else {
  set counts {}
  foreach source [dict keys $reset_sources] {
    dict incr counts [lindex $source 0]
  }
  lappend lines "reset sources by cell: [join [lmap {cell count} $counts {string cat $cell " " $count}] {, }]"
}
if {[dict size $strays]} {
  lappend lines "clock network loads that are no clock pin of a repeater, gate, register or macro:\
    [join [lmap {pin count} $strays {string cat $pin " " $count}] {, }]"
}
set file [open $network_dir/1_cells.txt w]
puts $file [join $lines \n]
close $file

# register tree
proc histogram {values} {
  set counts {}
  foreach value [lsort -integer $values] {
    dict incr counts $value
  }
  join [lmap {value count} $counts {string cat $value : $count}] " "
}

# how many of the values are eight or fewer
proc at_most_eight {values} {
  llength [lmap value $values {expr {$value <= 8 ? $value : [continue]}}]
}

# one row for each master: cells, their loads, how many drive eight or fewer, and the histogram
proc master_rows {by_master} {
  set rows {}
  foreach master [lsort [dict keys $by_master]] {
    set values [dict get $by_master $master]
    lappend rows [format "%-20s %6d %6d %6d  %s" $master [llength $values] [tcl::mathop::+ {*}$values] \
      [at_most_eight $values] [histogram $values]]
  }
  return $rows
}

# the two largest buffers, each with how many of its cells drive eight or fewer
proc oversized {by_master} {
  lmap master {sg13g2_buf_8 sg13g2_buf_16} {
    set values [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {}}]
    format "%d %s" [at_most_eight $values] $master
  }
}

set lines {}
lappend lines "2. Register clock tree" ""
foreach clock [lsort -unique [lmap pin $register_pins {lindex $pin 1}]] {
  set pins [lsearch -all -inline -index 1 $register_pins $clock]
  set depths [lmap pin $pins {lindex $pin 3}]
  set repeaters [lmap pin $pins {lindex $pin 4}]
  lappend lines [format "%-9s %6d register clock pins, levels %d to %d cells from the port (%d to %d without the\
    clock gates)" $clock [llength $pins] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [tcl::mathfunc::min {*}$repeaters] [tcl::mathfunc::max {*}$repeaters]]
}
if {[llength $macro_pins]} {
  set depths [lmap pin $macro_pins {lindex $pin 3}]
  lappend lines [format "SRAM branch: %d macro clock pins, levels %d to %d cells from the port" [llength $macro_pins] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

set leaves {}
foreach pin $register_pins {
  dict incr leaves [lindex $pin 2]
}
set by_master {}
foreach {leaf sinks} $leaves {
  set master [expr {$leaf eq "port" ? "port" : [lindex [dict get $instances $leaf] 1]}]
  dict lappend by_master $master $sinks
}
lappend lines "" "leaf drivers (cells that drive register clock pins), sinks per leaf as sinks:leaves"
lappend lines [format "%-20s %6s %6s %6s  %s" master leaves sinks "<= 8" histogram]
lappend lines {*}[master_rows $by_master]
set mixed 0
foreach {leaf sinks} $leaves {
  if {$leaf ne "port" && [dict get $tree $leaf fanout] > $sinks} {
    incr mixed
  }
}
lappend lines "leaves that drive other tree cells besides registers: $mixed"
lappend lines "leaves of sg13g2_buf_8 or sg13g2_buf_16 with 8 sinks or fewer: [join [oversized $by_master] {, }]"

set above {}
dict for {name cell} $tree {
  if {[dict get $cell kind] ne "gate" && [dict get $cell feeds_registers] && [dict get $cell registers] == 0} {
    dict lappend above [lindex [dict get $instances $name] 1] [dict get $cell fanout]
  }
}
lappend lines "" "repeaters above the leaves, fanout per repeater as fanout:repeaters"
lappend lines [format "%-20s %6s %6s %6s  %s" master cells loads "<= 8" histogram]
lappend lines {*}[master_rows $above]
lappend lines "repeaters above the leaves of sg13g2_buf_8 or sg13g2_buf_16 with fanout 8 or fewer:\
  [join [oversized $above] {, }]"
set gates [llength [lmap {name cell} $tree {expr {[dict get $cell kind] eq "gate" ? 1 : [continue]}}]]
set all_gates [llength [lmap {name item} $instances {expr {[lindex $item 0] eq "gate" ? 1 : [continue]}}]]
lappend lines "clock gates on the clock network: $gates of $all_gates"
set file [open $network_dir/2_tree.txt w]
puts $file [join $lines \n]
close $file

# router power of every cell, before any activity is changed
set scene [sta::cmd_scene]
proc cell_power {name} {
  sta::instance_power [sta::find_instance $name] $::scene
}
set router {}
dict for {name item} $instances {
  dict set router [plain $name] [cell_power $name]
}

# register toggles
set toggles {}
set output_pins {}
set clock_pins {}
set data_pins {}
set other_pins {}
foreach inst $flops {
  set name [$inst getName]
  set rates {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set pin [sta::db_to_sta_pin $iterm]
    set item [list $pin [plain [[$iterm getNet] getName]]]
    if {[$iterm isOutputSignal]} {
      lappend output_pins $item
    } elseif {[role $iterm] eq "clock"} {
      lappend clock_pins $item
      dict set rates clock [lindex [get_property $pin activity] 0]
    } elseif {$pin_name eq "D"} {
      lappend data_pins $item
      dict set rates data [lindex [get_property $pin activity] 0]
    } else {
      lappend other_pins $item
    }
  }
  if {[dict exists $rates clock] && [dict exists $rates data]} {
    lappend toggles [list [plain $name] [expr {1e-6 * [dict get $rates data]}] \
      [expr {1e-6 * [dict get $rates clock]}]]
  }
}

# flip-flop internal power by pin
# A pin's activity is set anew from the SAIF's own counts, since the timer prints it to a few places only. Every
# input pin of a flip-flop is first held at its own activity, so that silencing an output does not carry on to the
# loads that it drives, and each group of pins is then silenced in turn with its duty kept.
set file [open $saif_file]
set text [read $file]
close $file
regexp {\(DURATION\s+([0-9.]+)\)} $text -> duration
set saif_values {}
foreach {- net high transitions} [regexp -all -inline -line \
    {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $text] {
  dict set saif_values [plain $net] [list [expr {$transitions / $span_ns}] [expr {double($high) / $duration}]]
}
unset text
proc activity_of {item} {
  lassign $item pin net
  if {[dict exists $::saif_values $net]} {
    return [dict get $::saif_values $net]
  }
  lassign [get_property $pin activity] density duty
  list [expr {$density * 1e-9}] $duty
}
proc set_activities {items {silent 0}} {
  set groups {}
  foreach item $items {
    lassign [activity_of $item] density duty
    dict lappend groups [list [expr {$silent ? 0 : $density}] $duty] [lindex $item 0]
  }
  dict for {value pins} $groups {
    set_power_activity -pins $pins -density [lindex $value 0] -duty [lindex $value 1]
  }
}
proc flop_internal {} {
  set sum 0.0
  foreach inst $::flops {
    set sum [expr {$sum + [lindex [cell_power [$inst getName]] 0]}]
  }
  return $sum
}

# The clock pins of ungated registers take the clock's own activity, which set_power_activity does not override,
# so the clocks are deleted and every clock pin takes its net's activity from the SAIF.
set flop_steps [list [flop_internal]]
delete_clock -all
set_activities [concat $clock_pins $data_pins $other_pins]
lappend flop_steps [flop_internal]
foreach items [list $output_pins $clock_pins $data_pins $other_pins] {
  set_activities $items 1
  lappend flop_steps [flop_internal]
}

# sign-off's table
set engines router
set signoff {}
if {$signoff_table ne ""} {
  lappend engines signoff
  set file [open $signoff_table]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "$signoff_table has a line of [llength $fields] fields, not 6: $line"
    }
    dict set signoff [lindex $fields 0] [lrange $fields 2 end]
  }
  close $file
  if {[dict size $signoff] == 0} {
    error "$signoff_table holds no instance"
  }
}

set sums {}
foreach engine $engines {
  dict for {name powers} [set $engine] {
    set class [expr {[dict exists $class_of $name] ? [dict get $class_of $name] : "not in the layout"}]
    set key [list $engine $class]
    set before [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0 0 0 0}}]
    dict set sums $key [list [expr {[lindex $before 0] + 1}] {*}[lmap sum [lrange $before 1 end] value $powers {
      expr {$sum + $value}
    }]]
  }
}

# The antenna diodes' internal power is a few negative picowatts.
proc milliwatts {watts} {
  string map {-0.000 { 0.000}} [format " %8.3f" [expr {1e3 * $watts}]]
}
set lines {}
lappend lines "5. Workload power by class, typical corner (mW), wires $wires" ""
if {"signoff" ni $engines} {
  lappend lines "The sign-off's columns are left out, because no sign-off table was given for this layout." ""
}
set header [format "%-28s %7s" class cells]
set engine_names [format "%-28s %7s" "" ""]
foreach engine $engines {
  append header [format "   %8s %8s %8s %8s" internal switching leakage total]
  append engine_names [format "   %-35s" [dict get {router router signoff sign-off} $engine]]
}
lappend lines [string trimright $engine_names] $header
set totals {}
foreach class $classes {
  set row [format "%-28s" $class]
  foreach engine $engines {
    set key [list $engine $class]
    set values [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0 0 0 0}}]
    if {$engine eq "router"} {
      append row [format " %7d  " [lindex $values 0]]
    } else {
      append row "  "
    }
    foreach value [lrange $values 1 end] {
      append row [milliwatts $value]
    }
    set before [expr {[dict exists $totals $engine] ? [dict get $totals $engine] : {0 0 0 0 0}}]
    dict set totals $engine [lmap sum $before value $values {expr {$sum + $value}}]
  }
  lappend lines $row
}
set row [format "%-28s %7d  " total [lindex [dict get $totals router] 0]]
foreach engine $engines {
  if {$engine ne "router"} {
    append row "  "
  }
  foreach value [lrange [dict get $totals $engine] 1 end] {
    append row [milliwatts $value]
  }
}
lappend lines $row
if {[dict exists $sums {router {spare cells}}]} {
  set spare_power [lmap engine $engines {
    set key [list $engine "spare cells"]
    format "%.2f uW in the %s" [expr {[dict exists $sums $key] ? 1e6 * [lindex [dict get $sums $key] 4] : 0.0}] \
      [dict get {router router signoff sign-off} $engine]
  }]
  lappend lines "spare cells in all: [join $spare_power {, }]"
}
if {"signoff" in $engines} {
  set only_router [llength [lmap name [dict keys $router] {expr {[dict exists $signoff $name] ? [continue] : 1}}]]
  if {[dict exists $sums {signoff {not in the layout}}] || $only_router} {
    set only_signoff [expr {[dict exists $sums {signoff {not in the layout}}] ? \
      [lindex [dict get $sums {signoff {not in the layout}}] 0] : 0}]
    lappend lines "instances in one table only: $only_router in the router's, $only_signoff in the sign-off's"
  }
}

lassign $flop_steps clocked all without_output without_clock without_data without_inputs
lappend lines "" "flip-flop internal power by pin, each pin group silenced in turn in the router (mW)"
lappend lines [format "  %-44s %8.3f" "output (Q)" [expr {1e3 * ($all - $without_output)}]]
lappend lines [format "  %-44s %8.3f" "clock pin (CLK)" [expr {1e3 * ($without_output - $without_clock)}]]
lappend lines [format "  %-44s %8.3f" "data pin (D)" [expr {1e3 * ($without_clock - $without_data)}]]
lappend lines [format "  %-44s %8.3f" "other inputs (SCD, SCE, RESET_B)" \
  [expr {1e3 * ($without_data - $without_inputs)}]]
lappend lines [format "  %-44s %8.3f" "left with every pin silent" [expr {1e3 * $without_inputs}]]
lappend lines [format "  %-44s %8.3f" "router, all pins, clocks deleted" [expr {1e3 * $all}]]
lappend lines [format "  %-44s %8.3f" "router, all pins, as in the table above" [expr {1e3 * $clocked}]]
if {"signoff" in $engines} {
  set signoff_flops [lindex [dict get $sums [list signoff flip-flops]] 1]
  lappend lines [format "  %-44s %8.3f" "sign-off, all pins" [expr {1e3 * $signoff_flops}]]
  lappend lines "the sign-off's figure is not split by pin: its power step writes one internal power per instance\
    ([file tail $signoff_table]) and no figure per pin or Liberty group"
}
set file [open $network_dir/5_power.txt w]
puts $file [join $lines \n]
close $file

# registers whose data toggle faster than their clock
# A register is named as in the RTL, without the synthesis suffix and the bit index.
proc register_of {name} {
  regsub {\[[0-9]+\]$} [regsub {\$.*$} $name {}] {}
}
set registers {}
set over_limit 0
set unclocked {}
foreach item $toggles {
  lassign $item name data_rate clock_rate
  if {$clock_rate <= 0} {
    if {$data_rate > 0} {
      dict incr unclocked [register_of $name]
    }
    continue
  }
  set register [register_of $name]
  set ratio [expr {$data_rate / $clock_rate}]
  if {![dict exists $registers $register]} {
    dict set registers $register [dict create bits 0 over 0 ratio -1.0 data 0.0 clock 0.0 data_sum 0.0]
  }
  set entry [dict get $registers $register]
  dict incr entry bits
  dict set entry data_sum [expr {[dict get $entry data_sum] + $data_rate}]
  if {$ratio > $ratio_limit} {
    dict incr entry over
    incr over_limit
  }
  if {$ratio > [dict get $entry ratio]} {
    dict set entry ratio $ratio
    dict set entry data $data_rate
    dict set entry clock $clock_rate
  }
  dict set registers $register $entry
}
set ranked [lsort -real -decreasing -index 1 [lmap {register entry} $registers {
  list $register [dict get $entry ratio]
}]]
set flagged [llength [lmap item $ranked {expr {[lindex $item 1] > $ratio_limit ? 1 : [continue]}}]]
proc by_family {counts} {
  set families {}
  dict for {register count} $counts {
    dict incr families [regsub -all {\[[0-9]+\]} $register {[]}] $count
  }
  set families [lsort -integer -decreasing -stride 2 -index 1 $families]
  join [lmap {family count} $families {string cat $family " " $count}] {, }
}
set lines {}
lappend lines "6. Flip-flops whose D pin toggles faster than their clock pin, workload (toggles per us)" ""
lappend lines [format "%d of %d flip-flops toggle D more than %g times as often as CLK, in %d of %d registers" \
  $over_limit [llength $toggles] $ratio_limit $flagged [dict size $registers]]
lappend lines "  by register with every index taken off: [by_family [dict map {register entry} $registers {
  expr {[dict get $entry over] ? [dict get $entry over] : [continue]}
}]]"
if {[dict size $unclocked]} {
  lappend lines "[tcl::mathop::+ {*}[dict values $unclocked]] more flip-flops toggle D while their clock stays still"
  lappend lines "  by register with every index taken off: [by_family $unclocked]"
}
lappend lines "" [format "%-52s %5s %5s %8s %8s %8s %7s" register bits "> [format %g $ratio_limit]" "D worst" CLK \
  "D mean" ratio]
foreach item [lrange $ranked 0 [expr {$listed_registers - 1}]] {
  set entry [dict get $registers [lindex $item 0]]
  lappend lines [format "%-52s %5d %5d %8.2f %8.2f %8.2f %7.2f" [lindex $item 0] [dict get $entry bits] \
    [dict get $entry over] [dict get $entry data] [dict get $entry clock] \
    [expr {[dict get $entry data_sum] / [dict get $entry bits]}] [dict get $entry ratio]]
}
set file [open $network_dir/6_toggles.txt w]
puts $file [join $lines \n]
close $file

# register groups, in events per core_clk cycle
# A group is a register with its indices and synthesis suffix taken off. Clock edges are rising edges of the
# clock pin's net, so an ungated register reads 1.
proc per_cycle {net} {
  if {![dict exists $::saif_values $net]} {
    error "$::saif_file holds no activity of net $net"
  }
  expr {[lindex [dict get $::saif_values $net] 0] * $::cycle_ns}
}
proc family_of {name} {
  regsub -all {\[[0-9]+\]} [register_of $name] {[]}
}
set leaf_of {}
foreach pin $register_pins {
  dict set leaf_of [lindex $pin 0] [lindex $pin 2]
}
proc behind_gate {name} {
  if {![dict exists $::leaf_of $name]} {
    return 0
  }
  for {set cell [dict get $::leaf_of $name]} {$cell ne "port"} {set cell [dict get $::tree $cell parent]} {
    if {[dict get $::tree $cell kind] eq "gate"} {
      return 1
    }
  }
  return 0
}

# The data net of a bus is taken back through repeaters to its logic driver, so that a buffered bus counts
# every flip-flop it reaches.
set root_of {}
proc root_net {net} {
  set start [$net getName]
  if {[dict exists $::root_of $start]} {
    return [dict get $::root_of $start]
  }
  set seen {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver] || [dict exists $seen [$net getName]]} {
      break
    }
    dict set seen [$net getName] 1
    set input [lindex [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }] 0]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  dict set ::root_of $start $net
  return $net
}

set groups {}
set untraced 0
set bus_loads {}
foreach inst $flops {
  set name [plain [$inst getName]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && ![dict exists $nets output]} {
      dict set nets output [plain [[$iterm getNet] getName]]
    } elseif {[$iterm isInputSignal] && [role $iterm] eq "clock"} {
      dict set nets clock [plain [[$iterm getNet] getName]]
    } elseif {$pin_name eq "D"} {
      dict set nets data [plain [[$iterm getNet] getName]]
      set data_root [root_net [$iterm getNet]]
    }
  }
  foreach role {clock data output} {
    if {![dict exists $nets $role]} {
      error "flip-flop $name has no $role net"
    }
  }
  set edges [expr {[per_cycle [dict get $nets clock]] / 2.0}]
  set gated [behind_gate [$inst getName]]
  if {![dict exists $leaf_of [$inst getName]]} {
    incr untraced
  }
  set family [family_of $name]
  if {![dict exists $groups $family]} {
    dict set groups $family [dict create bits 0 gated 0 edges 0.0 output 0.0 data 0.0 idle_bits 0 idle_output 0.0]
  }
  set group [dict get $groups $family]
  dict incr group bits
  dict incr group gated $gated
  set output [per_cycle [dict get $nets output]]
  dict set group edges [expr {[dict get $group edges] + $edges}]
  dict set group output [expr {[dict get $group output] + $output}]
  dict set group data [expr {[dict get $group data] + [per_cycle [dict get $nets data]]}]
  if {$edges >= 0.99 && $output < 0.1 * $edges} {
    dict incr group idle_bits
    dict set group idle_output [expr {[dict get $group idle_output] + $output}]
  }
  dict set groups $family $group
  dict lappend bus_loads [plain [$data_root getName]] [list $family [expr {min($edges, 1.0)}]]
}

set lines {}
lappend lines "7. Register groups, workload, per core_clk cycle" ""
lappend lines [format "%.0f cycles of %.3f ns in the activity's %.0f ns" $cycles $cycle_ns $span_ns]
lappend lines [format "%d flip-flops in %d groups, %d behind a clock gate, %d on no traced clock leaf" \
  [llength $flops] [dict size $groups] [tcl::mathop::+ {*}[lmap {family group} $groups {dict get $group gated}]] \
  $untraced]
lappend lines "" [format "%-56s %6s %6s %8s %8s %8s" group bits gated "CLK edge" "Q toggle" "D toggle"]
set by_bits [lsort -integer -decreasing -stride 2 -index {1 1} $groups]
foreach {family group} $by_bits {
  set bits [dict get $group bits]
  lappend lines [format "%-56s %6d %6d %8.3f %8.3f %8.3f" $family $bits [dict get $group gated] \
    [expr {[dict get $group edges] / $bits}] [expr {[dict get $group output] / $bits}] \
    [expr {[dict get $group data] / $bits}]]
}

lappend lines "" "flip-flops clocked every cycle whose output toggles in under a tenth of their clock edges, by group"
lappend lines [format "%-56s %6s %6s %8s" group bits "of all" "Q toggle"]
set idle_total 0
foreach {family group} [lsort -integer -decreasing -stride 2 -index {1 11} $by_bits] {
  set bits [dict get $group idle_bits]
  if {$bits == 0} {
    continue
  }
  incr idle_total $bits
  lappend lines [format "%-56s %6d %6d %8.3f" $family $bits [dict get $group bits] \
    [expr {[dict get $group idle_output] / $bits}]]
}
lappend lines "$idle_total flip-flops in all"

# buses whose flip-flops mostly hold
# A bus is named like a register group. Nets that synthesis named go by the group of most of their loads.
set buses {}
foreach {root loads} $bus_loads {
  set shares [lmap load $loads {lindex $load 1}]
  if {[regexp {^_[0-9]+_$} $root]} {
    set counts {}
    foreach load $loads {
      dict incr counts [lindex $load 0]
    }
    set bus "unnamed, into [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]"
  } else {
    set bus [regsub -all {\[[0-9]+\]} $root {[]}]
  }
  if {![dict exists $buses $bus]} {
    dict set buses $bus [dict create nets 0 loads 0 clocked 0.0 toggles 0.0]
  }
  set entry [dict get $buses $bus]
  dict incr entry nets
  dict incr entry loads [llength $shares]
  dict set entry clocked [expr {[dict get $entry clocked] + [tcl::mathop::+ {*}$shares]}]
  dict set entry toggles [expr {[dict get $entry toggles] + [per_cycle $root]}]
  dict set buses $bus $entry
}
set bus_fanout 4
set bus_share 0.25
set listed {}
foreach {bus entry} $buses {
  set share [expr {[dict get $entry clocked] / [dict get $entry loads]}]
  set fanout [expr {double([dict get $entry loads]) / [dict get $entry nets]}]
  if {$fanout >= $bus_fanout && $share < $bus_share} {
    lappend listed [list $bus [dict get $entry nets] [dict get $entry loads] $fanout $share \
      [expr {[dict get $entry toggles] / [dict get $entry nets]}]]
  }
}
lappend lines "" [format "data buses into %d or more flip-flop D pins a net (through repeaters), of which under %g\
  are clocked in a cycle, by D pins" $bus_fanout $bus_share]
lappend lines [format "%-56s %6s %7s %7s %8s %8s" bus nets "D pins" "a net" clocked "toggles"]
foreach item [lrange [lsort -integer -decreasing -index 2 $listed] 0 [expr {$listed_registers - 1}]] {
  lappend lines [format "%-56s %6d %7d %7.1f %8.3f %8.3f" {*}$item]
}
if {[llength $listed] > $listed_registers} {
  lappend lines "[expr {[llength $listed] - $listed_registers}] more buses"
}
set file [open $network_dir/7_registers.txt w]
puts $file [join $lines \n]
close $file

# macro enables, share of cycles high
set lines {}
lappend lines "8. Macro enables, workload, share of time high (cycles with the pin asserted)" ""
lappend lines [format "%-44s %-34s %7s %7s %7s" macro cell A_MEN A_REN A_WEN]
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[kind $inst] ne "macro"} {
    continue
  }
  incr macros
  set row [format "%-44s %-34s" [plain [$inst getName]] [[$inst getMaster] getName]]
  foreach pin {A_MEN A_REN A_WEN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "macro [plain [$inst getName]] has no net on $pin"
    }
    set net [plain [[$iterm getNet] getName]]
    if {![dict exists $saif_values $net]} {
      error "$saif_file holds no activity of net $net on [plain [$inst getName]]/$pin"
    }
    append row [format " %7.3f" [lindex [dict get $saif_values $net] 1]]
  }
  lappend lines $row
}
if {$macros == 0} {
  error "the database holds no macro"
}
set file [open $network_dir/8_macros.txt w]
puts $file [join $lines \n]
close $file

set file [open $network_dir/inputs.txt w]
puts $file "activity $saif_file"
puts $file [format "window_ns %.0f" $span_ns]
puts $file "annotated $matched $drivers"
puts $file "parasitics [expr {$spef_file eq "" ? "estimated from placement" : $spef_file}]"
puts $file "sign-off table [expr {$signoff_table eq "" ? "none" : $signoff_table}]"
puts $file "liberty $::env(NETWORK_LIBS)"
close $file
