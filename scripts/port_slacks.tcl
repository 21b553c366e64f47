# ONE CORNER AND ONE SDC

foreach lib [concat $::env($::env(RESOLVE_LIB_SET)) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESOLVE_LAYOUT)
read_spef $::env(RESOLVE_SPEF)

# The project SDC takes its budgets from the routed tree only with this set.
set ::clock_tree_built 1
source $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# WORST SLACK AT EACH PORT
# In ps, as timed and without the clock reconvergence credit. With a
# reference pin the timer credits a port's path with the clock path that it
# shares with the reference register, which plain delays never get. Every
# path within the window of the worst one is searched for the least slack
# without it, and the window is wider than any credit, which can't exceed
# the late-early spread of the register's own clock path. A port with no
# timed path reads none. The timer gives one path for each path group, and
# the least of them is taken.

set credit_window 50.0

proc worst { port direction min_max } {
  set side [expr { $direction == "input" ? "-from" : "-to" }]
  set slack 1e30
  foreach end [find_timing_paths $side $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr { min($slack, [$end slack]) }]
  }
  if { abs($slack) > 1e-3 } {
    return {none none}
  }
  set slack [expr { $slack * 1e12 }]
  set bare 1e30
  foreach end [find_timing_paths $side $port -path_delay $min_max -group_path_count 100000 \
                 -endpoint_path_count 100000 -unique_paths_to_endpoint \
                 -slack_max [expr { $slack + $::credit_window }]] {
    set bare [expr { min($bare, ([$end slack] - abs([$end check_crpr])) * 1e12) }]
  }
  return [list [format %.3f $slack] [format %.3f $bare]]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set channel [open $::env(SLACK_OUT) w]
puts $channel [join {port direction setup setup_no_credit hold hold_no_credit} "\t"]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if { $port in $clock_ports } {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  lassign [worst [get_ports $port] $direction max] setup setup_bare
  lassign [worst [get_ports $port] $direction min] hold hold_bare
  puts $channel [join [list $port $direction $setup $setup_bare $hold $hold_bare] "\t"]
}
close $channel
puts "INFO wrote $::env(SLACK_OUT)"
