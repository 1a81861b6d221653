# Reading the block's timing models as text, for the views' read-back in the router and in plain tclsh.
# A table is read at the conditions in ::port_conditions, linearly between its index points.

# the clock periods of each mode, as the interface gives them
set mode_periods {
  func  {core_clk 8.333 fab_clk 10.0}
  shift {core_clk 40.0 fab_clk 40.0}
  mbist {core_clk 8.333 fab_clk 10.0}
}

proc load_model {file_name} {
  set file [open $file_name]
  set ::liberty [read $file]
  close $file
  set ::templates {}
  foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $::liberty] {
    set variables {}
    set indexes {}
    foreach {match number variable} [regexp -all -inline {variable_(\d) : (\w+);} $body] {
      lappend variables $variable
    }
    foreach {match number values} [regexp -all -inline {index_(\d)\("([^"]*)"\)} $body] {
      lappend indexes [split $values ,]
    }
    dict set ::templates $name [list $variables $indexes]
  }
}

proc model_library {} {
  regexp {library \((\w+)\)} $::liberty -> name
  return $name
}

proc model_cells {} {
  lmap {match name} [regexp -all -inline {\n  cell ?\("?(\w+)"?\) \{} $::liberty] { set name }
}

# pin names and directions of the cell
proc model_pins {} {
  set pins {}
  foreach {match name direction} [regexp -all -inline {\n    pin\("([^"]+)"\) \{\s*direction : (\w+);} $::liberty] {
    dict set pins $name $direction
  }
  return $pins
}

proc between {points values at} {
  if {[llength $points] == 1} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $points] - 1 && $at > [lindex $points $index]} {incr index} {}
  set x0 [lindex $points $index-1]
  set x1 [lindex $points $index]
  set y0 [lindex $values $index-1]
  set y1 [lindex $values $index]
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

proc table_value {template rows} {
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  lassign [dict get $::templates $template] variables indexes
  set first [dict get $::port_conditions [lindex $variables 0]]
  if {[llength $variables] == 1} {
    return [between [lindex $indexes 0] [lindex $rows 0] $first]
  }
  set second [dict get $::port_conditions [lindex $variables 1]]
  set column [lmap row $rows { between [lindex $indexes 1] $row $second }]
  between [lindex $indexes 0] $column $first
}

# the text of one pin's group, empty if the model has no such pin
proc pin_text {pin} {
  set start [string first "\n    pin(\"$pin\") \{" $::liberty]
  if {$start < 0} {
    return ""
  }
  string range $::liberty $start [string first "\n    \}" $::liberty $start]
}

# the capacitance of one pin, its rise capacitance where the model gives one, as a timer reads it for a
# rising and a falling output alike when both are equal
proc model_pin_capacitance {pin} {
  set body [pin_text $pin]
  if {$body eq ""} {
    error "the model has no pin $pin"
  }
  if {[regexp {\n      rise_capacitance : ([0-9.eE+-]+);} $body -> value] ||
      [regexp {\n      capacitance : ([0-9.eE+-]+);} $body -> value]} {
    return $value
  }
  error "the model gives pin $pin no capacitance"
}

# the timing groups of one pin, each a dict of type, related (pin), side (early with an sdf_cond, late
# otherwise), values (table name to its value at the port conditions) and rows (table name to its rows)
proc pin_timings {pin} {
  set timings {}
  foreach group [lrange [split [string map [list "timing() \{" \x01] [pin_text $pin]] \x01] 1 end] {
    if {![regexp {timing_type : (\w+);} $group -> type]} {
      continue
    }
    set related ""
    regexp {related_pin : "([^"]+)";} $group -> related
    set timing [dict create type $type related $related \
      side [expr {[string match "*sdf_cond*" $group] ? "early" : "late"}] values {} rows {}]
    foreach {match table template values} \
        [regexp -all -inline {(\w+)\((\w+)\) \{\s*values\(([^;]*)\);} $group] {
      set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row \"] , }]
      dict set timing values $table [table_value $template $rows]
      dict set timing rows $table $rows
    }
    lappend timings $timing
  }
  return $timings
}

# {timing_type early|late {table value}} of one pin, against any clock
proc model_arcs {pin} {
  set arcs {}
  foreach timing [pin_timings $pin] {
    dict for {table value} [dict get $timing values] {
      dict set arcs [dict get $timing type] [dict get $timing side] $table $value
    }
  }
  return $arcs
}

proc largest {arcs type side tables} {
  tcl::mathfunc::max {*}[lmap table $tables { dict get $arcs $type $side $table }]
}

proc smallest {arcs type side tables} {
  tcl::mathfunc::min {*}[lmap table $tables { dict get $arcs $type $side $table }]
}
