set level $::env(FLOW_LEVEL)
source [file dirname [info script]]/../$level/corners.tcl
source [file dirname [info script]]/steps.tcl

set build $::env(FLOW_BUILD)
set stage $::env(REPORT_STAGE)
set period $::env(REPORT_PERIOD)
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_functional_constraints $level $period
source $platform_dir/setRC.tcl

# LEVEL SETTINGS
# The top also reports setup at the fast corner, names the bank views that
# it is timed with, and counts the banks' internal clock latency in its skew.
if {$level eq "almonte_emt"} {
  set timing_lines {"setup slow" slow max "hold fast" fast min "hold slow" slow min "setup fast" fast max}
  set clock_cells {clkbuf* clkload* delaybuf* bank_feed* clock_balance*}
  set skew_options {-include_internal_latency}
  set view_note ", bank views [file tail $::env(BANK_LIB)] and [file tail $::env(BANK_FAST_LIB)]"
  set area_note " (taps and fill aside)"
} else {
  set timing_lines {"setup slow" slow max "hold fast" fast min "hold slow" slow min}
  set clock_cells {clkbuf* clkload* delaybuf* sram_clkbuf*}
  set skew_options {}
  set view_note ""
  set area_note ""
}

# PARASITICS
# Before detailed routing from the stage's global route, after it extracted
# with the platform's rules, which are one set for every corner.
if {$stage in {4_cts 5_1_grt}} {
  if {![grt::have_routes]} {
    error "$stage.odb holds no global route"
  }
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $build/reports/${stage}_$period.spef
  write_spef $spef
  # The bank reads the extraction without a corner. Read per corner, as at
  # the top, its final fast-corner hold at 980 ps is +4.8 ps, not +2.1 ps.
  if {$level eq "almonte_emt"} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  file delete $spef
  set parasitics "extracted (rcx_patterns.rules)"
}

# ROUTE FIGURES AT THE TOP
# Each stage's own record of its global route and of the router's markers.
# The bank's stages keep no such records.
set route_lines {}
if {$level eq "almonte_emt"} {
  set route_files [dict create 4_cts {4_cts_overflow.txt} 5_1_grt {5_1_grt_overflow.txt} \
    5_2_route {5_1_grt_overflow.txt route_violations.txt} \
    5_3_closure {5_1_grt_overflow.txt route_violations.txt closure_violations.txt} \
    final {5_1_grt_overflow.txt route_violations.txt closure_violations.txt}]
  foreach name [dict get $route_files $stage] {
    set file [open $build/reports/$name]
    lappend route_lines [gets $file]
    close $file
  }
}

# AREA
# Fillers and decaps are CORE_SPACER cells, so the type test keeps them out.
set cells 0
set cell_area 0.0
set clock_tree_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$inst getName]
  set clock_cell 0
  foreach pattern $clock_cells {
    if {[string match $pattern $name]} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    incr clock_tree_cells
  } elseif {[string match hold* $name]} {
    incr hold_cells
  }
}

# SUMMARY
set report $build/reports/${stage}_$period.rpt
set summary [open $report w]
puts $summary "$stage, period $period ps, propagated clocks, parasitics: $parasitics$view_note"
foreach {label scene side} $timing_lines {
  puts $summary [format "%-10s wns %8.1f ps  tns %9.1f ps" $label \
    [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
}
puts $summary "setup violating endpoints [sta::endpoint_violation_count max]"
puts $summary "hold violating endpoints [sta::endpoint_violation_count min]"
puts $summary [format "cells %d (clock tree %d, hold buffers %d), cell area %.1f um2%s" \
  $cells $clock_tree_cells $hold_cells $cell_area $area_note]
foreach line $route_lines {
  puts $summary $line
}

# BANK BALANCE AT THE TOP
if {$level eq "almonte_emt"} {
  set banks [lsort -dictionary [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
  dict for {corner values} [bank_balance $banks] {
    puts $summary [format "clock %s: top flop mean %.1f ps, bank flop mean %.1f ps, top minus bank %+.1f ps" $corner {*}$values]
  }
}
close $summary

# PATHS
report_clock_skew -setup -scenes slow {*}$skew_options >> $report
report_clock_skew -hold -scenes fast {*}$skew_options >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
