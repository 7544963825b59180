source [file dirname [info script]]/../common/libraries.tcl

set_thread_count $::env(HANDOFF_THREADS)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set corner_process {slow SS fast FF}
if {![dict exists $corner_process $corner]} {
  error "unknown corner $corner"
}
if {$level ni {emt_bank almonte_emt}} {
  error "unknown level $level"
}

# LIBERTY
# One corner a session, so that every arc and every mean clock arrival is of
# that corner alone. The sequential libraries are read from copies without
# 'when' on the clock gates' clock arcs, since with the stock text OpenSTA
# passes no edge through a gate whose test enable is held at 1 (shift mode).
# The bank reads the SRAMs' typical view at every corner, and the top reads
# the bank's own view of the corner.
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs [dict get $corner_process $corner]] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $::env(HANDOFF_SEQ_DIR)/[file tail $lib]
  }
  read_liberty $lib
}
if {$level eq "emt_bank"} {
  foreach lib $macro_libs {
    read_liberty $lib
  }
} else {
  read_liberty $::env(HANDOFF_BANK_LIB)
}

# DESIGN AND PARASITICS
# The parasitics are read ahead of the constraints, so that the mean clock
# arrival is measured on the extracted wires.
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# A warning means a name that matches nothing, which stops the session. A
# load that the constraints set reaches the wires' reduced models only once
# the parasitics are read again.
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[string match -nocase *warning* $messages] || [string match -nocase *error* $messages]} {
    error "$sdc does not read cleanly"
  }
  read_spef $::env(HANDOFF_SPEF)
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}
