set build $::env(TOP_BUILD)
read_db $build/5_3_closure.odb
set block [ord::get_db_block]

# CLOCK CELL VT SWAPS
# Each "instance:vt" of CLOCK_VT_SWAPS takes that Vt of its master, with the
# same footprint and pins, so that no wire changes (flow/almonte_emt.mk gives
# the reason).
foreach swap [regexp -all -inline {\S+} $::env(CLOCK_VT_SWAPS)] {
  lassign [split $swap :] name vt
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "CLOCK_VT_SWAPS names $name, which is no instance of the top"
  }
  set old_name [[$inst getMaster] getName]
  set master_name [regsub {_(L|R|SL)$} $old_name _$vt]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  $inst swapMaster $master
  puts "clock Vt swap: $name $old_name to $master_name"
}

write_db $build/5_4_clock_vt.odb
