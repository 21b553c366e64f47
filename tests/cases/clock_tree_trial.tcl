read_db $::env(TRIAL_LAYOUT)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(TRIAL_SDC)
source $::env(SET_RC_TCL)

# STOCK TREE
# The banks are sinks like any flop, so nothing puts them ahead of their
# pin registers.

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
detailed_placement
write_def $::env(TRIAL_OUT)/stock_tree.def

# MACROS ON BRANCHES OF THEIR OWN
# Each bank and each register file gets a buffer of its own, halfway from
# the clock port to the macro, that drives its clock pins. The long wires are
# buffered again, so the macros are clocked ahead of the registers.

set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set step 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set clock_pins {clk} }
    fakeregfile_128x64 { set clock_pins {wclk rclk} }
    default { continue }
  }
  set name macro_clock_[incr step]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set box [$inst getBBox]
  $buffer setLocation [expr { ([$port_box xMin] + [$box xCenter]) / 2 }] [expr { ([$port_box yMax] + [$box yCenter]) / 2 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set branch [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $branch
  foreach pin $clock_pins {
    set clock [$inst findITerm $pin]
    $clock disconnect
    $clock connect $branch
  }
}
detailed_placement
repair_clock_nets
detailed_placement
write_def $::env(TRIAL_OUT)/early_macros.def
