read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO2_TRIMMED)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Register names keep synthesis' escaped brackets in the database.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_iterm { inst_name pin } {
  set inst [$::block findInst [db_name $inst_name]]
  if { $inst == "NULL" } {
    utl::error FLW 2001 "No instance $inst_name in the release."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 2002 "No pin $pin on $inst_name."
  }
  return $iterm
}

# PATCH
# Cuts first, then connections, as the patch file lists them.

set routed {}
set added [dict create]
set patch [open $::env(ECO2_PATCH)]
while { [gets $patch line] >= 0 } {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cut {
      lassign $words - inst_name pin net_name
      set iterm [find_iterm $inst_name $pin]
      if { [[$iterm getNet] getName] != [db_name $net_name] && [[$iterm getNet] getName] != $net_name } {
        utl::error FLW 2003 "$inst_name/$pin is not on $net_name."
      }
      $iterm disconnect
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words - inst_name pin net_name
      set net [$block findNet $net_name]
      if { $net == "NULL" } {
        set net [$block findNet [db_name $net_name]]
      }
      [find_iterm $inst_name $pin] connect $net
      dict lappend added [$net getName] [find_iterm $inst_name $pin]
    }
    route {
      lappend routed [lindex $words 1]
    }
  }
}
close $patch

# HELD WIRING
# Every net outside the patch becomes special wiring on all layers, so that
# the router sees it as fixed and moves none of it. The patch's own nets
# keep what the trim left as special wiring of their own.

proc hold { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  set count 0
  while { [$itr next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr { [$shape xMin] - [$box xMin] }] [expr { [$shape yMin] - [$box yMin] }] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0 } {
    continue
  }
  incr held_shapes [hold $net]
  $net setSpecial
  incr held_nets
}
puts "held $held_nets nets as special wiring, $held_shapes shapes"

# BRANCHES
# An existing net of the patch keeps its wiring, held, and is routed from
# its new pins to the one kept pin of trim's choice. Its other pins leave
# it for this session only. Where the trim left a stub on M4 below a via to
# M5, the branch ends on the stub instead, through a port of this session
# alone, so that the wire above stays in use. A net that only lost pins is
# held whole.

set targets [dict create]
set stubs [dict create]
set target_file [open $::env(ECO2_TARGETS)]
while { [gets $target_file line] >= 0 } {
  set words [regexp -all -inline {\S+} $line]
  if { [lindex $words 1] == "STUB" } {
    dict set stubs [lindex $words 0] [lrange $words 2 end]
    dict set targets [lindex $words 0] NULL
  } else {
    dict set targets [lindex $words 0] [find_iterm [lindex $words 1] [lindex $words 2]]
  }
}
close $target_file

foreach net_name $routed {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    set net [$block findNet [db_name $net_name]]
  }
  set new_pins [expr { [dict exists $added [$net getName]] ? [dict get $added [$net getName]] : {} }]
  set held [hold $net]
  if { $held == 0 } {
    puts "$net_name: new net, [llength $new_pins] pins"
    continue
  }
  if { ![dict exists $targets $net_name] } {
    $net setSpecial
    puts "$net_name: held whole, $held shapes"
    continue
  }
  set target [dict get $targets $net_name]
  foreach iterm [$net getITerms] {
    if { $iterm != $target && [lsearch -exact $new_pins $iterm] < 0 } {
      $iterm disconnect
    }
  }
  if { [dict exists $stubs $net_name] } {
    lassign [dict get $stubs $net_name] layer_name x0 y0 x1 y1
    set bterm [odb::dbBTerm_create $net eco2_stub_[$net getName]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    puts "$net_name: $held shapes held, branch from [llength $new_pins] pins to the stub on $layer_name at $x0 $y0"
  } else {
    puts "$net_name: $held shapes held, branch from [llength $new_pins] pins to [[$target getInst] getName]/[[$target getMTerm] getName]"
  }
}

# ROUTE
# Only the branches and new nets remain to be routed, on M2 to M4 with the
# cells' M1 pins reached through V1.

set_thread_count $::env(ECO2_THREADS)
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(ECO2_WORK)/route_drc.rpt -verbose 1
write_def $::env(ECO2_WORK)/routed.def
