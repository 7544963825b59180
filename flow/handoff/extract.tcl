source [file dirname [info script]]/../common/libraries.tcl

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# PARASITICS
# The platform's extraction rules, as in sign-off. ASAP7 has one set of
# rules, so the slow and fast corners get the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SLOW)

# The netlist is flat, so a slash in a net's name (one that the tree builder
# named under a kept module) belongs to the name. The file then declares the
# bar as its divider, so that no reader takes the slash for a level.
set slashed [lsearch -all -glob [lmap net [$block getNets] {$net getName}] */*]
if {[llength $slashed] > 0} {
  if {[[ord::get_db] hasHierarchy]} {
    error "a hierarchical database with slashes in [llength $slashed] net names"
  }
  set text [read [set file [open $::env(HANDOFF_SLOW)]]]
  close $file
  if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
    error "$::env(HANDOFF_SLOW) declares no slash divider"
  }
  set file [open $::env(HANDOFF_SLOW) w]
  puts -nonewline $file $text
  close $file
}
file copy -force $::env(HANDOFF_SLOW) $::env(HANDOFF_FAST)
puts "SPEF $::env(HANDOFF_SLOW): [llength [$block getNets]] nets, [llength $slashed] with a slash in the name"
