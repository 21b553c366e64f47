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

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS) } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getName] != $::env(MACRO_CLOCK) } {
        utl::error FLW 960 "[$iterm getName] is not on the clock $::env(MACRO_CLOCK)."
      }
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 961 "Took [llength $::macro_clock_pins] macro clock pins off $::env(MACRO_CLOCK)."
