# The ECO's threshold swaps, as the script 5_3_eco.tcl lists them.
proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    utl::error FLW 32 "ECO swap of $name to $master names nothing in the database"
  }
  $inst swapMaster $twin
}
