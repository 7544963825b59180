# ECO ROUND AT 943 PS
# One repair round on a level's routed base database: setup and hold at 943 ps
# on the base sign-off run's extraction, with a hold margin for the other
# level. The new cells are placed with every other cell locked, and only the
# nets of changed cells are routed again.
set level $::env(ECO_LEVEL)
set base $::env(ECO_BASE)
set out $::env(ECO_BUILD_DIR)
if {$level eq "emt_bank"} {
  source flow/emt_bank/corners.tcl
  set top_layer M6
} elseif {$level eq "almonte_emt"} {
  source flow/almonte_emt/corners.tcl
  set top_layer M7
} else {
  error "unknown level $level"
}
source flow/common/steps.tcl
read_db $base/final.odb
set block [ord::get_db_block]

# CONSTRAINTS
# The scan enable is freed, as in the base flow, so that shift paths from QN
# to SI get hold repair too.
set ::clock_tree_built 1
read_sdc eco/${level}_func_943.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# PARASITICS
# The base is timed on the base sign-off run's extraction. An extraction in
# this session would drop the router's patches from the wires that a round
# without changes keeps.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc extract {name} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $name
  foreach corner {slow fast} {
    read_spef -corner $corner $name
  }
}

proc slack_line {label} {
  return [format "%s: setup slow %.1f ps, hold fast %.1f ps, hold slow %.1f ps" $label \
    [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] [sta::worst_slack -scene slow -min]]
}
set summary [list [slack_line "base at 943 ps"]]
puts [lindex $summary end]

# BASE CELLS, PINS AND WIRES
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort $pins]
}

set base_cells [cell_snapshot]
set base_pins [dict create]
set base_routed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set base_pins [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set base_routed [$net getName] 1
  }
}

# CLOCK WIRES
# Every clock net's wire is copied before the repair, which may swap a clocked
# cell and so drop its clock net's wire, and is put back after the route.
proc copy_wire {wire} {
  set holder [odb::dbNet_create [ord::get_db_block] eco_wire_copy]
  set copy [odb::dbWire_create $holder]
  $copy append $wire
  $copy detach
  odb::dbNet_destroy $holder
  return $copy
}

set clock_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    lappend clock_wires $net [copy_wire [$net getWire]]
  }
}

# REPAIR
# The hold margin covers the 4 to 6 ps by which a block's hold paths read
# worse in flat timing than alone, and the shift paths' own margin. The global
# router's incremental mode is started first: it collects the nets that the
# repair changes, and a setup repair that swaps masters stops with signal 11
# in GlobalRouter::addDirtyNet without it.
remove_fillers
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ECO_GRT_ADJUSTMENT)
global_route -start_incremental

# CLOCK BUFFER SWAPS
# Each "instance:vt" of ECO_VT_SWAPS takes that Vt of its master, with the
# same footprint and pins, ahead of the repair (eco/eco.mk gives the reason).
set vt_swaps [swap_vt [expr {[info exists ::env(ECO_VT_SWAPS)] ? $::env(ECO_VT_SWAPS) : ""}] ECO_VT_SWAPS]
if {$vt_swaps > 0} {
  lappend summary [slack_line "after $vt_swaps Vt swaps of ECO_VT_SWAPS"]
  puts [lindex $summary end]
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# PLACEMENT
place_new_cells $base_cells

# GLOBAL ROUTE OF THE CHANGED NETS
# The router gives new guides to the nets whose pins changed and drops their
# wires. Every other net keeps its guides and wires.
global_route -end_incremental -verbose

# CHANGED CELLS AND NETS
set added 0
set resized 0
set moved 0
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
  } elseif {[lindex [dict get $base_cells $name] 0] ne [$master getName]} {
    incr resized
  } elseif {[lrange [dict get $base_cells $name] 1 2] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
# A pin swap changes a net's pins and no cell.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} {
    dict set touched_nets $name $net
  }
}
set removed 0
dict for {name values} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set base_count [dict size $base_cells]
set changed [expr {$added + $resized + $moved + $removed}]
lappend summary [format "cells: %d added, %d resized, %d moved, %d removed, %d of %d (%.2f%%)" \
  $added $resized $moved $removed $changed $base_count [expr {100.0 * $changed / $base_count}]]
puts [lindex $summary end]
if {$changed > 0.04 * $base_count} {
  error "the round changes $changed cells, over 4% of $base_count"
}

# DETAILED ROUTE OF THE CHANGED NETS
# The detailed router keeps every net that still has its wires through its
# first three iterations, which route only the nets without wires. After
# them it may move a kept net where the net's wire crosses a new cell's pins.
set unrouted_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [dict exists $base_routed [$net getName]]} {
    lappend unrouted_before [$net getName]
  }
}
set untouched_dropped {}
foreach name $unrouted_before {
  if {![dict exists $touched_nets $name]} {
    lappend untouched_dropped $name
  }
}
lappend summary "wires dropped by the global router: [llength $unrouted_before] nets, [llength $untouched_dropped] of them on no changed cell"
puts [lindex $summary end]
if {[llength $untouched_dropped] > 0} {
  error "the global router dropped the wires of nets on no changed cell, first [lrange $untouched_dropped 0 9]"
}

# The clock nets' double-spacing rule is lifted for the route and set back
# after it. With the rule, the router read the tree's own tapered pin
# connections as spacing faults (82 of the 115 markers after the bank's
# second iteration named clknet_0_* nets) and routed those nets again. The
# rule's widths are the layers' own, so no shape changes. The clock wires
# copied before the repair are put back. The router's check of the written
# database holds the new wires to the layers' own spacing only, so a new wire
# may run beside a clock wire at half the rule's spacing (eco-ndr-spacing).
if {$changed == 0} {
  foreach {net wire} $clock_wires {
    odb::dbWire_destroy $wire
  }
  lappend summary "no cell changed, the base wires are kept"
  puts [lindex $summary end]
} else {
  # A clock net whose wire the global router dropped (a swapped clock
  # buffer or clocked cell keeps its pins) gets a copy of its base wire back
  # before the route, so that the new wires are routed around it.
  set rules {}
  set reattached 0
  foreach {net wire} $clock_wires {
    if {[$net getWire] eq "NULL"} {
      [copy_wire $wire] attach $net
      incr reattached
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend rules $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  set violations [count_router_markers $out/route_drc.rpt]

  set restored 0
  foreach {net wire} $clock_wires {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    incr restored
  }
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  lappend summary "router violations $violations, [dict size $touched_nets] nets touched by changed cells or pins,\
    $restored clock wires put back ([expr {[llength $rules] / 2}] with their spacing rule, $reattached before the route)"
  puts [lindex $summary end]
  if {$violations > 0} {
    write_db $out/eco_failed.odb
    error "the router left $violations violations"
  }
  check_nets_routed
}

# FILL AND SUPPLIES
place_fillers
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
# Written before the last extraction, which drops the router's patches.
write_final $out

# RESULT
extract $out/after.spef
lappend summary [slack_line "after the round"]
puts [lindex $summary end]
set report [open $out/eco_943.rpt w]
puts $report [join $summary \n]
close $report
