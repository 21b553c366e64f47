lassign $argv out_dir platform top sdc
set sources [lrange $argv 4 end]
if {[llength $sources] == 0} {
    puts stderr "usage: gatesyn synth.tcl OUT_DIR PLATFORM_DIR TOP SDC SOURCES.."
    exit 2
}
file mkdir $out_dir

# LIBRARIES
# Slow corner only. LVT comes first, as the first library sets the units,
# and the SRAM macros, in ns and pF, come last.

set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# The level's macros by cell name, from SYNTH_MACROS where it is set.
set macros {fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(SYNTH_MACROS)]} {
    set macros $::env(SYNTH_MACROS)
}
if {[llength $macros] == 0} {
    puts stderr "synth.tcl: SYNTH_MACROS names no macro"
    exit 2
}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    lappend macro_libs $lib_dir/$macro.lib
    lappend macro_lefs $platform/lef/$macro.lef
}
foreach file [concat $macro_libs $macro_lefs] {
    if {![file isfile $file]} {
        puts stderr "synth.tcl: no $file for the macros of SYNTH_MACROS"
        exit 2
    }
}
read_liberty $macro_libs

# The constraints' macro derate reads MACRO_NAMES. A failed command there
# is only a warning (SDC-002), so each name is checked here first.
foreach macro $macros {
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
        puts stderr "synth.tcl: no cell $macro in $lib_dir/$macro.lib"
        exit 2
    }
}
set ::env(MACRO_NAMES) $macros

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    {*}$macro_lefs]
flow_source $platform/setRC.tcl

# CELL CHOICE
# Every flip-flop must have an SDFH twin for the scan swap, so only DFFHQN
# stays beside the set-reset flop of the reset synchronizers. Scan flops come
# later by that swap, and clock gates are ICGx2 only.

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*}
unset_dont_use ICGx2_ASAP7_75t_L

# REGISTERS AND CLOCK GATES
# Registers keep their names and stored polarity, and constant or equal ones
# stay, so that the sign-off RTL check can pair them.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx2_ASAP7_75t_L

# DESIGN AND CONSTRAINTS

set_thread_count 8

# Register paths get 5% more than the constraints' derate, as room for what
# placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS

file delete -force $out_dir/stages $out_dir/hints
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

# REPORTS

report_results > $out_dir/results.txt
report_self_check > $out_dir/self_check.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt

# SUMMARY

set counts [dict create total 0 slvt 0 lvt 0 flops 0 gates 0 macros 0]
set areas [dict create total 0.0 slvt 0.0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts total
    dict set areas total [expr {[dict get $areas total] + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
        dict set areas slvt [expr {[dict get $areas slvt] + $area}]
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts lvt
    }
    if {[string match DFF* $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts gates
    } elseif {[get_property $cell is_macro]} {
        dict incr counts macros
    }
}

set total [dict get $counts total]
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-28s %12s" design $top]
puts $summary [format "%-28s %12d" cells $total]
puts $summary [format "%-28s %12.2f" "cell area (um2)" [dict get $areas total]]
puts $summary [format "%-28s %12d" flip-flops [dict get $counts flops]]
puts $summary [format "%-28s %12d" "clock gates" [dict get $counts gates]]
puts $summary [format "%-28s %12d" macros [dict get $counts macros]]
puts $summary [format "%-28s %12d" "LVT cells" [dict get $counts lvt]]
puts $summary [format "%-28s %12d" "SLVT cells" [dict get $counts slvt]]
puts $summary [format "%-28s %11.1f%%" "SLVT share of cells" [expr {100.0 * [dict get $counts slvt] / max(1, $total)}]]
puts $summary [format "%-28s %11.1f%%" "SLVT share of area" [expr {100.0 * [dict get $areas slvt] / max(1e-9, [dict get $areas total])}]]
puts $summary [format "%-28s %12.1f" "worst setup slack (ps)" [worst_slack -max]]
puts $summary [format "%-28s %12.1f" "total negative slack (ps)" [total_negative_slack -max]]
close $summary
