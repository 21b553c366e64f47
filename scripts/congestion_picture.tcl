read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# GLOBAL ROUTE
# Repeated on the placed design by the open router, whose grid gives the
# map; the layout's own router keeps none and draws no pictures. The M5
# keep-outs over the macros' pin columns are left out here.

global_route -allow_congestion

# PICTURES

set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200 }]
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option [list "Heat Maps/Routing Congestion" true] $::env(PICTURE_CONGESTION)
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option [list "Heat Maps/Placement Density" true] $::env(PICTURE_DENSITY)
