# CONSTRAINTS
# The level's functional constraints at a period, read with the tree built.
# A warning here means a name that matches nothing, which stops the stage.
proc read_functional_constraints {level period} {
  set ::PERIOD $period
  set ::clock_tree_built 1
  sta::redirect_string_begin
  read_sdc constraints/${level}_func.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[string match -nocase *warning* $messages] || [string match -nocase *error* $messages]} {
    error "the functional constraints do not read cleanly"
  }
}

# FILL
# Plain fillers only, since decap cells placed after routing can break
# spacing to the router's wires. Every flavour is offered, so that each gap
# can keep to the Vt implant of its neighbours.
proc place_fillers {} {
  global vt_list
  set fillers {}
  foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement -verbose
}

# SUPPLIES
# Every supply pin on its net and both grids whole, after global_connect.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open_supply {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_supply] > 0} {
    error "[llength $open_supply] supply pins are not connected, first [lindex $open_supply 0]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || !$connected} {
      error "the $net grid is not connected"
    }
  }
}

# DATABASE, DEF AND NETLIST
# The netlist leaves out taps and fillers, which have no signal pins.
proc write_final {dir} {
  write_db $dir/final.odb
  write_def $dir/final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $dir/final.v
}

# CELL SNAPSHOT
# {name {master x y}} of every standard cell but the fillers, to tell the
# cells that a repair adds, resizes or moves.
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $cells
}

# PLACEMENT OF NEW CELLS
# Only new and resized cells move: every placed cell of the snapshot is
# locked while they are legalized.
proc place_new_cells {base_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# ROUTER MARKERS
proc count_router_markers {report} {
  set violations 0
  set drc [open $report]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
  return $violations
}

# ROUTED NETS
# Every signal net with more than one pin must carry wires.
proc check_nets_routed {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "[llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
  }
}

# VT SWAPS
# Each "instance:vt" word of swaps gives that instance the master of Vt vt
# (L, R or SL) with the same footprint and pins, so that no wire changes. The
# words are split at white space, not read as a Tcl list, so that a name keeps
# its escaped brackets. what names the list in an error. Returns the count.
proc swap_vt {swaps what} {
  set block [ord::get_db_block]
  set count 0
  foreach swap [regexp -all -inline {\S+} $swaps] {
    lassign [split $swap :] name vt
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$what names $name, which is no instance of [$block getName]"
    }
    set old_name [[$inst getMaster] getName]
    set master_name [regsub {_(L|R|SL)$} $old_name _$vt]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $name"
    }
    $inst swapMaster $master
    puts "Vt swap: $name $old_name to $master_name"
    incr count
  }
  return $count
}
