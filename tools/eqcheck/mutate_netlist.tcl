lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts stderr "usage: tclsh mutate_netlist.tcl NETLIST COPY"
    exit 2
}

# The first XOR2 becomes an XNOR2, or the other way round, which keeps the
# pins and inverts the output. Where the netlist has neither, the first AND2
# becomes an OR2.

set channel [open $source r]
set text [read $channel]
close $channel

set swaps {
    {XOR2(x[0-9]+_ASAP7_75t_[A-Z]+)} XNOR2
    {XNOR2(x[0-9]+_ASAP7_75t_[A-Z]+)} XOR2
    {AND2(x[0-9]+_ASAP7_75t_[A-Z]+)} OR2
}
set done 0
foreach {pattern replacement} $swaps {
    if {[regexp -line -indices "^\\s*($pattern)\\s+(\\S+)\\s*\\(" $text -> cell suffix instance]} {
        set old [string range $text {*}$cell]
        set name [string range $text {*}$instance]
        set new $replacement[string range $text {*}$suffix]
        set text [string replace $text {*}$cell $new]
        set done 1
        break
    }
}
if {!$done} {
    puts stderr "mutate_netlist: no XOR2, XNOR2 or AND2 cell in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "mutate_netlist: $name changed from $old to $new in $target"
