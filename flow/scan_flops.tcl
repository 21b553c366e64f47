# Scan master for a flop, or nothing for a cell that stays as it is.
# Synchronizer flops keep their masters. A flop elsewhere without an SDFH
# twin stops the flow.
proc scan_twin { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL)} $name] } {
    return ""
  }
  set inst_name [$inst getName]
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $inst_name] } {
      return ""
    }
  }
  if { [regexp {^SDFH} $name] } {
    return ""
  }
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $name -> drive vt] } {
    utl::error FLW 901 "No scan twin for $inst_name ($name)."
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $twin == "NULL" } {
    utl::error FLW 902 "SDFHx${drive}_ASAP7_75t_$vt is not loaded."
  }
  return $twin
}
