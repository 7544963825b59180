source [file dirname [info script]]/../common/read_design.tcl

set build $::env(TOP_BUILD)
read_lef $::env(BANK_LEF)
read_liberty $::env(BANK_LIB)
read_verilog $build/synth.v
link_design almonte_emt

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# BANK SIZE
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emt_bank"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected 8 emt_bank instances, found [llength $banks]"
}
set bank_master [[$block findInst u_bank0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# OUTLINE
# Macro origins sit on a 0.432 um grid, the common multiple of the site width
# and the M5 pitch, so every copy of the bank sees its pins on track.
# The height follows from the two bank rows and the spine. The width is twice
# the height, the outline of the chip's slot, and the west strip takes what
# the four columns and the east strip leave.
set site_width 0.054
set row_height 0.27
set macro_grid 0.432
set channel_limit 12.0
set aspect 2.0
set east_strip 27.0
set margin [expr {7 * $row_height}]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set column_pitch [snap_down [expr {$bank_width + $channel_limit}] $macro_grid]
set channel [expr {$column_pitch - $bank_width}]
set bank_rows [snap_up $bank_height $row_height]
set spine [expr {[snap_down [expr {$channel_limit - ($bank_rows - $bank_height)}] $row_height]}]
set south_y $margin
set north_y [expr {$south_y + $bank_rows + $spine}]
set spine_bottom [expr {$south_y + $bank_height}]
set spine_top $north_y
set core_top [expr {$north_y + $bank_rows}]
set die_height [expr {$core_top + $margin}]
set die_width [snap_up [expr {$aspect * $die_height}] $site_width]
set columns_width [expr {3 * $column_pitch + $bank_width}]
set first_column [snap_down [expr {$die_width - $east_strip - $columns_width}] $macro_grid]
set last_column_right [expr {$first_column + $columns_width}]
set core_left [expr {20 * $site_width}]
set core_right [expr {$die_width - 20 * $site_width}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $margin $core_right $core_top]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um (%.3f:1), west strip %.3f um, bank %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $first_column $bank_width $bank_height $channel $spine]

# BANKS
# Column c holds bank 2c in the south row and bank 2c+1 above the spine,
# mirrored so that both face it with their pins.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$first_column + $column * $column_pitch}]
  place_macro -macro_name u_bank[expr {2 * $column}] -location [list $x $south_y] -orientation R0
  place_macro -macro_name u_bank[expr {2 * $column + 1}] -location [list $x $north_y] -orientation MX
}
foreach name $banks {
  [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUT
# Process and thermal monitor of the chip, at the north-east corner
set keepout_size 25.0
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}
create_blockage -region $keepout

# Rows under the keep-out are cut back, as tapcell cuts rows only at macros.
set keepout_left [expr {round(([lindex $keepout 0] - 1.08) * $dbu)}]
set keepout_bottom [expr {round(([lindex $keepout 1] - 0.54) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($keepout_left - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# CHANNELS
# The channels between columns carry no bus, so the placer is kept out of
# them. A soft blockage still lets repair put a repeater there.
for {set column 0} {$column < 3} {incr column} {
  set left [expr {$first_column + $column * $column_pitch + $bank_width}]
  set right [expr {$left + $channel}]
  create_blockage -soft -region [list $left $south_y $right $spine_bottom]
  create_blockage -soft -region [list $left $spine_top $right $core_top]
}

# SPINE
# The spine is left to the command bus, its repeaters and the merge columns,
# so global placement is kept out of it. Repair can still put a repeater there.
create_blockage -soft -region [list $first_column $spine_bottom $last_column_right $spine_top]

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole top, whose net
# would span the die. Each load gets its own, which global placement then sets
# beside it.
foreach {cell port} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# MERGE COLUMNS
# Column c of the result merge takes banks 2c and 2c+1 and the chain from the
# east. Its cells are set in the spine at the mean place of those two banks'
# result pins, and held there through global placement. They take the
# orientation of the row that they sit on, since a cell that does not match
# its row has its VDD pin on a VSS rail, and the grid's connectivity check
# then fails.
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set middle_y [expr {round([snap_down $spine_middle $row_height] * $dbu)}]
set middle_orient ""
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $middle_y} {
    set middle_orient [$row getOrient]
    break
  }
}
if {$middle_orient eq ""} {
  error "no row at the spine's middle, y [expr {$middle_y / double($dbu)}] um"
}
for {set column 0} {$column < 4} {incr column} {
  set prefix [format {u_merge.g_column\[%d\].u_column/} $column]
  set pin_x {}
  foreach bank [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    foreach iterm [[$block findInst u_bank$bank] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match rsp_* $pin] || [string match st_uncorrectable $pin]} {
        set box [$iterm getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set location [list [expr {round([snap_down $x $site_width] * $dbu)}] $middle_y]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $inst setOrient $middle_orient
      $inst setLocation {*}$location
      $inst setPlacementStatus FIRM
      incr members
    }
  }
  if {$members == 0} {
    error "no cells of merge column $column"
  }
  puts [format "merge column %d: %d cells at x %.1f um" $column $members $x]
}

# EAST STRIP
# Nothing of the logic belongs east of the last column.
create_blockage -soft -region [list $last_column_right $margin $core_right [expr {$die_height - $keepout_size}]]

# LOOKUP AND REGISTER PINS
set lookup_pins [get_ports {lkp_req_* lkp_rsp_*}]
set_io_pin_constraint -pin_names $lookup_pins \
  -region left:[expr {$spine_middle - 30.0}]-[expr {$spine_middle + 30.0}]
set south_pins [get_ports {reg_* clk rst_n clk_reg rst_reg_n test_mode scan_en scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$core_left}]-[expr {$first_column - 2.0}]

# BANK SCAN PINS
# Each bank chain gets its ports straight below its bank pin on M7, which
# crosses the south row over the bank obstructions. The north bank's ports
# are shifted by four tracks to clear its south neighbour's.
set m7_pitch 0.064
set m7_offset 0.016
foreach name $banks {
  set bank [string range $name 6 end]
  set inst [$block findInst $name]
  set shift [expr {$bank % 2 ? 4 * $m7_pitch : 0.0}]
  for {set chain 0} {$chain < 4} {incr chain} {
    foreach direction {scan_in scan_out} {
      set port [format {%s[%d]} $direction [expr {4 * $bank + $chain}]]
      set iterm [$inst findITerm [format {%s[%d]} $direction $chain]]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $shift}]
      set x [expr {$m7_offset + round(($x - $m7_offset) / $m7_pitch) * $m7_pitch}]
      place_pin -pin_name $port -layer M7 -location [list $x 0] -pin_size {0.032 0.4} -force_to_die_boundary
    }
  }
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude right:*

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

# CHECKPOINT
write_db $build/2_1_floorplan.odb
