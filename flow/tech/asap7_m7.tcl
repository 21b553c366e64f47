lassign $argv kit out
if {$kit eq "" || $out eq "" || ![file isdirectory $kit]} {
    puts stderr "usage: tclsh asap7_m7.tcl KIT_DIR OUT_DIR"
    exit 2
}
set kit [file normalize $kit]
set out [file normalize $out]
if {[string first $kit/ $out/] == 0 || [string first $out/ $kit/] == 0} {
    puts stderr "asap7_m7: the copy must lie outside the kit"
    exit 2
}

set top_metal 7
set removed_layers {V7 M8 V8 M9 V9 Pad}
set removed_pattern {\m(V7|M8|V8|M9|V9|Pad)\M}
set record {}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc note {file what count} {
    global record
    lappend record [format "%-34s %5d  %s" $file $count $what]
}

# COPY OF THE KIT

set staging $out.partial
file delete -force $staging
file mkdir [file dirname $staging]
file copy $kit $staging

# TECHNOLOGY LEF
# Layer, via and via-rule blocks start in column one and end with END NAME.
# A block goes if it is a removed layer or names one inside.

set lef_path $staging/lef/asap7_tech_1x_201209.lef
set kept {}
set block {}
set block_name ""
set dropped 0
foreach line [split [read_text $lef_path] "\n"] {
    if {$block_name eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$} $line -> kind name]} {
            set block_name $name
            set block [list $line]
        } else {
            lappend kept $line
        }
        continue
    }
    lappend block $line
    if {[regexp "^END\\s+$block_name\\s*$" $line]} {
        set drop [expr {$block_name in $removed_layers}]
        foreach inner $block {
            if {[regexp "^\\s+LAYER\\s+$removed_pattern\\s*;" $inner]} {
                set drop 1
            }
        }
        if {$drop} {
            incr dropped
            if {[lindex $kept end] eq ""} {
                set kept [lrange $kept 0 end-1]
            }
        } else {
            lappend kept {*}$block
        }
        set block_name ""
    }
}
if {$block_name ne ""} {
    puts stderr "asap7_m7: block $block_name in $lef_path has no END"
    exit 1
}
write_text $lef_path [join $kept "\n"]
note lef/asap7_tech_1x_201209.lef "layer, via and via-rule blocks removed" $dropped

# WIRE AND VIA RC FOR THE FLOW

set path $staging/setRC.tcl
set kept {}
set dropped 0
foreach line [split [read_text $path] "\n"] {
    if {[regexp "^\\s*set_layer_rc\\s+-(layer|via)\\s+$removed_pattern" $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
write_text $path [join $kept "\n"]
note setRC.tcl "set_layer_rc lines removed" $dropped

# EXTRACTION RULES
# Sections are keyed by their header line. Those of metals above the top go,
# and so do those against a layer above it. The new top metal keeps empty
# UNDER and DIAGUNDER tables and no OVERUNDER, as the kit's own top does.

set path $staging/rcx_patterns.rules
set kept {}
set drop 0
set dropped 0
set empty_table 0
foreach line [split [read_text $path] "\n"] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        lappend kept "LayerCount $top_metal"
        continue
    }
    if {[regexp {^END DensityModel} $line]} {
        set drop 0
        lappend kept $line
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(.*)$} $line -> metal rest]} {
        set drop [expr {$metal > $top_metal}]
        if {[regexp {UNDER\s+(\d+)} $rest -> above] && $above > $top_metal} {
            set drop 1
        }
        if {$metal == $top_metal && [string trim $rest] eq "OVERUNDER"} {
            set drop 1
        }
        set empty_table [expr {!$drop && $metal == $top_metal
                               && [string trim $rest] in {UNDER DIAGUNDER}}]
        if {$drop} {
            incr dropped
            continue
        }
        lappend kept $line
        continue
    }
    if {$drop} {
        continue
    }
    if {$empty_table && [regexp {^WIDTH Table} $line]} {
        set line "WIDTH Table 0 entries: "
        set empty_table 0
    }
    lappend kept $line
}
write_text $path [join $kept "\n"]
note rcx_patterns.rules "sections removed, LayerCount $top_metal" $dropped

# ROUTING TRACKS

set path $staging/openRoad/make_tracks.tcl
set kept {}
set dropped 0
foreach line [split [read_text $path] "\n"] {
    if {[regexp "^\\s*make_tracks\\s+$removed_pattern" $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
write_text $path [join $kept "\n"]
note openRoad/make_tracks.tcl "make_tracks lines removed" $dropped

# KLAYOUT TECHNOLOGY
# The LEF/DEF layer map, the connectivity and the symbols lose the removed
# layers, so that streamed and extracted layouts stop at M7.

set path $staging/KLayout/asap7.lyt
set text [read_text $path]
set dropped 0
if {![regexp {<lefdef>.*?<layer-map>layer_map\(([^)]*)\)</layer-map>} $text -> entries]} {
    puts stderr "asap7_m7: no LEF/DEF layer map in $path"
    exit 1
}
set map_entries {}
foreach entry [split $entries ";"] {
    if {[regexp "^'$removed_pattern\[ .\]" $entry]} {
        incr dropped
    } else {
        lappend map_entries $entry
    }
}
set text [string map [list "layer_map($entries)" "layer_map([join $map_entries ";"])"] $text]
set kept {}
foreach line [split $text "\n"] {
    if {[regexp {<(connection|symbols)>} $line] && [regexp $removed_pattern $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
write_text $path [join $kept "\n"]
note KLayout/asap7.lyt "layer-map, connection and symbol entries removed" $dropped

# KLAYOUT LAYER PROPERTIES

set path $staging/KLayout/asap7.lyp
set kept {}
set block {}
set inside 0
set dropped 0
foreach line [split [read_text $path] "\n"] {
    if {[string trim $line] eq "<properties>"} {
        set inside 1
        set block [list $line]
        continue
    }
    if {!$inside} {
        lappend kept $line
        continue
    }
    lappend block $line
    if {[string trim $line] eq "</properties>"} {
        set inside 0
        if {[regexp "<name>\[^<\]*$removed_pattern" [join $block "\n"]]} {
            incr dropped
        } else {
            lappend kept {*}$block
        }
    }
}
write_text $path [join $kept "\n"]
note KLayout/asap7.lyp "layer property blocks removed" $dropped

# LIBRELANE SETTINGS

set path $staging/openlane/config.tcl
set text [read_text $path]
set dropped [regsub -all "\[ \t\]*,\\\\\n\[ \t\]*$removed_pattern \[^,\"\n\]*" $text "" text]
write_text $path $text
note openlane/config.tcl "via and layer RC entries removed" $dropped

# LEFTOVERS
# The DRC deck and the GDS are the kit's own and keep the upper layers.

set leftovers {}
foreach file {
    lef/asap7_tech_1x_201209.lef setRC.tcl rcx_patterns.rules
    openRoad/make_tracks.tcl KLayout/asap7.lyt KLayout/asap7.lyp
    openlane/config.tcl config.mk
} {
    set number 0
    foreach line [split [read_text $staging/$file] "\n"] {
        incr number
        if {[regexp $removed_pattern $line] || [regexp {^Metal\s+(8|9|10)\s} $line]} {
            lappend leftovers "$file:$number: $line"
        }
    }
}
foreach file [glob -directory $staging/openRoad/pdn *.tcl] {
    if {[regexp $removed_pattern [read_text $file]]} {
        lappend leftovers "[file tail $file]: names a removed layer"
    }
}
if {[llength $leftovers] > 0} {
    puts stderr "asap7_m7: removed layers still named:"
    puts stderr [join $leftovers "\n"]
    exit 1
}

# RECORD AND HAND-OVER

write_text $staging/derived.txt [join [concat \
    [list "Derived from $kit by flow/tech/asap7_m7.tcl." \
          "Removed: $removed_layers" ""] $record] "\n"]\n
file delete -force $out
file rename $staging $out
puts [join $record "\n"]
