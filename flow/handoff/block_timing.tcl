source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/port_timing.tcl

# CONSTRAINTS
# The hand-off SDC as it stands, with its drivers, loads and derates, which
# is how sign-off times the block.
read_constraints $::env(HANDOFF_SDC)

# BLOCK TIMING
set rows [port_figures]
write_figures $::env(HANDOFF_BLOCK) $rows

# INPUT SLEWS AND LOADS
# The slew that each input's driver gives at the pin, for the model session,
# which times the block from the pins without drivers, and the pin load of
# the gates on the input's net without its wire, for the min library.
set channel [open $::env(HANDOFF_SLEWS) w]
puts $channel [join {port rise_min_ps rise_max_ps fall_min_ps fall_max_ps gate_load_ff} \t]
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  set pin [sta::get_port_pin [get_ports $port]]
  set vertex [lindex [$pin vertices] 0]
  set slews {}
  foreach edge {rise fall} {
    foreach side {min max} {
      lappend slews [ps [sta::Vertex_slew $vertex $edge $side]]
    }
  }
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    error "input $port has no net of its name"
  }
  set load [format %.4f [sta::capacitance_sta_ui [$net pin_capacitance NULL min]]]
  puts $channel [join [concat $port $slews $load] \t]
}
close $channel
puts "BLOCK $::env(HANDOFF_BLOCK): [dict size $rows] arcs of [llength [data_ports]] data ports timed in $::env(HANDOFF_MODE) at $corner"
