source [file dirname [info script]]/../common/read_design.tcl
source [file dirname [info script]]/chains.tcl

set build $::env(TOP_BUILD)
read_lef $::env(BANK_LEF)
read_liberty $::env(BANK_LIB)
read_db $build/2_floorplan.odb

# TIMING SETUP
# Placement works to the ECO period, so the base revision keeps a margin.
# Wires are estimated on M4, which carries the spine's long nets, and clock
# wires on M5.
set ::PERIOD $::env(FLOW_PERIOD)
read_sdc constraints/almonte_emt_func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -signal -layer M4
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
set placement_mode {}
if {$::env(GPL_TIMING_DRIVEN)} {
  set placement_mode -timing_driven
}
global_placement {*}$placement_mode -density $::env(PLACE_DENSITY)

# DATA FLOW ZONES
# The top's registers are set in zones of the west strip along the data
# flow: the lookup input and output registers by the lookup pins on the west
# edge, the slot scheduler, the delay line and the maintenance operands east of
# them, the command and bank status registers at the spine's mouth, and the
# register side (bridge, registers, counters, log, resets) at the south end by
# the register pins. The maintenance operands feed the same hash and command
# multiplexers as the lookup key, so they sit with the slot scheduler. Each
# group keeps the
# arrangement that the first placement gave it, moved into its zone and
# shrunk to fit, and is held there while the logic between them is placed
# again. The first name pattern that matches decides a register's group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_left [expr {[$core xMin] / double($dbu)}]
set strip_right [expr {[$core xMax] / double($dbu)}]
set spine_low 1e9
set spine_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emt_bank"} continue
  set box [$inst getBBox]
  set strip_right [expr {min($strip_right, [$box xMin] / double($dbu) - 1.08)}]
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {min($spine_low, [$box yMax] / double($dbu))}]
  } else {
    set spine_high [expr {max($spine_high, [$box yMin] / double($dbu))}]
  }
}
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set zones [dict create \
  lookup  [list [expr {$strip_left + 2}] [expr {$spine_middle - 32}] [expr {$strip_left + 40}] [expr {$spine_middle + 32}]] \
  slot    [list [expr {$strip_left + 45}] [expr {$spine_middle - 25}] [expr {$strip_right - 50}] [expr {$spine_middle + 25}]] \
  command [list [expr {$strip_right - 45}] [expr {$spine_middle - 25}] [expr {$strip_right - 2}] [expr {$spine_middle + 25}]] \
  register [list [expr {$strip_left + 2}] [expr {$core_bottom + 2}] [expr {$strip_right - 2}] [expr {$spine_middle - 80}]]]
set patterns {
  lookup   {u_slot.slot_key* u_slot.request_* lkp_rsp_valid* merged_* result_*}
  command  {cmd_* status_*}
  slot     {u_slot.* u_delay.* slot_payload* maint_*}
  register {u_csr.* u_bridge.* u_regport.* u_reset.* transfer_* bus_* reg_*
            main_rst_n* bank_rst_n* port_rst_n* port_up* ready*}
}
set members [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {!([string match SDFH* $master] || [string match ICG* $master])} continue
  set name [string map {\\ {}} [$inst getName]]
  set group ""
  foreach {candidate globs} $patterns {
    foreach glob $globs {
      if {[string match $glob $name]} {
        set group $candidate
        break
      }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} {
    error "register $name belongs to no data flow zone"
  }
  dict lappend members $group $inst
}
dict for {group insts} $members {
  lassign [dict get $zones $group] zone_left zone_bottom zone_right zone_top
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  # The few registers that the first placement left in the spine are kept out
  # of the group's extent, which runs from its 2nd to its 98th percentile.
  set sorted_x [lsort -real $xs]
  set sorted_y [lsort -real $ys]
  set last [expr {[llength $xs] - 1}]
  set x_low [lindex $sorted_x [expr {int(0.02 * $last)}]]
  set y_low [lindex $sorted_y [expr {int(0.02 * $last)}]]
  set x_span [expr {max(1.0, [lindex $sorted_x [expr {int(0.98 * $last)}]] - $x_low)}]
  set y_span [expr {max(1.0, [lindex $sorted_y [expr {int(0.98 * $last)}]] - $y_low)}]
  set x_scale [expr {min(1.0, ($zone_right - $zone_left - 1.0) / $x_span)}]
  set y_scale [expr {min(1.0, ($zone_top - $zone_bottom - 1.0) / $y_span)}]
  set x_shift [expr {max($zone_left, min($x_low, $zone_right - 1.0 - $x_span * $x_scale))}]
  set y_shift [expr {max($zone_bottom, min($y_low, $zone_top - 1.0 - $y_span * $y_scale))}]
  foreach inst $insts x $xs y $ys {
    set x [expr {min($zone_right - 1.0, max($zone_left, $x_shift + ($x - $x_low) * $x_scale))}]
    set y [expr {min($zone_top - 1.0, max($zone_bottom, $y_shift + ($y - $y_low) * $y_scale))}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
  puts [format "zone %-8s %4d registers, from %.1f,%.1f (%.1f x %.1f um) to %.1f,%.1f, scale %.2f x %.2f" \
    $group [llength $insts] $x_low $y_low $x_span $y_span $x_shift $y_shift $x_scale $y_scale]
}
write_db $build/3_1_zoned.odb

# The logic is placed again from where it stands, with the registers fixed,
# until the overflow is under 0.3. That run settled at about 0.28 (cells that
# the bank pins draw into the blocked spine), so legalization does the rest.
global_placement {*}$placement_mode -density $::env(PLACE_DENSITY) -skip_initial_place -overflow 0.3
dict for {group insts} $members {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}
write_db $build/3_1_global.odb

# REGISTERS WEST
# Every flop and clock gate of the top belongs in the west strip. Global
# placement drew about 200 command and status registers into the spine, up
# to 320 um east, and the register tree then ran its trunk to their centroid
# over the south banks, with 230 ps of skew on the global route. Each such
# cell is set back into the strip at its own height, and legalization gives
# it a site. The cells are dealt across the strip's width in steps of 4 um,
# since all set at its east edge they were legalized into one column 140 um
# long. A placement region for them made the placer diverge (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_right [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emt_bank"} {
    set strip_right [expr {min($strip_right, [[$inst getBBox] xMin] - round(1.08 * $dbu))}]
  }
}
set step [expr {round(4.0 * $dbu)}]
set lanes [expr {max(1, ($strip_right - [$core xMin]) / $step - 1)}]
set east {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([string match SDFH* [$master getName]] || [string match ICG* [$master getName]])} continue
  lassign [$inst getLocation] x y
  if {$x + [$master getWidth] > $strip_right} {
    lappend east [list $inst $y]
  }
}
set lane 0
foreach entry [lsort -integer -index 1 $east] {
  lassign $entry inst y
  $inst setLocation [expr {$strip_right - ($lane + 1) * $step}] $y
  set lane [expr {($lane + 1) % $lanes}]
}
puts "registers set back into the west strip: [llength $east]"

# The merge columns were held in place for global placement only.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_merge.g_column* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
# Chains 32 to 34 take the clk flops and chain 35 the clk_reg flops, so no
# chain crosses a clock domain and none needs a lockup latch.
set block [ord::get_db_block]
set domains {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  dict set domains [$inst getName] $domain
  set box [$inst getBBox]
  dict lappend flops $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[lsort [dict keys $flops]] ne {clk clk_reg}} {
  error "scan flops found in domains [dict keys $flops], expected clk and clk_reg"
}
set order [open $build/scan_chains.txt w]
puts $order "# chain position instance"
set chain 32
foreach {domain count} {clk 3 clk_reg 1} {
  foreach insts [chain_orders [dict get $flops $domain] $count $domains] {
    stitch_chain $chain $insts $order
    incr chain
  }
}
close $order

# ELECTRICAL REPAIR
# Every signal port gets a buffer of its own, which hold repair can then
# build on. The scan enable is held by case analysis, which both steps
# skip, so it is freed here alone to get its buffer and tree. Wires over
# 80 um get repeaters, since the links of the merge chain (a bank and a
# channel wide) were left to the weakest merge gates otherwise.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -max_wire_length 80
set_case_analysis 0 [get_ports scan_en]

# The merge columns come out of global placement stacked on their anchors, so
# the design is legalized once before timing repair reads it.
detailed_placement

# TIMING REPAIR
# A first setup repair at placement, with 10 ps kept for legalization, so that
# the placed report reads the floorplan and not the unsized netlist. Hold waits
# for the clock tree.
repair_timing -setup -setup_margin 10

# LEGALIZATION
detailed_placement
check_placement -verbose
write_db $build/3_place.odb
write_verilog $build/3_place.v
