# CLOCKS

# The tester drives both clocks in phase during shift, so paths between them
# are timed as within one clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view only, so their own delays take a
# 10% derate in place of the 5% of the slow and fast cell libraries. The
# level names its macros in MACRO_NAMES. A name that matches no library
# cell stops here, because the timer would only warn and drop the derate.
set macro_names {fakeram_256x64 fakeregfile_128x64}
if { [info exists ::env(MACRO_NAMES)] } {
  set macro_names $::env(MACRO_NAMES)
}
if { [llength $macro_names] == 0 } {
  error "MACRO_NAMES names no macro"
}
set macro_cells {}
foreach name $macro_names {
  set cells [get_lib_cells -quiet */$name]
  if { [llength $cells] == 0 } {
    error "no library cell $name of MACRO_NAMES"
  }
  lappend macro_cells {*}$cells
}
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# TEST CONTROLS

# Scan shift runs in test mode, which takes both resets straight from their
# pins past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# CORE PORTS
# Chains 0 to 14 shift on clk and chain 15 on pclk, so the scan ports of
# chain 15 are budgeted with the APB ports.

set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14] vtx_valid vtx_data* desc_valid desc_last desc_data* fill_req_ready fill_rsp_valid fill_rsp_data* res_ready}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14] vtx_ready desc_ready fill_req_valid fill_req_data* fill_rsp_ready res_valid res_data*}]
set_input_delay {*}$core_arrival -max 4000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# APB PORTS

set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[15]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs
