create_clock -name core_clk -period 943 [get_ports clk]
create_clock -name axil_clk -period 1886 [get_ports axil_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axil_clk}]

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

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axil [at_mean_arrival axil_clk]

# literal stream
set literal_inputs [get_ports {s_lit_tdata s_lit_tkeep s_lit_tlast s_lit_tvalid}]
set_input_delay {*}$core -max 425 $literal_inputs
set_input_delay {*}$core -min 0 $literal_inputs
set_output_delay {*}$core -max 425 [get_ports s_lit_tready]
set_output_delay {*}$core -min 0 [get_ports s_lit_tready]

# encoded stream
set encoded_outputs [get_ports {m_enc_tdata m_enc_tkeep m_enc_tlast m_enc_tvalid}]
set_output_delay {*}$core -max 380 $encoded_outputs
set_output_delay {*}$core -min 0 $encoded_outputs
set_input_delay {*}$core -max 380 [get_ports m_enc_tready]
set_input_delay {*}$core -min 0 [get_ports m_enc_tready]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready}]
set_input_delay {*}$axil -max 940 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid}]
set_output_delay {*}$axil -max 940 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$axil 0 [get_ports axil_rst_n]
set resets [get_ports {rst_n axil_rst_n}]
# both resets are asynchronous pins, bounded at one core period into their synchronizers
set_max_delay 943 -ignore_clock_latency -from $resets
if {[info exists ::env(SIGNOFF_MODE)]} {
  # the synchronizers release on their own clock, so the pins have no hold check in
  # functional mode; the flow keeps the check, so that removal and hold from the pins
  # are repaired as the shift mode times them, where test mode bypasses the synchronizers
  set_false_path -hold -from $resets
}

# test ports, static in functional use; scan inputs keep 40% of the period as in shift
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$core -max 377.2 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
# scan outputs carry the chains' last flops; the tester reads them only in shift mode, at
# 40% of the scan period, so at the core clock they keep only a nominal 5% outside budget
set_output_delay {*}$core -max 47.2 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# scan inputs reach only the scan flops' SI pins (checked on the placed layout by
# scripts/check_floorplan.py), which capture only while scan_en is high; with scan_en
# low in functional mode no setup check from them applies, and the shift mode times
# them at the scan period. Their hold checks stay.
set_false_path -setup -from [get_ports scan_in]

if {![info exists ::env(SIGNOFF_MODE)]} {
  # with scan_en free in the flow, shift paths from scan_en are also timed at the
  # core period; they run at 10 ns, which the shift mode times, so the flow repairs
  # only their hold
  set_false_path -setup -from [get_ports scan_en]

  # test_mode is free in the flow as well, so that hold from the reset pins through the
  # synchronizer bypass is repaired at every stage. The pins drive the whole reset tree
  # through the bypass only in shift mode, which times its setup at the scan period, and
  # test_mode itself is static, held by case analysis in both sign-off modes.
  set_false_path -from [get_ports test_mode]
  set bypass [get_pins {u_core_reset.u_select/A2 u_core_reset.u_early_select/A2 u_axil_reset.u_select/A2}]
  set_false_path -setup -from $resets -through $bypass
}
