# PASS and FAIL lines of the project's own checks

set failures {}
proc check {name ok message} {
  if {$ok} {
    puts "PASS $name: $message"
  } else {
    puts "FAIL $name: $message"
    lappend ::failures $name
  }
}

proc check_finish {label} {
  if {[llength $::failures]} {
    puts "$label FAIL: [lsort -unique $::failures]"
    exit 1
  }
  puts "$label PASS"
  exit 0
}
