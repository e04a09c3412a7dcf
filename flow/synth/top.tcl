# SYNTHESIS OF THE TOP
# The shared script (flow/synth/synth.tcl), with one change at its clock
# gates. A gate's clock arrives ahead of its registers' clocks by the gated
# subtree, and its enable must settle before that edge plus the gate's own
# setup time. An input port takes most of the cycle by its budget, so the
# registers whose enable follows one of CLOCK_GATE_LATE_INPUTS through logic
# alone keep their enable as a multiplexer at D, and only the others are
# gated. Yosys's passes reach Tcl through its yosys command, so this
# procedure takes the pass's name and hands the pass to yosys.
proc clockgate {args} {
  set ports {}
  foreach port $::env(CLOCK_GATE_LATE_INPUTS) {
    lappend ports i:$port
    if {[llength $ports] > 1} {
      lappend ports %u
    }
  }
  select -set late_cone {*}$ports %coe*
  select -set late_enables @late_cone %co1:+\[E\] t:\$_*FF*E_* %i
  log -stdout "Registers whose enable follows CLOCK_GATE_LATE_INPUTS:"
  select -count @late_enables
  dffunmap -ce-only @late_enables
  yosys clockgate {*}$args
}

# The mapping runs ORFS's area script with the choices computed by &dch in
# place of dch, because yosys-abc's map crashed (signal 11) on the choice
# network that dch gave for this netlist.
set area_script [file join [file dirname [file normalize [info script]]] top_area.abc]
proc abc {args} {
  lset args [expr {[lsearch -exact $args -script] + 1}] $::area_script
  yosys abc {*}$args
}

source [file join [file dirname [file normalize [info script]]] synth.tcl]
