# FLAT TIMING ACROSS THE HIERARCHY
# Times the top with the eight bank copies as their own routed netlists, each
# copy with the bank's extracted parasitics, at one corner and in one mode.
# The sign-off command times each level alone, the top against the bank's
# Liberty views; this run shows what those views leave out (paths inside a
# bank, with the top's real clock arrival at its clock pin).
#
# Inputs (environment):
#   FLAT_MODE     func or shift, the top's constraints of that mode
#   FLAT_CORNER   SS or FF
#   FLAT_TOP      folder of the top's sign-off run (layout/final.v, parasitics/)
#   FLAT_BANK     folder of the bank's sign-off run (the same)
#   FLAT_SEQ_DIR  run-time copies of the sequential Liberty (see flat.mk)
#   FLAT_REPORT   the report to write
#   FLOW_HOME     the flow's root, for the platform's Liberty
#   FLAT_PERIOD   optional clk period in ps (the constraints' own 980 if unset)
#
# The last lines of the report are FLAT lines, one for each check, and the
# run stops with an error on any missing input or unparsed figure.

source [file dirname [info script]]/../flow/common/libraries.tcl

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_BANK FLAT_SEQ_DIR FLAT_REPORT} {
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
set sdc constraints/almonte_emt_$mode.sdc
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

# CONSTRAINTS
# The top's constraints of the mode, with the tree built. The SRAMs inside the
# banks take the bank's own derate (their Liberty is typical only): 10% on
# their delays and checks, as the bank's constraints set it.
set ::clock_tree_built 1
if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
  set ::PERIOD $::env(FLAT_PERIOD)
}
read_sdc $sdc
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $sram_cells] != 2} { error "flat timing: the SRAM views are not loaded" }
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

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
  if {$net eq ""} {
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

# Paths of every path group, worst first
proc worst_paths {delay count args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 {*}$args]
  return [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
  }}} $paths]
}

# Port paths are reported apart and not judged here. Their budgets count from
# the mean clock arrival of the registers, which flat timing takes over the
# banks' registers too, while the top's own sign-off takes it over the top's
# registers as the budgets mean. Paths between registers and SRAMs, across and
# inside the banks, are what this run adds and judges.
proc port_path {path} {
  expr {[[get_property $path startpoint] is_top_level_port] || [[get_property $path endpoint] is_top_level_port]}
}

set lines {}
foreach {check delay} {setup max hold min} {
  # Each search frees the paths of the one before, so every list is read
  # before the next search.
  set worst_slack ""
  set worst_port ""
  set seen {}
  foreach path [worst_paths $delay 2000] {
    set slack [get_property $path slack]
    if {[port_path $path]} {
      if {$worst_port eq ""} { set worst_port $slack }
      continue
    }
    if {$worst_slack eq ""} { set worst_slack $slack }
    set region [path_region $path]
    if {$region in $seen} continue
    lappend seen $region
    puts $report [format "# %s: worst %s: %.1f ps, %s -> %s" $check $region $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {$worst_slack eq "" || $worst_port eq ""} {
    error "flat timing: no $check path between registers or at a port found"
  }

  set tns 0.0
  set port_failing 0
  set regions [dict create "inside a bank" 0 "across a bank's edge" 0 "top only" 0]
  foreach path [worst_paths $delay 1000000 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    if {[port_path $path]} {
      incr port_failing
      continue
    }
    set tns [expr {$tns + $slack}]
    dict incr regions [path_region $path]
  }
  set failing [tcl::mathop::+ {*}[dict values $regions]]

  puts $report "\n# $check: worst path"
  puts $report [sta::redirect_string_begin; report_checks -path_delay $delay -format full_clock -digits 1; sta::redirect_string_end]
  lappend lines [format "FLAT %s %s %s worst %.1f ps, TNS %.1f ps, %d failing endpoints (%d inside a bank, %d across a bank's edge, %d top only)" \
    $mode $corner $check $worst_slack $tns $failing \
    [dict get $regions "inside a bank"] [dict get $regions "across a bank's edge"] [dict get $regions "top only"]]
  lappend lines [format "FLAT %s %s %s ports worst %.1f ps, %d failing, not judged" $mode $corner $check $worst_port $port_failing]
}
lappend lines "FLAT $mode $corner annotation $unannotated unannotated drivers with loads ($unloaded without)"

# CLOCK ARRIVAL
# Insertion delay and skew of each clock over the register clock pins of both
# levels and the SRAMs' clock pins, each pin's arrival midway between early
# and late (the measure of /opt/signoff/sdc.tcl, which the constraints source).
set arrivals [::clock_arrival::latencies]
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
