set failures 0

proc result {item passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
