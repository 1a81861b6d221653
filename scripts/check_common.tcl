set failures 0

proc result {passed text} {
  if {$passed} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}
