# Rule verdicts of the project's checks

set failures 0

# print one rule's verdict
proc check {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}
