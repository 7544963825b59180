# The router's own check reads about 150 markers on a signed-off base that
# sign-off's checks pass (end-of-line keep-outs and spacing at its patches),
# so a round is held to the base's markers instead of to none. Each database
# is checked in a session of its own, since a check leaves the router's
# design loaded.
set_thread_count $::env(FLOW_THREADS)
read_db $::env(CHECK_ODB)
drt::check_drc -output_file $::env(CHECK_REPORT)

proc drc_markers {file} {
  set markers {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set marker $line
    } elseif {[string match "srcs:*" $line]} {
      append marker " | " $line
    } elseif {[string match "bbox =*" $line]} {
      lappend markers "$marker | $line"
    } elseif {$line ne ""} {
      error "$file: unparsed line '$line'"
    }
  }
  close $report
  return [lsort $markers]
}

set markers [drc_markers $::env(CHECK_REPORT)]
if {![info exists ::env(CHECK_BASE_REPORT)]} {
  puts "DRC CHECK $::env(CHECK_ODB): [llength $markers] markers"
  exit 0
}
set base_markers [drc_markers $::env(CHECK_BASE_REPORT)]
set new_markers {}
foreach marker $markers {
  if {$marker ni $base_markers} {
    lappend new_markers $marker
  }
}
puts "DRC CHECK $::env(CHECK_ODB): [llength $markers] markers, the base [llength $base_markers], [llength $new_markers] not in the base"
foreach marker [lrange $new_markers 0 19] {
  puts "  $marker"
}
if {[llength $new_markers] > 0} {
  error "[llength $new_markers] router markers that the base has not"
}
