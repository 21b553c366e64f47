# TAPS AND END CAPS
# Every row piece gets a tap at each end, so rows beside macros are tapped
# however short they are.

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SPARE CELLS
# Islands of spare cells, where the level asks for them, placed with the
# taps so that placement works around them.

if { [info exists ::env(SPARE_ISLAND_COLUMNS)] } {
  source [file dirname [info script]]/spares.tcl
}
