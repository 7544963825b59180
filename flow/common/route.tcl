set level $::env(FLOW_LEVEL)
source [file dirname [info script]]/../$level/corners.tcl
source [file dirname [info script]]/steps.tcl

set build $::env(FLOW_BUILD)
read_db $build/5_1_grt.odb
set block [ord::get_db_block]

# START CONDITIONS
# Detailed routing starts only from a global route without overflow and
# with setup and hold within ROUTE_START_SLACK of met at the flow period.
# The bank's global route stops on overflow by itself and keeps no record,
# while the top's record is read here.
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}
if {$level eq "almonte_emt"} {
  set overflow_file [open $build/reports/5_1_grt_overflow.txt]
  set overflow_line [gets $overflow_file]
  close $overflow_file
  if {![regexp {^global route overflow 0 } $overflow_line]} {
    error "the global route is not free of overflow: $overflow_line"
  }
}
read_functional_constraints $level $::env(FLOW_PERIOD)
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
set start_limit [expr {-$::env(ROUTE_START_SLACK)}]
foreach {scene side} {slow max fast min} {
  set slack [sta::worst_slack -scene $scene -$side]
  puts [format "ROUTE start %s %s slack %.1f ps" $scene $side $slack]
  if {$slack < $start_limit} {
    error "worst $side slack at the $scene corner is $slack ps, below $start_limit ps"
  }
}

# M7 STRAP ENDS AT THE TOP
# The straps stop at the core's edge. Run out to the die's edge, the 2.7 um
# grid and its supply pins met the scan pins on M7 along the south edge, and
# the router could not clear the 46 shorts and spacing markers between them.
# The bank's grid has no M7 straps.
if {$level eq "almonte_emt"} {
  set core [$block getCoreArea]
  set trimmed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set ends {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        if {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} continue
        lappend ends $box
      }
      foreach box $ends {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {max([$box yMin], [$core yMin])}] \
          [$box xMax] [expr {min([$box yMax], [$core yMax])}] STRIPE
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
  puts "M7 straps cut back to the core: $trimmed"
  if {$trimmed == 0} {
    error "no M7 strap reaches past the core"
  }

  # The supply pins, which pdngen draws over the straps out to the die's
  # edge, are cut back to the core in the same way.
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set boxes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set bottom [expr {max([$box yMin], [$core yMin])}]
        set top [expr {min([$box yMax], [$core yMax])}]
        if {$top > $bottom} {
          lappend boxes [list [$box getTechLayer] [$box xMin] $bottom [$box xMax] $top]
        }
      }
      odb::dbBPin_destroy $pin
    }
    if {[llength $boxes] == 0} {
      error "no $net_name pin shape lies in the core"
    }
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin {*}$box
    }
    $pin setPlacementStatus FIRM
    puts "$net_name pin shapes in the core: [llength $boxes]"
  }
}

# DETAILED ROUTE
# Signals from M2 and the clock from M4, up to the level's own top layer.
# The ranges go through variables, so that the floorplan check reads each
# level's limit from its .mk and finds no layer in this shared script.
set signal_layers M2-$::env(MAX_ROUTING_LAYER)
set clock_layers M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# CHECKS
# The router's markers are counted from its report, and every signal net
# with more than one pin must carry wires.
set violations [count_router_markers $build/reports/route_drc.rpt]
set count_file [open $build/reports/route_violations.txt w]
puts $count_file "router violations $violations"
close $count_file
puts "ROUTE router violations $violations"
if {$violations > 0} {
  write_db $build/5_2_route_failed.odb
  error "the router left $violations violations, see reports/route_drc.rpt and 5_2_route_failed.odb"
}

check_nets_routed

set antenna_violations [check_antennas -report_file $build/reports/antenna_route.rpt]
if {$antenna_violations != 0} {
  error "$antenna_violations antenna violations after detailed route"
}

write_db $build/5_2_route.odb
