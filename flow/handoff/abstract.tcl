set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# ABSTRACT
# Every layer that the layout uses is obstructed over the whole outline, as
# for the bank's own abstract, so the keep-out is covered on M1 to M7.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)

set text [read [set file [open $::env(HANDOFF_OUT)]]]
close $file
set pins [regexp -all {\n\s*PIN\s} $text]
set ports [llength [$block getBTerms]]
if {$pins != $ports} {
  error "the abstract has $pins pins for $ports ports"
}
puts "ABSTRACT $::env(HANDOFF_OUT): $pins pins"
