set out_dir $::env(SYNTH_DIR)
set sources $argv
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

set_thread_count $::env(THREADS)

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops, delay cells and tri-state drivers are left to layout. The library bars sg13g2_slgcp_1 itself,
# so it is used only where set_clock_gating names it.
set_dont_use {
  sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate4sd*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2
}

read_rtl -top evb $sources

# registers as written
set_reset_inputs {core_rst_n fab_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist $out_dir/evb.synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt

# cell classes and units
proc add {table key amount} {
  upvar $table sum
  if {![info exists sum($key)]} {
    set sum($key) 0
  }
  set sum($key) [expr {$sum($key) + $amount}]
}

foreach class {flops clock_gates logic inverters buffers ties macros} {
  set class_cells($class) 0
  set class_area($class) 0.0
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![info exists area_of($master)]} {
    set area_of($master) [get_property [get_lib_cells */$master] area]
  }
  switch -glob $master {
    RM_IHPSG13_* { set class macros }
    sg13g2_dfrbp* - sg13g2_sdf* - sg13g2_dl* { set class flops }
    sg13g2_slgcp_* - sg13g2_lgcp_* { set class clock_gates }
    sg13g2_buf_* { set class buffers }
    sg13g2_inv_* { set class inverters }
    sg13g2_tie* { set class ties }
    default { set class logic }
  }
  add class_cells $class 1
  add class_area $class $area_of($master)

  # flops by unit, links folded together
  set path [split [get_full_name $cell] .]
  if {[llength $path] < 2} {
    set unit top
  } elseif {[string match g_* [lindex $path 0]] && [llength $path] > 2} {
    set unit [regsub {\[[0-9]+\]$} [lindex $path 0] {[*]}].[lindex $path 1]
  } else {
    set unit [regsub {\[[0-9]+\]$} [lindex $path 0] {[*]}]
  }
  if {$class eq "flops"} {
    add unit_flops $unit 1
    add unit_area $unit $area_of($master)
  }
}

set report [open $out_dir/evb.synth.rpt w]
puts $report [format "%-12s %8s %12s" class cells area_um2]
foreach class {flops clock_gates logic inverters buffers ties macros} {
  puts $report [format "%-12s %8d %12.1f" $class $class_cells($class) $class_area($class)]
  add class_cells total $class_cells($class)
  add class_area total $class_area($class)
}
puts $report [format "%-12s %8d %12.1f" total $class_cells(total) $class_area(total)]
puts $report [format "%-12s %8d %12.1f" "without macros" [expr {$class_cells(total) - $class_cells(macros)}] \
  [expr {$class_area(total) - $class_area(macros)}]]

puts $report ""
puts $report [format "%-28s %8s %12s" unit flops area_um2]
foreach unit [lsort [array names unit_flops]] {
  puts $report [format "%-28s %8d %12.1f" $unit $unit_flops($unit) $unit_area($unit)]
}
close $report
