lassign $argv source_netlist broken_netlist

set file [open $source_netlist]
set text [read $file]
close $file

# loads of every net
set statements [split $text ";"]
set loads {}
set index 0
foreach statement $statements {
  if {[regexp {^\s*sg13g2_\w+\s} $statement]} {
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $statement] {
      dict lappend loads [string trim $net] [list $index $pin]
    }
  }
  incr index
}

proc pin_net {index pin} {
  if {![regexp "\\.$pin\\((\[^()\]*)\\)" [lindex $::statements $index] -> net]} {
    error "no pin $pin in [lindex $::statements $index]"
  }
  string trim $net
}

proc instance_name {index} {
  regexp {^\s*\w+\s+(\S+)} [lindex $::statements $index] -> name
  return $name
}

# next scan flop behind a net, through buffers, delay cells and the inverter pairs of timing repair
proc next_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {![dict exists $::loads $net]} {
      break
    }
    set buffer ""
    foreach load [dict get $::loads $net] {
      lassign $load index pin
      if {$pin eq "SCD"} {
        return $index
      }
      if {$pin eq "A" && [regexp {^\s*sg13g2_(buf|dlygate|inv)} [lindex $::statements $index] -> kind]} {
        set buffer $index
        set output [expr {$kind eq "inv" ? "Y" : "X"}]
      }
    }
    if {$buffer eq ""} {
      break
    }
    set net [pin_net $buffer $output]
  }
  error "no scan flop behind $net"
}

# chain 7 skips its first flop
set first [next_flop {scan_in[7]}]
set second [next_flop [pin_net $first Q]]
set statement [lindex $statements $second]
regexp {\.SCD\([^()]*\)} $statement old
lset statements $second [string map [list $old ".SCD([pin_net $first SCD] )"] $statement]
puts "chain 7 bypasses [instance_name $first]"

# chains 3 and 4 swap outputs
set text [string map {{scan_out[3]} {scan_out[4]} {scan_out[4]} {scan_out[3]}} [join $statements ";"]]
puts "chains 3 and 4 swap scan_out"

set file [open $broken_netlist w]
puts -nonewline $file $text
close $file
