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
