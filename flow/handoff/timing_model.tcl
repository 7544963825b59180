source [file dirname [info script]]/session.tcl

set mode $::env(HANDOFF_MODE)
set arcs_file $::env(HANDOFF_ARCS)

# CONSTRAINTS
# The hand-off SDC without its driving cells, which write_timing_model would
# count into every arc. The arcs start at the pins.
read_constraints $::env(HANDOFF_MODEL_SDC)

# MODEL
write_timing_model -library_name $::env(HANDOFF_LIB_NAME) -cell_name $level $::env(HANDOFF_LIB)

# BLOCK TIMING AT THE COMPARED PORTS
# The worst path of each compared port and clock, turned into the figure of
# the arc that write_timing_model makes from it: the setup or hold of an
# input against the clock port, and the late or early clock to output.
proc port_figures {port} {
  set figures {}
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach side {max min} {
    if {$input} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    foreach end $ends {
      if {$input} {
        set clock [$end target_clk]
        if {$clock eq "NULL"} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
          set kind setup
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set kind hold
          set value [expr {$latency - $data + [$end margin]}]
        }
        set other [get_full_name [$end pin]]
      } else {
        set clock [get_property $end startpoint_clock]
        if {$clock eq "NULL" || $clock eq ""} continue
        set kind [expr {$side eq "max" ? "output_late" : "output_early"}]
        set value [$end data_arrival_time]
        set other [get_full_name [get_property $end startpoint]]
      }
      dict set figures [list $name [get_name $clock] $kind] [list [ps $value] $other]
    }
  }
  return $figures
}

proc measure {ports} {
  set all {}
  foreach port $ports {
    set all [dict merge $all [port_figures $port]]
  }
  return $all
}

proc sdc_lines {file command} {
  set text [read [set channel [open $file]]]
  close $channel
  return [lsearch -all -inline -regexp [split $text \n] "^$command\\s"]
}

set ports {}
foreach name $::env(HANDOFF_COMPARED) {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "compared port $name is not a port of $level"
  }
  lappend ports $port
}

# With the constraints' derates, as the block is signed off, and no driver.
set derated [measure $ports]

# Without derates, as write_timing_model times the block.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set underated [measure $ports]

# With the derates and the hand-off SDC's driving cells, as in sign-off.
foreach line [sdc_lines $::env(HANDOFF_MODEL_SDC) set_timing_derate] {
  eval $line
}
foreach line [sdc_lines $::env(HANDOFF_SDC) set_driving_cell] {
  eval $line
}
read_spef $::env(HANDOFF_SPEF)
set driven [measure $ports]

set file [open $arcs_file w]
puts $file [join {port clock arc underated_ps derated_ps signoff_ps path_end} \t]
dict for {key value} $derated {
  foreach state [list $underated $driven] {
    if {![dict exists $state $key]} {
      error "[join $key { }] has a path with derates and none in another state"
    }
  }
  puts $file [join [concat $key [lindex [dict get $underated $key] 0] [lindex $value 0] \
    [lindex [dict get $driven $key] 0] [lindex $value 1]] \t]
}
close $file
puts "MODEL $::env(HANDOFF_LIB): [dict size $derated] arcs of [llength $ports] ports timed in $mode at $corner"
