source [file dirname [info script]]/session.tcl

set out $::env(HANDOFF_OUT)
read_constraints $::env(HANDOFF_SDC)

# COMPUTED VALUES
# The register that each at_mean_arrival call chose, with its own arrival
# and the mean over its clock's registers at this corner. The arrivals are
# read from the timer's paths, which the slack query brings up to date.
sta::worst_slack_cmd max
set facts [open $out.facts.tsv w]
puts $facts [join [list units time [sta::time_sta_ui 1e-12]] \t]
puts $facts [join [list units capacitance [sta::capacitance_sta_ui 1e-15]] \t]
foreach clock [all_clocks] {
  puts $facts [join [list clock [get_full_name $clock] [get_property $clock period]] \t]
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set pin $::clock_arrival::chosen($key)
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [lindex [dict get $rising $clock] 1]
    lassign [::clock_arrival::measure $clock] name registers means
    if {[dict size $means] != 1} {
      error "the mean arrival of $clock is not of one corner"
    }
    puts $facts [join [list reference $clock $label [ps $arrival] [ps [lindex $means 1]] [dict size $registers]] \t]
  }
}
close $facts

# TIMER'S VIEW
write_sdc -no_timestamp -digits 4 $out.raw.sdc

# PORT PATHS
# Each port's worst setup and hold slack, the macro pins in its cone and the
# SRAM pins among its start or end points. Clock sources get a row without
# figures.
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "" : [format %.2f $worst]}]
}

proc macro_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend found "[get_property $inst ref_name]:[get_full_name $pin]"
    }
  }
  return [lsort -unique $found]
}

set data_inputs [all_inputs -no_clocks]
set rows [open $out.ports.tsv w]
puts $rows [join {port direction setup_slack_ps hold_slack_ps macro_pins sram_ends} \t]
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
  lassign $port name port
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  if {$direction eq "input" && [lsearch -exact $data_inputs $port] < 0} {
    puts $rows [join [list $name clock "" "" "" ""] \t]
    continue
  }
  if {$direction eq "input"} {
    set side -from
    set cone [get_fanout -from $port -flat]
    set ends [get_fanout -from $port -flat -endpoints_only]
  } else {
    set side -to
    set cone [get_fanin -to $port -flat]
    set ends [get_fanin -to $port -flat -startpoints_only]
  }
  set sram_ends {}
  foreach pin [macro_pins $ends] {
    if {[lindex [split $pin :] 0] in $macro_names} {
      lappend sram_ends $pin
    }
  }
  puts $rows [join [list $name $direction [worst_slack max $side $port] [worst_slack min $side $port] \
    [join [macro_pins $cone]] [join $sram_ends]] \t]
}
close $rows
