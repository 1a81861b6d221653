lassign $argv source target
set ports [lrange $argv 2 end]

set input [open $source]
set text [read $input]
close $input

if {![regexp -indices {module\s+evb\s*\(([^;]*)\)\s*;} $text -> header]} {
  puts stderr "$source: no module evb"
  exit 1
}
lassign $header first last
set names [regexp -all -inline {[^\s,]+} [string range $text $first $last]]

# The port leaves the list and stays as a wire, so its drivers and their loads are unchanged.
foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    puts stderr "$source: evb has no port $port"
    exit 1
  }
  set names [lreplace $names $index $index]
  if {![regsub -line "^(\\s*)output(\\s+\[^;\]*\\m$port\\s*;)" $text {\1wire\2} text]} {
    puts stderr "$source: no output declaration of $port"
    exit 1
  }
}

set output [open $target w]
puts -nonewline $output [string range $text 0 [expr {$first - 1}]]
puts -nonewline $output [join $names ", "]
puts -nonewline $output [string range $text [expr {$last + 1}] end]
close $output
