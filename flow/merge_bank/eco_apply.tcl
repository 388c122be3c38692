# ECO swaps into the routed database
# A session without extraction, so that the router's patches stay.

read_db $::env(ECO_ROUTED_ODB)
set block [ord::get_db_block]
set count 0

proc swap {name master_name} {
  global block count
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no $name or no $master_name"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco_apply: $master_name does not fit $name"
  }
  $inst swapMaster $master
  incr count
}

source $::env(ECO_SWAPS)
puts "eco_apply: $count cells swapped"
write_db $::env(ECO_OUT_ODB)
