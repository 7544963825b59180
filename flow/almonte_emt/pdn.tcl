source [file dirname [info script]]/../common/read_design.tcl

set build $::env(TOP_BUILD)
read_lef $::env(BANK_LEF)
read_liberty $::env(BANK_LIB)
read_db $build/2_2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE
# One M6 pair runs along the middle of the spine, found from the gap between
# the bank rows. It is the spine's only supply strap on M6.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_top 0
set north_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emt_bank"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set spine_middle [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_offset [expr {fmod($spine_middle - $core_bottom - $m6_width - $m6_spacing / 2.0, $m6_pitch)}]

# CORE GRID
# Rails run wherever there are rows: the strips, the spine and the channels.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset
# M7 pairs every 2.7 um carry the banks' current. Each bank's supply pin
# takes its current at its middle, and at a 10.8 um pitch the strap nearest
# to it dropped 16 mV (2.3%) between the feed points. M7 carries almost no
# signal wire at this level.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 2.7 -offset 1.35 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts must stand 45 nm apart, which pdngen's default array breaks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# BANKS
# The banks bring their supply up to M6 pins. The core grid's M7 straps
# cross them, and this grid only drops the vias.
# The halo is half the rows' 0.54 um, so that the M5 straps of the spine and
# the channels reach the rail of the row next to a bank. With 0.54 they
# stopped a rail short, and that rail fed its row from 50 um away (112 mV).
define_pdn_grid -name bank -macro -cells emt_bank -voltage_domains CORE \
  -halo {1.08 0.27 1.08 0.27} -grid_over_pg_pins
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen -failed_via_report $build/pdn_failed_vias.rpt

# WEST STRIP
# The strip's logic draws its current from rails 18 nm wide, and the spine's
# mouth dropped 7.3 mV (1.04%) at 10.8 um straps, most of it along M5 between
# the M6 straps. Each M5 and M6 strap of the strip gets a copy half a pitch
# away, with its vias, which halves the current of each strap and the length
# that it carries it.
set strip_right 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emt_bank"} {
    set strip_right [expr {min($strip_right, [[$inst getBBox] xMin] - round(1.08 * $dbu))}]
  }
}
set half_pitch [expr {round($m6_pitch / 2.0 * $dbu)}]

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $via]
}

proc copy_box {swire box dx dy {x_limit {}}} {
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    odb::dbSBox_create $swire [lindex [via_layers $box] 2] [expr {$x + $dx}] [expr {$y + $dy}] [$box getWireShapeType]
  } else {
    set right [$box xMax]
    if {$x_limit ne ""} {
      set right [expr {min($right, $x_limit)}]
    }
    odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {$right + $dx}] [expr {[$box yMax] + $dy}] [$box getWireShapeType]
  }
}

proc strip_boxes {net strip_right} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMin] < $strip_right} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set boxes [strip_boxes $net $strip_right]

  # M5 straps, with their stacks down to M2 and their vias up to M6
  set added 0
  foreach strap $boxes {
    if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M5"} continue
    if {[$strap getDX] >= [$strap getDY] || [$strap xMax] + $half_pitch > $strip_right} continue
    foreach box $boxes {
      if {[$box isVia]} {
        lassign [via_layers $box] bottom top
        if {$bottom ni {M2 M3 M4 M5}} continue
        lassign [$box getViaXY] x y
      } else {
        if {[[$box getTechLayer] getName] ni {M3 M4 M5}} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box getDX] > [$strap getDX]} continue
      }
      if {$x < [$strap xMin] || $x > [$strap xMax] || $y < [$strap yMin] || $y > [$strap yMax]} continue
      copy_box $swire $box $half_pitch 0
    }
    incr added
  }
  puts "west strip: $added M5 straps added on $net_name"

  # M6 straps, cut at the strip's edge, with their vias to M5 and M7
  set boxes [strip_boxes $net $strip_right]
  set added 0
  foreach strap $boxes {
    if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M6"} continue
    if {[$strap getDX] <= [$strap getDY] || [$strap xMin] >= $strip_right} continue
    if {[$strap yMax] + $half_pitch > [[$block getCoreArea] yMax]} continue
    foreach box $boxes {
      if {![$box isVia]} continue
      lassign [via_layers $box] bottom top
      if {$bottom ni {M5 M6}} continue
      lassign [$box getViaXY] x y
      if {$x < [$strap xMin] || $x > min([$strap xMax], $strip_right) || $y < [$strap yMin] || $y > [$strap yMax]} continue
      copy_box $swire $box 0 $half_pitch
    }
    copy_box $swire $strap 0 $half_pitch $strip_right
    incr added
  }
  puts "west strip: $added M6 straps added on $net_name"
}

check_power_grid -net VDD
check_power_grid -net VSS

# FEED POINTS
# The chip's grid above is taken as M8 straps every 21.6 um, each landing on
# every M7 strap of its net. The points go to the sign-off configuration as
# its power sources.
set feed_pitch 21.6
set sources [open $build/power_sources.toml w]
puts $sources {# Generated by flow/almonte_emt/pdn.tcl from the M7 straps of the top's grid.}
puts $sources {# make top-power-sources copies it to signoff/almonte_emt.power.toml. Do not edit.}
puts $sources {[power]}
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      for {set y [expr {$bottom + $feed_pitch / 2}]} {$y < $top} {set y [expr {$y + $feed_pitch}]} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M7 straps on $net_name"
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "feed points on $net_name: [llength $points]"
}
close $sources

# CHECKPOINT
write_db $build/2_floorplan.odb
