if { [file extension $::env(NETLIST_LAYOUT)] == ".odb" } {
  read_db $::env(NETLIST_LAYOUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(NETLIST_LAYOUT)
}

# The scan-shift check simulates this netlist. Taps and fillers have no
# model there and are dropped before simulation.
write_verilog $::env(NETLIST_OUT)
