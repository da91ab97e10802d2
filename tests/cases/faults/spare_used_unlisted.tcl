# deliberate test bug: the first used spare gate left off the connection list
lassign $argv list_file bad_file
set handle [open $list_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set cell ""
foreach line $lines {
  if {[regexp {^\s*spare\s+(spare_\d+_\d+_([A-Za-z0-9]+)_\d+)\s} $line -> name kind] && ![regexp {^(SDF|TIE)} $kind]} {
    set cell $name
    break
  }
}
if {$cell eq ""} {
  error "$list_file names no used spare gate"
}

set kept {}
set removed 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] in {spare connect} && [lindex $words 1] eq $cell} {
    incr removed
    continue
  }
  lappend kept $line
}
set handle [open $bad_file w]
puts $handle [join $kept \n]
close $handle
puts "$cell left off the list, $removed lines removed"
