source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set passes 0
set failures 0
proc verdict { item passed detail } {
  global passes failures
  if { $passed } {
    puts "PASS $item: $detail"
    incr passes
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# CONSTRAINTS
# The committed constraints are read again, and every warning that this
# raises is a constraint that matched nothing or was left out.

sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_messages "\n"] {WARNING|ERROR}]
foreach line $sdc_warnings {
  puts "  $line"
}
verdict sdc [expr { [llength $sdc_warnings] == 0 }] "[llength $sdc_warnings] warnings reading $::env(SDC_FILE)"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [string trim [sta::redirect_string_end]]
if { $setup_messages != "" } {
  puts $setup_messages
}
verdict constrained [expr { $setup_messages == "" }] "check_setup on endpoints, clocks and loops"

# SPARE FLOPS
# check_setup meets them as registers of clk whose data are tied low, so
# they raise nothing above. They are named here with that reason.

if { [info exists ::env(SPARE_PREFIX)] } {
  set spare_flops 0
  set astray {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match $::env(SPARE_PREFIX)* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    incr spare_flops
    set clock [[$inst findITerm CLK] getNet]
    foreach pin { D SI SE } {
      set net [[$inst findITerm $pin] getNet]
      if { $net == "NULL" || ![string match $::env(SPARE_PREFIX)*_tie_low [$net getName]] } {
        lappend astray [$inst getName]/$pin
      }
    }
    if { $clock == "NULL" || [$clock getName] != $::env(SPARE_CLOCK) } {
      lappend astray [$inst getName]/CLK
    }
  }
  verdict spare_flops [expr { $spare_flops > 0 && [llength $astray] == 0 }] \
    "$spare_flops spare flops on $::env(SPARE_CLOCK) with D, SI and SE tied low, kept for a metal-only change; [llength $astray] pins otherwise [lrange $astray 0 4]"
}

# MACROS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set fixed [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} }]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                     && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  set on_grid [expr { $x % $grid == 0 && $y % $grid == 0 }]
  set clear 1
  foreach other $macros {
    if { $other != $inst } {
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        set clear 0
      }
    }
  }
  verdict macro [expr { $fixed && $inside && $on_grid && $clear }] \
    "$name [$inst getPlacementStatus], inside core $inside, on grid $on_grid, clear of macros $clear"
}
verdict macro_count [expr { [llength $macros] == 10 }] "[llength $macros] macros"

# SUPPLY

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != [$iterm getSigType] } {
        incr open_pins
        if { $open_pins <= 10 } {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
verdict supply_pins [expr { $open_pins == 0 }] "$open_pins instance supply pins off their nets"

# The cells are legalized first in this session only, so that their rails
# meet the grid.
detailed_placement
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set pins [expr { $net == "NULL" ? 0 : [llength [$net getBTerms]] }]
  utl::redirectStringBegin
  set failed [catch { check_power_grid -net $supply -error_file $::env(REPORTS_DIR)/3_3_grid_$supply.rpt }]
  set messages [utl::redirectStringEnd]
  puts [join [lrange [split $messages "\n"] 0 9] "\n"]
  verdict grid_$supply [expr { !$failed && $pins > 0 }] "check_power_grid after legalization, $pins block pins"
}

puts "global placement: $passes passed, $failures failed"
if { $failures > 0 } {
  exit 1
}
