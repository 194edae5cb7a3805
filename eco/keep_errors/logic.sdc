# 350 ps inside the core period, because the patch gets no placement-driven restructuring,
# its cells stand in the gaps that fill leaves, and repair may only size them
create_clock -name core_clk -period 593 [get_ports clk]

# taps leave release flops; the read mux result comes late, as in the release
set_input_delay -clock core_clk 80 [remove_from_collection [all_inputs] [get_ports {clk data_next* resp_next}]]
set_input_delay -clock core_clk 300 [get_ports {data_next* resp_next}]
set_output_delay -clock core_clk 60 [all_outputs]
