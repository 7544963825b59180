source [file dirname [info script]]/session.tcl

# READ BACK
# The hand-off SDC alone, in a fresh session, must give the timer exactly the
# constraints that the project's SDC gave it.
read_constraints $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)

# Commands are compared as a set, since write_sdc lists the derates of
# library cells in no fixed order.
proc commands {file} {
  set text [read [set channel [open $file]]]
  close $channel
  set found {}
  set pending ""
  foreach line [split $text \n] {
    if {$pending eq "" && [regexp {^\s*(#|$)} $line]} continue
    append pending $line \n
    if {![string match {*\\} $line]} {
      lappend found [string trimright $pending]
      set pending ""
    }
  }
  return [lsort $found]
}
set expected [commands $::env(HANDOFF_RAW)]
set found [commands $::env(HANDOFF_OUT)]
set missing {}
foreach command $expected {
  if {$command ni $found} {
    lappend missing $command
  }
}
set extra {}
foreach command $found {
  if {$command ni $expected} {
    lappend extra $command
  }
}
if {[llength $missing] || [llength $extra] || [llength $expected] != [llength $found]} {
  error "$::env(HANDOFF_SDC) reads back differently: [llength $missing] commands missing, [llength $extra] new\n\
    first missing: [string range [lindex $missing 0] 0 200]\n  first new: [string range [lindex $extra 0] 0 200]"
}
puts "READBACK $::env(HANDOFF_SDC): [llength $found] commands, as the project's SDC gave them"
