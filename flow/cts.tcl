if { [info exists ::env(ROUTER_SETTINGS_TCL)] } {
  source $::env(ROUTER_SETTINGS_TCL)
}

# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is well under the
# platform's estimate for clock wires.

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# MACRO CLOCK PINS
# The banks and the vertex queue come off the clock while the tree is
# built, or the builder gives them a tree of their own, clocked far from
# their registers. The post-tree hook hangs them on the register tree.
# Where MACRO_CLOCK_GATE names the master of the macros' own clock gates,
# each macro clock pin hangs on such a gate, and the gate's clock pin comes
# off instead: a gate left on the tree would be balanced to the registers,
# which makes its macro late.

set ::macro_clock_pins {}
set ::macro_clock_gate ""
if { [info exists ::env(MACRO_CLOCK_GATE)] } {
  set ::macro_clock_gate $::env(MACRO_CLOCK_GATE)
}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS) } {
      continue
    }
    set net [$iterm getNet]
    if { $::macro_clock_gate == "" } {
      if { $net == "NULL" || [$net getName] != $::env(MACRO_CLOCK) } {
        utl::error FLW 960 "[$iterm getName] is not on the clock $::env(MACRO_CLOCK)."
      }
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
      continue
    }
    # The gate that drives the pin, alone on its output, and its clock pin.
    set gate ""
    if { $net != "NULL" && [llength [$net getITerms]] == 2 } {
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [[[$other getInst] getMaster] getName] == $::macro_clock_gate } {
          set gate [$other getInst]
        }
      }
    }
    if { $gate == "" } {
      utl::error FLW 970 "[$iterm getName] is not driven alone by a $::macro_clock_gate."
    }
    set gate_clock [$gate findITerm CLK]
    set gate_net [$gate_clock getNet]
    if { $gate_net == "NULL" || [$gate_net getName] != $::env(MACRO_CLOCK) } {
      utl::error FLW 971 "[$gate_clock getName] is not on the clock $::env(MACRO_CLOCK)."
    }
    lappend ::macro_clock_pins $gate_clock
    $gate_clock disconnect
  }
}
if { $::macro_clock_gate == "" } {
  utl::info FLW 961 "Took [llength $::macro_clock_pins] macro clock pins off $::env(MACRO_CLOCK)."
} else {
  utl::info FLW 972 "Took the clock pins of [llength $::macro_clock_pins] macro clock gates off $::env(MACRO_CLOCK)."
}
