read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PLACEMENT VIEW
# Cells, macros and pins, without the supply grid.

save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
