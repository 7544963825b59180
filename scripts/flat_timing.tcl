# FLAT TIMING ACROSS THE HIERARCHY
# The sign-off command times each level alone, the top against the bank's
# Liberty views. This run times the top with the eight copies as their routed
# netlists and the bank's parasitics, at one corner and in one mode, and stops
# with an error on any missing input or unparsed figure.

source [file dirname [info script]]/../flow/common/libraries.tcl

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_BANK FLAT_SDC FLAT_SEQ_DIR FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set bank_dir $::env(FLAT_BANK)
if {$mode ni {func shift}} { error "flat timing: mode $mode is neither func nor shift" }
if {$corner ni {SS FF}} { error "flat timing: corner $corner is neither SS nor FF" }

set top_netlist $top_dir/layout/final.v
set bank_netlist $bank_dir/layout/final.v
set top_spef $top_dir/parasitics/$corner.spef
set bank_spef $bank_dir/parasitics/$corner.spef
set sdc $::env(FLAT_SDC)
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc] {
  if {![file exists $file]} { error "flat timing: $file does not exist" }
}

# LIBERTY
# The sequential libraries are read from copies whose clock gates have no
# 'when' on their clock arc. With the stock text, a gate whose test enable is
# held at 1 (shift mode) passes no rising edge in OpenSTA, and every register
# behind it would go untimed.
foreach lib [corner_libs $corner] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy $::env(FLAT_SEQ_DIR)/[file tail $lib]
    if {![file exists $copy]} { error "flat timing: $copy does not exist" }
    read_liberty $copy
  } else {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
read_verilog $bank_netlist
read_verilog $top_netlist
link_design almonte_emt

set banks {}
foreach cell [get_cells u_bank*] {
  lappend banks [get_full_name $cell]
}
set banks [lsort $banks]
if {[llength $banks] != 8} {
  error "flat timing: [llength $banks] bank instances found, 8 expected"
}
foreach bank $banks {
  if {[get_property [get_cells $bank] ref_name] ne "emt_bank"} {
    error "flat timing: $bank is not linked to the bank's netlist"
  }
}
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# PORT REFERENCE
# The constraints count every port budget from the register nearest the mean
# clock arrival (at_mean_arrival in the sign-off command's SDC library). The
# top's own sign-off, with the banks as Liberty views, takes that mean over the
# top's registers alone, and the budgets handed to integration mean that
# reference. Here the library would count the banks' registers and SRAMs too
# (16,904 clock pins against the top's 1,656), whose later arrival moves the
# reference late and tightens every output's hold with it. So each time the
# constraints source the library, its register list is cut back to the top's
# own clock pins. The mean is still taken in this run, on its own clock tree,
# and not read from the top's sign-off reports, so that a revision needs only
# its netlists and parasitics.
set sdc_library /opt/signoff/sdc.tcl

proc top_registers_only {command code result op} {
  if {[lindex $command end] ne $::sdc_library} return
  if {[info procs ::clock_arrival::both_levels] ne ""} { rename ::clock_arrival::both_levels {} }
  rename ::clock_arrival::latencies ::clock_arrival::both_levels
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [both_levels $skip] {
      dict for {pin corners} $pins {
        if {![string match u_bank*/* [get_full_name $pin]]} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only

# CONSTRAINTS
# The top's constraints of the mode, with the tree built. The SRAMs inside the
# banks take the bank's own derate (their Liberty is typical only): 10% on
# their delays and checks, as the bank's constraints set it.
set ::clock_tree_built 1
set period ""
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
  set period $::env(FLAT_PERIOD)
  set ::PERIOD $period
}
read_sdc $sdc
if {[info procs ::clock_arrival::both_levels] eq ""} {
  error "flat timing: $sdc did not source $sdc_library, so the port reference is not the top's"
}
set clock_period [get_property [get_clocks clk] period]
if {$mode eq "func" && $period ne "" && abs($clock_period - $period) > 0.01} {
  error "flat timing: $sdc sets clk to $clock_period ps, $period ps asked for"
}
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $sram_cells] != 2} { error "flat timing: the SRAM views are not loaded" }
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Reference pin of each clock, against the means over the top's registers
# and over both levels
set lines {}
foreach clock {clk clk_reg} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} { error "flat timing: [llength $chosen] reference pins for $clock" }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set means {}
  foreach list {latencies both_levels} {
    set times {}
    dict for {register corners} [dict get [::clock_arrival::$list] $clock] {
      lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]
  }
  # after the lists, which bring the timing up to date
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  set arrival [expr {[lindex [dict values $arrival] 0] * 1e12}]
  lappend lines [format "FLAT %s %s reference %s at %s, %.1f ps, mean %.1f ps over %d top registers (%.1f ps over %d in both levels)" \
    $mode $corner $clock [get_full_name $pin] $arrival {*}$means]
}

# ANNOTATION
# Every net with a load must carry parasitics from one of the two SPEF files.
# Drivers of nets with no load (clock tree load cells, tie cells of unused
# inputs, an unread port) need none and are counted apart.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "flat timing: unannotated driver $name is neither a pin nor a port"
  }
  if {$net in {"" NULL}} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { return 1 }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { return 1 }
  }
  return 0
}

set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> listed]} {
  error "flat timing: no count of unannotated drivers in:\n$annotation"
}
set unannotated 0
set unloaded 0
set loaded_names {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[has_loads $name]} {
    incr unannotated
    lappend loaded_names $name
  } else {
    incr unloaded
  }
}
if {$unannotated + $unloaded != $listed} {
  error "flat timing: $listed unannotated drivers reported, [expr {$unannotated + $unloaded}] read from the list"
}

# CHECKS
set report [open $::env(FLAT_REPORT) w]
puts $report "# Flat timing of almonte_emt, mode $mode, corner $corner"
puts $report "# netlists: $top_netlist, $bank_netlist (8 copies)"
puts $report "# parasitics: $top_spef, $bank_spef (read for each copy with -path)"
puts $report "# constraints: $sdc, with the SRAM derate of the bank's constraints"
puts $report "# $listed drivers without parasitics, $unloaded of them on nets with no load"
foreach name [lrange $loaded_names 0 50] {
  puts $report "#   loaded and unannotated: $name"
}

puts $report [format "# clk period %.1f ps" $clock_period]

proc path_region {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set in_start [string match u_bank* $start]
  set in_end [string match u_bank* $end]
  if {$in_start && $in_end && [lindex [split $start /] 0] eq [lindex [split $end /] 0]} {
    return "inside a bank"
  } elseif {$in_start || $in_end} {
    return "across a bank's edge"
  }
  return "top only"
}

# Endpoints are split by what their worst path ends at or starts from: an
# output port, an SRAM pin, an input port, or else a register or clock gate.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} {
    return outputs
  } elseif {[string match fakeram* [get_property [$end instance] ref_name]]} {
    return SRAMs
  } elseif {[$start is_top_level_port]} {
    return inputs
  }
  return registers
}

set classes {registers SRAMs inputs outputs}

# Every constrained endpoint in every path group, its worst path kept. Each
# search frees the paths of the one before, so the list is read into plain
# values before anything else is timed.
foreach {check delay} {setup max hold min} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "flat timing: $check slack '$slack' at [get_full_name $end]"
    }
    if {[dict exists $ends $end] && [lindex [dict get $ends $end] 0] <= $slack} continue
    dict set ends $end [list $slack [path_class $path] [path_region $path] [get_property $path startpoint]]
  }

  foreach class $classes {
    set count 0
    set worst ""
    set tns 0.0
    set failing [dict create "inside a bank" 0 "across a bank's edge" 0 "top only" 0]
    dict for {end facts} $ends {
      lassign $facts slack kind region start
      if {$kind ne $class} continue
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_ends [list $start $end]
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        dict incr failing $region
      }
    }
    if {$count == 0} { error "flat timing: no $check endpoint among the $class" }
    lappend lines [format "FLAT %s %s %s %s worst %.1f ps, TNS %.1f ps, %d of %d endpoints failing (%d inside a bank, %d across a bank's edge, %d top only)" \
      $mode $corner $check $class $worst $tns [tcl::mathop::+ {*}[dict values $failing]] $count {*}[dict values $failing]]
    lassign $worst_ends start end
    puts $report "\n# $check: worst path of the $class"
    puts $report [sta::redirect_string_begin; report_checks -path_delay $delay -from $start -to $end -format full_clock -digits 1; sta::redirect_string_end]
  }
}

# Endpoints left out of the paths above
set unconstrained 0
foreach found [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  incr unconstrained [expr {[llength $found] - 1}]
}
set unclocked 0
foreach found [sta::check_timing_cmd 0 0 0 1 0 0 0] {
  incr unclocked [expr {[llength $found] - 1}]
}
lappend lines "FLAT $mode $corner endpoints $unconstrained unconstrained, $unclocked register clock pins without a clock"
lappend lines "FLAT $mode $corner annotation $unannotated unannotated drivers with loads ($unloaded without)"

# CLOCK ARRIVAL
# Insertion delay and skew of each clock over the register clock pins of both
# levels (the library's own list, without the cut above) and the SRAMs' clock
# pins, each pin's arrival midway between early and late.
set arrivals [::clock_arrival::both_levels]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set pin [get_pins [get_full_name $cell]/clk]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict set arrivals $clock $pin $corners
  }
}
foreach clock {clk clk_reg} {
  if {![dict exists $arrivals $clock]} {
    error "flat timing: no register is clocked by $clock"
  }
  set times {}
  set groups [dict create "top registers" {} "SRAMs" {}]
  set bank_pins 0
  set sram_pins 0
  dict for {pin corners} [dict get $arrivals $clock] {
    if {[dict size $corners] != 1} { error "flat timing: [get_full_name $pin] has [dict size $corners] corners" }
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend times $time
    set name [get_full_name $pin]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      incr sram_pins
      dict lappend groups "SRAMs" $time
    } elseif {[string match u_bank* $name]} {
      dict lappend groups "[lindex [split $name /] 0] registers" $time
    } else {
      dict lappend groups "top registers" $time
    }
    if {[string match u_bank* $name]} { incr bank_pins }
  }
  foreach {group members} $groups {
    if {[llength $members] == 0} continue
    puts $report [format "# clock %s, %s: %.1f to %.1f ps over %d pins" $clock $group \
      [tcl::mathfunc::min {*}$members] [tcl::mathfunc::max {*}$members] [llength $members]]
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  lappend lines [format "FLAT %s %s clock %s insertion %.1f to %.1f ps, skew %.1f ps over %d pins (%d in the banks, %d of them SRAMs)" \
    $mode $corner $clock $earliest $latest [expr {$latest - $earliest}] [llength $times] $bank_pins $sram_pins]
}
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
