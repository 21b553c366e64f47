# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps take 16% of the M6 tracks and M7 straps 13% of the M7 tracks,
# counting each strap with the tracks that its wide-metal spacing closes.
# The M7 straps are the block's supply pins.

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, and the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACROS
# The M5 straps of the core grid run on over the macros and drop onto their
# M4 supply rails.

define_pdn_grid -name macros -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

# SPARE CELLS
# Gates, tie cells and tie nets of the spare islands are dont_touch from
# here on. The flops are not, so that the tree builder can take their clock
# pins like any register's.

if { [info exists ::env(SPARE_PREFIX)] } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [string match $::env(SPARE_PREFIX)* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if { [string match $::env(SPARE_PREFIX)*_tie_low [$net getName]] } {
      $net setDoNotTouch 1
    }
  }
}
