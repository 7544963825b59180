# PORT FIGURES
# Each row is: port clock clock_edge arc data_edge value_ps path_end bound_ps.
# A figure counts from the clock edge at the clock port and from the data
# port, so a driver in front of either is inside it, as sign-off times it.
# The block, the model session and the readback all use these procedures.

proc edge_name {transition} {
  if {$transition ni {^ v}} {
    error "unknown clock edge $transition"
  }
  return [expr {$transition eq "^" ? "rise" : "fall"}]
}

proc keep_worst {rows_name key value end bound {worst max}} {
  upvar $rows_name rows
  if {![dict exists $rows $key]
      || ($worst eq "max" ? $value > [lindex [dict get $rows $key] 0] : $value < [lindex [dict get $rows $key] 0])} {
    dict set rows $key [list $value $end $bound]
  }
}

proc input_figures {port} {
  set rows {}
  set name [get_full_name $port]
  # One search for each capture clock, because a port that set_max_delay
  # bounds into two clocks has both ends in one path group.
  foreach capture [all_clocks] {
    foreach data_edge {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${data_edge}_from $port -to $capture -path_delay $side -group_path_count 1] {
          set clock [$end target_clk]
          if {$clock eq "NULL"} continue
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          # Every set_max_delay of the project ignores clock latency, so a
          # bounded path's figure holds none.
          set bound ""
          if {[$end is_path_delay]} {
            set latency 0.0
            set bound [ps [expr {[$end data_required_time] + [$end margin]}]]
          } else {
            set latency [$end target_clk_delay]
          }
          if {$side eq "max"} {
            set arc setup
            set value [expr {$data - $latency + [$end margin]}]
          } else {
            set arc hold
            set value [expr {$latency - $data + [$end margin]}]
          }
          set clock_edge [edge_name [sta::ClockEdge_transition [$end target_clk_edge]]]
          keep_worst rows [list $name [get_name $clock] $clock_edge $arc $data_edge] \
            [ps $value] [get_full_name [$end pin]] $bound
        }
      }
    }
  }
  return $rows
}

proc output_figures {port} {
  set rows {}
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach clock_edge {rise fall} {
      foreach data_edge {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -${clock_edge}_from $clock -${data_edge}_to $port \
                         -path_delay $side -group_path_count 1] {
            set edge_time [expr {$clock_edge eq "rise" ? [lindex [sta::Clock_waveform $clock] 0] \
                                   : [lindex [sta::Clock_waveform $clock] 1]}]
            set arc [expr {$side eq "max" ? "late" : "early"}]
            keep_worst rows [list $name [get_name $clock] $clock_edge $arc $data_edge] \
              [ps [expr {[$end data_arrival_time] - $edge_time}]] \
              [get_full_name [get_property $end startpoint]] "" $side
          }
        }
      }
    }
  }
  return $rows
}

# Data ports only: clock sources carry no arc of their own.
proc data_ports {} {
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  return [lsort -dictionary -index 0 [lmap port $ports {list [get_full_name $port] $port}]]
}

proc port_figures {} {
  set rows {}
  foreach entry [data_ports] {
    set port [lindex $entry 1]
    if {[get_property $port direction] eq "input"} {
      set rows [dict merge $rows [input_figures $port]]
    } else {
      set rows [dict merge $rows [output_figures $port]]
    }
  }
  return $rows
}

proc write_figures {file rows} {
  set channel [open $file w]
  puts $channel [join {port clock clock_edge arc data_edge value_ps path_end bound_ps} \t]
  dict for {key value} $rows {
    puts $channel [join [concat $key $value] \t]
  }
  close $channel
}
