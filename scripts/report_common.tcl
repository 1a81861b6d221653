# cell and macro area of a block, and its core area, in um2, as the specification measures utilization:
# cells with scan flops, repair and tree buffers, without fill and decap cells
# a database name without its escapes
proc plain {name} {
  string map {\\ {}} $name
}

# the net on a cell's first output, or NULL
proc output_net {inst} {
  set iterm [$inst getFirstOutput]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc cell_areas {block} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match sg13g2_decap_* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  list $cell_area $macro_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}

set network_wire_values [file join [file dirname [info script]] .. flow wire_values.tcl]

# one corner's views of a build for the network report: Liberty, database, constraints and parasitics, after
# every input has been found. A routed database reads its SPEF. An unrouted one takes no SPEF and estimates its
# wires from placement with the flow's wire table, whose nominal values are those of the typical corner.
proc read_network_view {spef_file libs more_inputs} {
  foreach path [list $::env(NETWORK_DB) $::env(NETWORK_SDC) {*}$spef_file {*}$libs {*}$more_inputs] {
    if {![file readable $path]} {
      error "no input at $path"
    }
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(NETWORK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(NETWORK_SDC)
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed && $spef_file eq ""} {
    error "$::env(NETWORK_DB) is routed, but no SPEF is named for it"
  } elseif {!$routed && $spef_file ne ""} {
    error "$::env(NETWORK_DB) has no routed wire, so $spef_file is not of it"
  }
  if {$routed} {
    read_spef $spef_file
    return "extracted ($spef_file)"
  }
  source $::network_wire_values
  estimate_parasitics -placement
  return "estimated from placement"
}
