source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] held_wires.tcl]

set started [clock seconds]
open_corners start
set block [ord::get_db_block]

# base objects
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [plain_name $inst]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }
}

proc is_register {inst} {
  expr {[[$inst getMaster] isBlock] || [string match sg13g2_*df* [[$inst getMaster] getName]]}
}

proc location {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin]
}

# registers and ports in the combinational fan-in of a net
proc fanin_sources {net} {
  set sources {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      dict set sources [$bterm getName] 1
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set sources [regsub {\$.*} [plain_name $inst] {}] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
  lsort [dict keys $sources]
}

# pin of a two-input product term that pairs with the pin on the given net (A1 with A2, B1 with B2)
proc partner_net {inst net} {
  foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
    set iterm [$inst findITerm $first]
    if {$iterm ne "NULL" && [$iterm getNet] eq $net} {
      return [pin_net $inst $second]
    }
  }
  error "[$inst getName] has no product term on [$net getName]"
}

proc expect_sources {what net expected} {
  set found [fanin_sources $net]
  if {$found ne [lsort $expected]} {
    error "$what ([$net getName]) is not the expected function: its fan-in is $found"
  }
}

set ctrl_reg [register u_control.age_enable]
set wdata_reg [register {u_control.access_wdata[1]}]
set rdata_reg [register {u_control.hs_rdata[1]}]
set err_reg [register u_output.out_err]
set last_reg [register u_output.out_last]
set evicted_regs [list [register {u_output.g_context[0].evicted}] [register {u_output.g_context[1].evicted}]]

set address [lmap bit {2 3 4 5 6 7 8 9 10 11} { format {u_control.access_addr[%d]} $bit }]

# The write enable of CTRL is the term that pairs with write data bit 0 in AGE_ENABLE's next state.
set ctrl_next [[driver [pin_net $ctrl_reg D]] getInst]
set write_ctrl [partner_net $ctrl_next [pin_net [register {u_control.access_wdata[0]}] Q]]
expect_sources "CTRL write" $write_ctrl [concat $address {u_control.state[0] u_control.state[1] u_control.state[2]} \
  u_control.u_request_sync.q]

# The CTRL decode is the term that pairs with AGE_ENABLE in the read-back of bit 0. The register holds the
# complement of AGE_ENABLE, whose reset value is 1, so the read-back takes it through an inverter.
set ctrl_value {}
foreach iterm [loads [pin_net $ctrl_reg Q]] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] in {sg13g2_inv_1 sg13g2_inv_2}} {
    set ctrl_value [pin_net $inst Y]
  }
}
set ctrl_decode {}
foreach iterm [loads $ctrl_value] {
  set inst [$iterm getInst]
  if {$inst ne $ctrl_next && [string match sg13g2_a2* [[$inst getMaster] getName]]} {
    set ctrl_decode [partner_net $inst $ctrl_value]
  }
}
if {$ctrl_decode eq ""} {
  error "no read-back term of AGE_ENABLE"
}
expect_sources "CTRL decode" $ctrl_decode $address

# the old next state of read data bit 1
set rdata_next [pin_net $rdata_reg D]

# out_err's next state is a NOR of the inverted last-beat flag, which out_last also takes through an
# inverter, and the inverted payload error of the event at the beat select
set err_gate [[driver [pin_net $err_reg D]] getInst]
set last_next [pin_net $last_reg D]
set last_inverted [pin_net [[driver $last_next] getInst] A]
set error_pin {}
foreach pin {A B} {
  if {[pin_net $err_gate $pin] ne $last_inverted} {
    set error_pin $pin
  }
}
if {[[$err_gate getMaster] getName] ni {sg13g2_nor2_1 sg13g2_nor2_2} || $error_pin eq "" \
    || [pin_net $err_gate [expr {$error_pin eq "A" ? "B" : "A"}]] ne $last_inverted} {
  error "out_err's next state is not the NOR of the last-beat flag and the payload error"
}
set error_inverted [pin_net $err_gate $error_pin]

# The header beat's evicted bit is merged with the beat-header select, so the change selects the contexts'
# flags itself, by the copy of the beat select with the fewest loads among the buffers and inverters that
# repeat it. The register's own output is left alone, because it starts the output bank select.
set beat_select [pin_net [register u_output.beat_sel] Q]
set select_copies {}
set pending [list $beat_select 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  dict set select_copies [$net getName] [list $net $inverted [llength [loads $net]]]
  foreach iterm [loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pending [pin_net [$iterm getInst] X] $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend pending [pin_net [$iterm getInst] Y] [expr {!$inverted}]
    }
  }
}
dict unset select_copies [$beat_select getName]
set beat_select_copy {}
set fewest 8
dict for {name copy} $select_copies {
  lassign $copy net inverted count
  if {$count < $fewest} {
    set beat_select_copy $copy
    set fewest $count
  }
}
if {$beat_select_copy eq ""} {
  error "every copy of the beat select has 8 loads"
}

# clock, reset and scan of the new register
# The register takes AGE_ENABLE's leaf, which no clock gate drives, its core reset net and scan enable net,
# and follows it in its scan chain.
set clock_net [pin_net $ctrl_reg CLK]
for {set net $clock_net} {[llength [$net getBTerms]] == 0} {set net [pin_net $inst A]} {
  set inst [[driver $net] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    error "[plain_name $clock_net] is behind [$inst getName] ([[$inst getMaster] getName]), not a buffer"
  }
}
if {[[lindex [$net getBTerms] 0] getName] ne "core_clk"} {
  error "[plain_name $clock_net] is not on core_clk"
}
set reset_net [pin_net $ctrl_reg RESET_B]
set reset_sources [fanin_sources $reset_net]
if {[lsearch -glob $reset_sources u_core_reset.*] < 0 || [lsearch -glob $reset_sources u_datapath_reset.*] >= 0} {
  error "[plain_name $reset_net] is not on the core reset: $reset_sources"
}
set scan_enable_net [pin_net $ctrl_reg SCE]
set chain_net [pin_net $ctrl_reg Q]
set chain_next {}
foreach iterm [loads $chain_net] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set chain_next $iterm
  }
}
if {$chain_next eq ""} {
  error "AGE_ENABLE ends no scan segment"
}

# spare cells
# A spare is free while its output is open. Each use takes the free spare of its kind nearest to a point
# whose output no wire crosses, because the router needs that pin's access and would move the wire. The
# spares' own tie nets may cross it and be routed again.
set used {}
set wire_boxes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL" && ![string match spare_*_tie_* [$net getName]]} {
    set box [$wire getBBox]
    lappend wire_boxes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc output_clear {iterm} {
  set pin [$iterm getBBox]
  set pitch [dbu 0.48]
  set x0 [expr {[$pin xMin] - $pitch}]
  set x1 [expr {[$pin xMax] + $pitch}]
  set y0 [$pin yMin]
  set y1 [$pin yMax]
  set shape [odb::dbShape]
  foreach item $::wire_boxes {
    lassign $item net net_x0 net_y0 net_x1 net_y1
    if {$net_x1 < $x0 || $net_x0 > $x1 || $net_y1 < $y0 || $net_y0 > $y1} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $::min_routing_layer && [$shape xMax] > $x0 \
          && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        return 0
      }
    }
  }
  return 1
}

# free spares of a kind with a clear output, each as its instance and location
set clear_outputs {}
proc free_spares {kind} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_g*_${kind}_* $name] || $name in $::used} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
    if {[$output getNet] ne "NULL"} {
      continue
    }
    if {![dict exists $::clear_outputs $name]} {
      dict set ::clear_outputs $name [output_clear $output]
    }
    if {[dict get $::clear_outputs $name]} {
      lappend found [list $inst {*}[location $inst]]
    }
  }
  return $found
}

proc take_spare {inst} {
  lappend ::used [$inst getName]
  return $inst
}

proc free_spare {kind x y} {
  set nearest {}
  set distance 1e18
  foreach candidate [free_spares $kind] {
    lassign $candidate inst inst_x inst_y
    set here [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    error "no free spare $kind with a clear output"
  }
  take_spare $nearest
}

proc centre {objects} {
  set xs {}
  set ys {}
  foreach object $objects {
    if {[string match *dbNet* $object]} {
      set object [[driver $object] getInst]
    }
    lassign [location $object] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
    [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
}

# Spares and their tie nets are dont_touch, which bars connections, so the mark comes off for the edit and
# goes back after it.
set marked {}
proc editable {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::marked $object
  }
}

proc connect {inst pin net} {
  editable $inst
  editable $net
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    editable [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {inst pin} {
  editable $inst
  set net [odb::dbNet_create [ord::get_db_block] "evict_[$inst getName]_$pin"]
  [$inst findITerm $pin] connect $net
  return $net
}

# TopMetal1 carries the grid's straps, so the change leaves that mask as it is. The global router gets no
# room on it for the new wires. A lower top layer for the detailed router would route every net with wire
# on TopMetal1 again.
set_global_routing_layer_adjustment TopMetal1 1.0

set signatures [net_signatures]
global_route -start_incremental

# EVICT_ERR and its write
set evict_reg [free_spare sdfrbpq_1 {*}[centre [list $ctrl_reg $wdata_reg [[driver $write_ctrl] getInst]]]]
set evict_select [free_spare mux2_1 {*}[location $evict_reg]]
set evict_err [new_net $evict_reg Q]
connect $evict_select A0 $evict_err
connect $evict_select A1 [pin_net $wdata_reg Q]
connect $evict_select S $write_ctrl
connect $evict_reg D [new_net $evict_select X]
connect $evict_reg CLK $clock_net
connect $evict_reg RESET_B $reset_net
connect $evict_reg SCE $scan_enable_net
connect $evict_reg SCD $chain_net
connect [$chain_next getInst] [[$chain_next getMTerm] getName] $evict_err

# CTRL read-back: bit 1 gains EVICT_ERR at the CTRL decode
set readback [free_spare a21oi_1 {*}[centre [list $rdata_reg $rdata_next $ctrl_decode $evict_reg]]]
set readback_invert [free_spare inv_1 {*}[location $rdata_reg]]
connect $readback A1 $ctrl_decode
connect $readback A2 $evict_err
[$rdata_reg findITerm D] disconnect
connect $readback B1 $rdata_next
connect $readback_invert A [new_net $readback Y]
connect $rdata_reg D [new_net $readback_invert Y]

# A load more than 450 um from its driver gets spare buffers. From the driver on, each buffer is the free one
# within 450 um that adds the least detour on the way to the load, with the distance it covers counted in its
# favour.
set repeater_reach 450.0
set buffers {}
set spans {}
proc manhattan {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc repeat_to {net inst pin} {
  set here [location [[driver $net] getInst]]
  set goal [location $inst]
  set reach [dbu $::repeater_reach]
  set span [microns [manhattan $here $goal]]
  set stages 1
  while {[manhattan $here $goal] > $reach} {
    set left [manhattan $here $goal]
    set best {}
    set best_cost 1e18
    foreach candidate [concat [free_spares buf_4] [free_spares buf_2]] {
      lassign $candidate buffer x y
      set step [manhattan $here [list $x $y]]
      set rest [manhattan [list $x $y] $goal]
      if {$step > $reach || $rest >= $left} {
        continue
      }
      set cost [expr {$step + $rest - $left - 0.25 * $step}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
      }
    }
    if {$best eq ""} {
      error "no free spare buffer on the way from [plain_name $net] to [$inst getName]/$pin"
    }
    lassign $best buffer x y
    take_spare $buffer
    connect $buffer A $net
    set net [new_net $buffer X]
    lappend ::buffers [$buffer getName]
    set here [list $x $y]
    incr stages
  }
  connect $inst $pin $net
  lappend ::spans [format "%s/%s %.0f um in %d stages" [$inst getName] $pin $span $stages]
}

# out_err: the last beat also carries the evicted flag of its own event while EVICT_ERR is set
# The new term replaces the inverted payload error at the NOR with the last-beat flag by its AND with the
# complement of EVICT_ERR and the event's evicted flag. The term is formed beside out_err's gate, where the
# beat select is, and the two contexts' flags come to it from their registers.
lassign $beat_select_copy select_net select_inverted
set evicted_flags [lmap reg $evicted_regs { pin_net $reg Q }]
if {$select_inverted} {
  set evicted_flags [lreverse $evicted_flags]
}
set evicted_select [free_spare mux2_1 {*}[location $err_gate]]
set evicted_term [free_spare nand2_1 {*}[location $err_gate]]
set error_term [free_spare nand2_1 {*}[location $err_gate]]
set error_invert [free_spare inv_1 {*}[location $err_gate]]
repeat_to [lindex $evicted_flags 0] $evicted_select A0
repeat_to [lindex $evicted_flags 1] $evicted_select A1
repeat_to $select_net $evicted_select S
repeat_to [new_net $evicted_select X] $evicted_term B
connect $error_term A $error_inverted
connect $error_term B [new_net $evicted_term Y]
connect $error_invert A [new_net $error_term Y]
connect $err_gate $error_pin [new_net $error_invert Y]

# the long net from the control block to the output stage
repeat_to $evict_err $evicted_term A

foreach object $marked {
  $object setDoNotTouch 1
}

# fanout of every net that gained a load
set changed {}
dict for {name pins} [net_signatures] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
    lappend changed $name
  }
}
foreach name $changed {
  set net [$block findNet $name]
  set count [llength [loads $net]]
  if {$count > 8 && ![string match spare_*_tie_* $name]} {
    error "[plain_name $net] has $count loads"
  }
}
puts "evict eco: [llength $used] spare cells used, [llength $changed] nets changed: [lmap name $changed { string map {\\ {}} $name }]"

destroy_changed_wires $signatures
global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt

# held windows, 50 um around each changed net's pins
set margin [dbu 50.0]
set windows {}
foreach name $changed {
  set boxes [lmap iterm [[$block findNet $name] getITerms] { [$iterm getInst] getBBox }]
  lappend windows [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]]
}
set pitch [dbu 0.48]
set frees {}
foreach name $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      lappend frees [list [expr {[$pin xMin] - $pitch}] [$pin yMin] [expr {[$pin xMax] + $pitch}] [$pin yMax]]
    }
  }
}

# route, with the other nets held
lassign [route_held eco $windows $frees $changed] held markers antennas
puts "evict eco: $held nets held, free over spare outputs: [string map {\\ {}} $freed]"
check_placement -verbose
set routed [clock seconds]
save_stage eco

# scan chains: the new register lengthens the chain that holds AGE_ENABLE
set chain_first {}
set net [pin_net $evict_reg SCD]
while {[llength [$net getBTerms]] == 0} {
  set inst [[driver $net] getInst]
  if {[is_register $inst]} {
    set chain_first $inst
    set net [pin_net $inst SCD]
  } else {
    set net [pin_net $inst A]
  }
}
set file [open $::env(BASE_SCAN_CHAINS)]
set base_report [split [string trimright [read $file]] \n]
close $file
set report {}
set sizes {}
foreach line $base_report {
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain flops first last]} {
    if {$first eq [plain_name $chain_first]} {
      set line [format "%-6d %6d  %-40s %s" $chain [incr flops] $first $last]
      set evict_chain $chain
    }
    if {![string match u_ahb.* $first]} {
      lappend sizes $flops
    }
  } elseif {[string match "core_clk chains*" $line]} {
    set smallest [tcl::mathfunc::min {*}$sizes]
    set largest [tcl::mathfunc::max {*}$sizes]
    set line [format "core_clk chains hold %d to %d flops, a spread of %.1f%%" $smallest $largest \
      [expr {200.0 * ($largest - $smallest) / ($smallest + $largest)}]]
  }
  lappend report $line
}
if {![info exists evict_chain]} {
  error "the chain from [plain_name $chain_first] is not in the scan chain report"
}
set file [open $reports_dir/scan_chains.rpt w]
puts $file [join $report \n]
close $file

# timing through the change on extracted wires
read_routed_parasitics eco
set outputs {}
foreach name $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs "$name/[[$iterm getMTerm] getName]"
    }
  }
}
set path_report $reports_dir/eco_paths.rpt
report_checks -path_delay max -through [get_pins $outputs] -corner slow -fields {slew cap fanout} \
  -format full_clock_expanded > $path_report
foreach corner $corners {
  report_checks -path_delay min -through [get_pins $outputs] -corner $corner -fields {slew cap fanout} \
    -format full_clock_expanded >> $path_report
}
set slacks {}
foreach corner $corners {
  foreach delay {max min} {
    set path [sta::find_timing_paths -path_delay $delay -through [get_pins $outputs] -corner $corner]
    lappend slacks [format "%s %s %.3f ns" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [get_property $path slack]]
  }
}

# report
set lines [list "evict eco: spare cells used" ]
foreach name $used {
  set inst [$block findInst $name]
  lappend lines [format "  %s %s at %.2f %.2f" $name [[$inst getMaster] getName] \
    {*}[lmap value [location $inst] { microns $value }]]
}
lappend lines "evict eco: nets changed [llength $changed]"
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  lappend lines [format "  %s %.2f um" [string map {\\ {}} $name] [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]]
}
foreach span $spans {
  lappend lines "evict eco: repeated connection to $span"
}
lappend lines "evict eco: spare buffers [join $buffers { }]"
lappend lines "evict eco: [$evict_reg getName] follows [$ctrl_reg getName] in scan chain $evict_chain"
lappend lines "evict eco: nets held $held, free over spare outputs [string map {\\ {}} $freed]"
lappend lines "evict eco: router $markers drc markers, $antennas antenna violations"
lappend lines "evict eco: worst slack through the change: [join $slacks {, }]"
lappend lines [format "evict eco: %d s to the routed database" [expr {$routed - $started}]]
set file [open $reports_dir/eco.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {$markers || $antennas} {
  error "the change left $markers drc markers and $antennas antenna violations"
}
