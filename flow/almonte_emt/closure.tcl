source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/steps.tcl

set build $::env(TOP_BUILD)
read_db $build/5_2_route.odb
set block [ord::get_db_block]

# TIMING ON THE ROUTED WIRES
# Hold into the banks read up to 41 ps worse on the extracted routed wires than
# on the global route (cmd_key into u_bank0 at -12.5 ps at FF, +28.5 ps at
# global route), so hold is repaired once more on an extraction of the routed
# top, with the sign-off command's extraction rules.
read_functional_constraints almonte_emt $::env(FLOW_PERIOD)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
set before [format "routed: setup slow %.1f ps, hold fast %.1f ps" \
  [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min]]
puts $before

set base_cells [cell_snapshot]

# HOLD REPAIR
repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN) -verbose

# PLACEMENT
place_new_cells $base_cells

set changed 0
dict for {name cell} [cell_snapshot] {
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne $cell} {
    incr changed
  }
}
puts "CLOSURE cells added or changed: $changed"

# ROUTING
# Where no cell changed, the routed wires are kept. Where any cell changed,
# every signal net is routed again from a new global route. This is a stage
# of the base flow before sign-off, so no signed-off wire is disturbed.
if {$changed > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
  pin_access
  global_route -verbose
  detailed_route -output_drc $build/reports/closure_drc.rpt -verbose 1
  set violations [count_router_markers $build/reports/closure_drc.rpt]
  puts "CLOSURE router violations $violations"
  set record "closure router violations $violations, $changed cells added or changed, every signal net routed again"
  if {$violations > 0} {
    write_db $build/5_3_closure_failed.odb
    error "the router left $violations violations, see reports/closure_drc.rpt"
  }
  set antenna_violations [check_antennas -report_file $build/reports/antenna_closure.rpt]
  if {$antenna_violations != 0} {
    error "$antenna_violations antenna violations after the closure route"
  }
}

if {$changed == 0} {
  set record "closure router violations 0, no cell changed, the routed wires kept"
}
set record_file [open $build/reports/closure_violations.txt w]
puts $record_file $record
close $record_file

write_db $build/5_3_closure.odb
