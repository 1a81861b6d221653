# Length of every net on each layer as the estimates see it, read from estimates with one layer at 1 fF and
# 1 ohm a micron and the others at nothing: global routes by layer, none.spef with the cuts alone, and
# steiner.spef with the placement estimate's Steiner trees.
source [file join [file dirname [info script]] .. .. flow corners.tcl]

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
define_corners typ
foreach lib $lib_files {
  read_liberty -corner typ $lib
}
read_db $results_dir/$::env(STAGE).odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach chosen {Metal2 Metal3 Metal4 Metal5 TopMetal1 none} {
  foreach layer $layers {
    set value [expr {$layer eq $chosen ? 1e-3 : 0.0}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  estimate_parasitics -global_routing -spef_file $out_dir/$chosen.spef
}

set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
estimate_parasitics -placement -spef_file $out_dir/steiner.spef
