# ECO ROUND AT 943 PS
# One repair round on a level's routed base database: setup and hold at 943 ps
# on the base sign-off run's extraction, with a hold margin for the other
# level. The new cells are placed with every other cell locked, and where any
# cell changed, the signal nets are routed again from a new global route. An
# incremental route of the touched nets alone left 'pin not visited' breaks on
# untouched nets.
set level $::env(ECO_LEVEL)
set base $::env(ECO_BASE)
set out $::env(ECO_BUILD_DIR)
if {$level eq "emt_bank"} {
  source flow/emt_bank/corners.tcl
  set layers {-signal M2-M6 -clock M4-M6}
  set adjusted M2-M6
} elseif {$level eq "almonte_emt"} {
  source flow/almonte_emt/corners.tcl
  set layers {-signal M2-M7 -clock M4-M7}
  set adjusted M2-M7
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

# BASE CELLS
set base_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
  dict set base_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}

# REPAIR
# The hold margin covers the 4 to 6 ps by which a block's hold paths read
# worse in flat timing than alone, and the shift paths' own margin.
remove_fillers

# A setup repair on the routed database swaps masters, which stops with
# signal 11 in the global router (GlobalRouter::addDirtyNet) unless the router
# is in its incremental mode. The mode is started only where setup is short of
# the margin, so a level that meets it keeps the round that it had.
set incremental [expr {[sta::worst_slack -scene slow -max] < $::env(ECO_SETUP_MARGIN)}]
if {$incremental} {
  set_routing_layers {*}$layers
  set_global_routing_layer_adjustment $adjusted $::env(ECO_GRT_ADJUSTMENT)
  global_route -start_incremental
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# PLACEMENT
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {$incremental} {
  global_route -end_incremental
}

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

# ROUTING
# A round that changes no cell keeps the base wires.
if {$changed == 0} {
  lappend summary "no cell changed, the base wires are kept"
  puts [lindex $summary end]
} else {
  # The base flow's layers and global-route adjustment
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers {*}$layers
  set_global_routing_layer_adjustment $adjusted $::env(ECO_GRT_ADJUSTMENT)
  pin_access
  global_route -verbose
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  set violations 0
  set drc [open $out/route_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
  lappend summary "router violations $violations, [dict size $touched_nets] nets on changed cells, every signal net routed again"
  puts [lindex $summary end]
  if {$violations > 0} {
    write_db $out/eco_failed.odb
    error "the router left $violations violations"
  }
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
