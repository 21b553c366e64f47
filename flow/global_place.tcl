# REGIONS
# They have steered the placement; legalization, repair and the clock tree
# may use their room.

foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# VIEWS FOR THE LANDING CHECKS

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells [get_lib_cells TAPCELL*] $::env(RESULTS_DIR)/3_3_place_gp.v
