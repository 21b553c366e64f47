source [file dirname [info script]]/scan_flops.tcl

# SCAN FLOPS
# The flop is rebuilt under its own name, since the scan master has more
# pins than swapMaster accepts. Scan inputs stay open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if { $twin == "" } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 920 "Swapped $swapped flops to scan flops."

# CLOCK GATE TEST ENABLES

set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set enable [$inst findITerm SE]
    if { [$enable getNet] != "NULL" } {
      $enable disconnect
    }
    $enable connect $scan_enable
    incr gates
  }
}
utl::info FLW 921 "Connected the test enable of $gates clock gates to scan_en."

# TIES LEFT UNUSED

foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { $net == "NULL" } {
    odb::dbInst_destroy $inst
  } elseif { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
