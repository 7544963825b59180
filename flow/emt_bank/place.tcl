source [file dirname [info script]]/../common/read_design.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/steps.tcl

set out_dir $::env(BANK_BUILD)
read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]

# TIMING SETUP
# Placement works to the ECO period, so the base revision keeps a margin.
# Any warning while the constraints are read, such as a name that matches
# nothing, stops the stage.
set ::PERIOD $::env(FLOW_PERIOD)
sta::redirect_string_begin
read_sdc constraints/emt_bank_func.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[string match -nocase *warning* $sdc_messages] || [string match -nocase *error* $sdc_messages]} {
  error "the functional constraints do not read cleanly"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The functional constraints hold scan_en low, and repair leaves a constant
# net alone. Here it is freed but kept out of timing, so that its net to
# every SE pin is buffered.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_db $out_dir/3_1_global.odb

# SCAN CHAINS
scan_stitch scan_in scan_out 4 $out_dir/scan_chains.txt

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# CHECKS
# Every endpoint constrained under the constraints as written, every supply
# pin on its net, both nets whole, and every SRAM inside the core and clear
# of the others.
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
if {![check_setup -verbose]} {
  error "unconstrained endpoints or ports, see above"
}
check_supplies
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "SRAM [$inst getName] is outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "SRAM [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "SRAMs [$inst getName] and [$other getName] overlap"
    }
  }
}

write_db $out_dir/3_place.odb
write_verilog $out_dir/3_place.v
