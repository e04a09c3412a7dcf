foreach library $::env(LIBS) {
  read_liberty $library
}

# MODEL
if {$::env(STEP) eq "model"} {
  read_verilog $::env(TEST_DIR)/block.v
  link_design block
  read_sdc $::env(TEST_DIR)/constraints.sdc
  write_timing_model -library_name block_view -cell_name block $::env(VIEW)
  exit
}

# TOP
# The block is either its netlist or its view.
if {$::env(VIEW) eq ""} {
  read_verilog $::env(TEST_DIR)/block.v
  set into u_block/r/D
} else {
  read_liberty $::env(VIEW)
  set into u_block/din
}
read_verilog $::env(TEST_DIR)/top.v
link_design top
read_sdc $::env(SDC)
set results [open $::env(RESULTS) w]
foreach {name to} [list into $into out capture/D] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to [get_pins $to] -path_delay $delay]
    if {[llength $paths] != 1} {
      error "no $check path to $to"
    }
    puts $results "$name $check [get_property [lindex $paths 0] slack]"
  }
}
close $results
