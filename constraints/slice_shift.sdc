create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# chains shift with every clock gate open
set_case_analysis 1 [get_ports scan_en]

# test mode is high while the tester shifts
set_case_analysis 1 [get_ports test_mode]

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

# every port at 40% of the scan period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
