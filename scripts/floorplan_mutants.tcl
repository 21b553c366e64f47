lassign $argv source out
set channel [open $source]
set text [read $channel]
close $channel

proc write_copy { path text } {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc pin_place { text pin } {
  set start [string first "\n    - $pin + NET" $text]
  if { $start < 0 } {
    error "pin $pin not found"
  }
  set end [string first ";" $text $start]
  if { ![regexp -start $start -indices {\+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)} $text where] || [lindex $where 1] > $end } {
    error "pin $pin has no placement"
  }
  return $where
}

# MOVED PIN
# vtx_valid and vtx_ready trade places.

lassign [lsort -integer -index 0 [list [pin_place $text vtx_valid] [pin_place $text vtx_ready]]] first second
set first_text [string range $text {*}$first]
set second_text [string range $text {*}$second]
set moved [string replace $text {*}$second $first_text]
set moved [string replace $moved {*}$first $second_text]
write_copy $out/moved_pin.def $moved

# FLIPPED BANK
# The first mirrored bank is turned back to R0.

if { ![regexp -indices {fakeram_256x64 \+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) (FN) } $text -> - orient] } {
  error "no mirrored bank found"
}
write_copy $out/flipped_bank.def [string replace $text {*}$orient N]
