source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/port_timing.tcl

set mode $::env(HANDOFF_MODE)

# CONSTRAINTS
# The hand-off SDC without its driving cells, which write_timing_model would
# count into every arc. The arcs start at the pins.
read_constraints $::env(HANDOFF_MODEL_SDC)

# MODEL
# write_timing_model gives the cell, its pins and their capacitance, the load
# axis of the output tables and the set of arcs. It sets the derates aside
# and keeps the late delay alone, so every value of its arcs is replaced by
# the block's own timing below.
write_timing_model -library_name $::env(HANDOFF_LIB_NAME) -cell_name $level $::env(HANDOFF_LIB)

set channel [open $::env(HANDOFF_LIB)]
set text [read $channel]
close $channel
set templates [regexp -all -inline {lu_table_template\((\w+)\)\s*\{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\);\s*\}} $text]
if {[llength $templates] != 3 || [regexp -all {lu_table_template\(} $text] != 1} {
  error "$::env(HANDOFF_LIB): one load template expected"
}
set loads [lmap value [split [lindex $templates 2] ,] {string trim $value}]

# INPUT SLEWS
# Each input pin gets the slew that its driver gives in the block session, so
# that the cells behind the pin are timed as in sign-off.
set channel [open $::env(HANDOFF_SLEWS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] port rise_min rise_max fall_min fall_max
  set_input_transition -rise -min $rise_min [get_ports $port]
  set_input_transition -rise -max $rise_max [get_ports $port]
  set_input_transition -fall -min $fall_min [get_ports $port]
  set_input_transition -fall -max $fall_max [get_ports $port]
}
close $channel
read_spef $::env(HANDOFF_SPEF)

# INPUT ARCS
set inputs {}
foreach entry [data_ports] {
  set port [lindex $entry 1]
  if {[get_property $port direction] eq "input"} {
    set inputs [dict merge $inputs [input_figures $port]]
  }
}

# OUTPUT ARCS
# One timing run for each load of the table axis, with that load on every
# output. The parasitics are read again after each change of load, so that
# the wires' reduced models see it.
set outputs {}
foreach load $loads {
  foreach entry [data_ports] {
    set port [lindex $entry 1]
    if {[get_property $port direction] eq "output"} {
      set_load -pin_load $load $port
    }
  }
  read_spef $::env(HANDOFF_SPEF)
  foreach entry [data_ports] {
    set port [lindex $entry 1]
    if {[get_property $port direction] ne "output"} continue
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    dict for {key value} [output_figures $port] {
      set data_edge [lindex $key 4]
      set side [expr {[lindex $key 3] eq "late" ? "max" : "min"}]
      dict lappend outputs $key [list $load [lindex $value 0] [ps [sta::Vertex_slew $vertex $data_edge $side]] [lindex $value 1]]
    }
  }
}

# ARC VALUES
set channel [open $::env(HANDOFF_ARCS) w]
puts $channel [join {port clock clock_edge arc data_edge load_ff value_ps slew_ps path_end bound_ps} \t]
dict for {key value} $inputs {
  lassign $value figure end bound
  puts $channel [join [concat $key [list "" $figure "" $end $bound]] \t]
}
dict for {key points} $outputs {
  if {[llength $points] != [llength $loads]} {
    error "[join $key { }] is timed at [llength $points] of [llength $loads] loads"
  }
  foreach point $points {
    puts $channel [join [concat $key $point [list ""]] \t]
  }
}
close $channel
puts "MODEL $::env(HANDOFF_LIB): [dict size $inputs] input arcs and [dict size $outputs] output arcs at\
  [llength $loads] loads timed in $mode at $corner"
