create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::env(SIGNOFF_MODE)]} {
  # test inputs are low in functional use; the flow leaves them free so that shift paths get hold repair
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# typical-only SRAM views
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
# their setup and hold checks grow by the same share, late for setup and early for hold
set_timing_derate -late 1.10 -cell_check $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells

# half the period on each side of the slice edge, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set link_inputs [get_ports {rst_n in_valid in_data in_bytes in_last in_mode in_seq out_credit ctl_slice_id}]
set_input_delay {*}$outside -max 471.5 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

set link_outputs [get_ports {in_credit out_valid out_data out_last sts_idle sts_coder_valid sts_coder sts_build}]
set_output_delay {*}$outside -max 471.5 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# test ports, static in functional use; scan ports keep 40% of the period as in shift
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_input_delay {*}$outside -max 377.2 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 377.2 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

if {![info exists ::env(SIGNOFF_MODE)]} {
  # with scan_en free in the flow, shift paths from and to the scan ports are
  # also timed at the core period; they run at 10 ns, which the shift mode
  # times, so the flow repairs only their hold
  set_false_path -setup -from [get_ports {scan_en scan_in}]
  set_false_path -setup -to [get_ports scan_out]
}
