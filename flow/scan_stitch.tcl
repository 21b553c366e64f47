set block [ord::get_db_block]

# FIRST PLACEMENT
# The pins are fixed, so the flow skips this placement. The chains are
# ordered by where it puts the flops.

global_placement -skip_io -density $::env(PLACE_DENSITY)

# CLOCK OF EACH SCAN FLOP
# Traced back through buffers, inverters and clock gates to a port.

proc clock_port { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create clk {} pclk {}]
set clocks [dict create]
set spare_prefix [expr { [info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "" }]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { $spare_prefix != "" && [string match ${spare_prefix}* [$inst getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if { ![dict exists $clocks $net_name] } {
    dict set clocks $net_name [clock_port $clock_net]
  }
  set clock [dict get $clocks $net_name]
  if { ![dict exists $flops $clock] } {
    utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$clock', neither clk nor pclk."
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  dict lappend flops $clock [list $inst \
    [expr { $x + [$master getWidth] / 2 }] [expr { $y + [$master getHeight] / 2 }]]
}

# CHAINS BY LOCATION
# The pclk flops form the last chain. The clk flops are cut into bands from
# south to north, one chain each. A chain runs east along the lower half of
# its band and back west along the upper half, so both ends lie near the
# scan pins on the west edge.

proc band_order { flops } {
  set flops [lsort -real -index 2 $flops]
  set half [expr { [llength $flops] / 2 }]
  set east [lsort -real -index 1 [lrange $flops 0 [expr { $half - 1 }]]]
  set west [lsort -real -decreasing -index 1 [lrange $flops $half end]]
  return [lmap flop [concat $east $west] { lindex $flop 0 }]
}

set core_chains [expr { $::env(SCAN_CHAINS) - 1 }]
set core_flops [lsort -real -index 2 [dict get $flops clk]]
set band_size [expr { int(ceil(double([llength $core_flops]) / $core_chains)) }]
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $band_size }]
  lappend chains [band_order [lrange $core_flops $first [expr { $first + $band_size - 1 }]]]
}
lappend chains [band_order [dict get $flops pclk]]

# STITCHING
# SDFH has only QN, so the data invert from one flop to the next.

# TEST MODE BUFFER
# test_mode enters through a buffer of its own beside its pin, which then
# drives the scan_out gates below as well as the logic that it held before.

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set test_mode_port [$block findBTerm test_mode]
if { $gate_master == "NULL" || $buffer_master == "NULL" || $test_mode_port == "NULL" } {
  utl::error FLW 943 "No AND2x2_ASAP7_75t_L or BUFx4_ASAP7_75t_L master, or no test_mode port."
}

proc port_location { bterm } {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2)) }]
  return [list $x $y]
}

set port_net [$test_mode_port getNet]
set test_mode_net [odb::dbNet_create $block test_mode_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $test_mode_net
}
# Global placement removes buffers before it times the design, and port
# buffering skips ports held by case analysis, as test_mode and scan_out are
# in the functional mode: these buffers are kept by dont_touch.
set test_mode_buffer [odb::dbInst_create $block $buffer_master test_mode_buffer]
lassign [port_location $test_mode_port] x y
$test_mode_buffer setLocation $x $y
[$test_mode_buffer findITerm A] connect $port_net
[$test_mode_buffer findITerm Y] connect $test_mode_net
$test_mode_buffer setDoNotTouch 1

set record [open $::env(REPORTS_DIR)/3_1_scan_chains.txt w]
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set members [lindex $chains $chain]
  if { [llength $members] == 0 } {
    utl::error FLW 941 "Scan chain $chain has no flops."
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
    puts $record "$chain $position [$inst getName]"
    incr position
  }

  # The chain's end reaches its port through an AND with test_mode, so that
  # scan_out stays low in functional mode as the interface states.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  # A buffer then drives the port, as at every other output.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  lassign [[lindex $members end] getLocation] x y
  $gate setLocation $x $y
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [port_location $scan_out] x y
  $port_buffer setLocation $x $y
  [$port_buffer findITerm A] connect $gated_net
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$port_buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  $port_buffer setDoNotTouch 1
  set ties [lmap iterm [$tie_net getITerms] { $iterm getInst }]
  if { [llength [$tie_net getBTerms]] == 0 && [llength $ties] <= 1 } {
    foreach tie $ties {
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 942 "Scan chain $chain: [llength $members] flops."
}
close $record

# Supplies of the new gates and buffers.
global_connect
