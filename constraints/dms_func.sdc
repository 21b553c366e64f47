# CLOCKS

create_clock -name clk -period 952 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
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

# Functional mode runs with test mode and scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# VERTEX AND DESCRIPTOR STREAMS

set stream_inputs [get_ports {vtx_valid vtx_data* desc_valid desc_last desc_data*}]
set stream_outputs [get_ports {vtx_ready desc_ready}]
set_input_delay {*}$core_arrival -max 380 $stream_inputs
set_input_delay {*}$core_arrival -min 0 $stream_inputs
set_output_delay {*}$core_arrival -max 380 $stream_outputs
set_output_delay {*}$core_arrival -min 0 $stream_outputs

# FILL CHANNEL

set fill_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data*}]
set fill_outputs [get_ports {fill_req_valid fill_req_data* fill_rsp_ready}]
set_input_delay {*}$core_arrival -max 480 $fill_inputs
set_input_delay {*}$core_arrival -min 0 $fill_inputs
set_output_delay {*}$core_arrival -max 480 $fill_outputs
set_output_delay {*}$core_arrival -min 0 $fill_outputs

# RESULTS

set_input_delay {*}$core_arrival -max 430 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_ready]
set_output_delay {*}$core_arrival -max 430 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {res_valid res_data*}]

# SCAN CHAINS

set_input_delay {*}$core_arrival -max 380 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 430 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# APB

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 2500 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 2500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# RESETS

# Both resets assert asynchronously at the clear pins of their dms_reset_sync
# flops and are released through them. Bound the assertion to one core period
# and drop the removal check, which the synchronized release replaces.
set_max_delay -ignore_clock_latency 952 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS

# The core and APB clocks are asynchronous. Paths between them end at the
# first stage of a dms_cdc_sync or at registers loaded under a synchronized
# enable, so bound them to one core period and drop hold, which has no
# meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 952 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 952 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
