lassign $argv source target
set ports [lrange $argv 2 end]
if {$source eq "" || $target eq ""} {
    puts stderr "usage: tclsh prepare_netlist.tcl NETLIST COPY \[OUTPUT_PORT..\]"
    exit 2
}

# Tap, fill and decap cells have no function and no Liberty view.
set physical_cells {TAPCELL_* FILLER* DECAP*}

set channel [open $source r]
set text [read $channel]
close $channel

# STATEMENTS
# A statement runs to the semicolon that ends a line. Comments and
# attributes on lines of their own stay as they are.

set kept {}
set statement {}
set removed_ports {}
set removed_cells 0
foreach line [split $text "\n"] {
    lappend statement $line
    if {![regexp {;\s*$} $line]} {
        continue
    }
    set body [join $statement "\n"]
    set statement {}

    if {[regexp -line {^\s*([A-Za-z]\S*)\s+\S+\s*\(} $body -> cell]} {
        set physical 0
        foreach pattern $physical_cells {
            if {[string match $pattern $cell]} {
                set physical 1
            }
        }
        if {$physical} {
            incr removed_cells
            continue
        }
    }

    if {[regexp -line {^\s*module\s} $body]} {
        foreach port $ports {
            regsub -all "(\[(,\]\\s*)$port\\s*," $body {\1} body
            regsub -all ",\\s*$port\\s*\\)" $body ")" body
        }
    }

    foreach port $ports {
        if {[regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body]} {
            lappend removed_ports $port
        }
    }
    lappend kept $body
}
lappend kept {*}$statement

foreach port $ports {
    if {$port ni $removed_ports} {
        puts stderr "prepare_netlist: no output port $port in $source"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "prepare_netlist: $source to $target, outputs removed: [join $removed_ports { }], physical cells removed: $removed_cells"
