yosys -import

set rtl [file normalize [file join [file dirname [info script]] ../../rtl]]
set files [list $rtl/rtu_pkg.sv $rtl/rtu_sync.sv $rtl/rtu_reset_sync.sv $rtl/rtu_apb.sv $rtl/rtu_ctrl_regs.sv]
set lanes [expr {[info exists ::env(NUM_LANES)] ? $::env(NUM_LANES) : 16}]

foreach top {rtu_sync rtu_reset_sync rtu_apb rtu_ctrl_regs} {
  design -reset
  if {$top in {rtu_apb rtu_ctrl_regs}} {
    read_slang --top $top -G NUM_LANES=$lanes {*}$files
  } else {
    read_slang --top $top {*}$files
  }
  synth -top $top -flatten
  check -assert
  select -assert-none t:\$*latch* t:\$_DLATCH* t:\$_SR_*
  tee -o [file join $::env(OUT) $top.stat] stat
}
