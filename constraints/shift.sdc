# clocks
create_clock -name clk -period 50.0 [get_ports clk]

# in test mode the ev_clk pad carries clk, so it is declared as a forwarded
# clock rather than left as an untimed output
create_generated_clock -name ev_clk -source [get_ports clk] -combinational [get_ports ev_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test mode
# test_mode high puts every flop on clk and passes rst_n around the
# reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# this mode times the chains and scan_en itself, which arrives at the scan
# enables like any other input. capture is not a mode of its own, and its
# functional paths are timed in func only, so the functional data checks of the
# scan flops are switched off here
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdf*]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# data transition limit
# None here: every data path of the test clock ends at the scan-out ports, whose edge the
# board's 8 pF sets. The flow holds every net of this mode to the functional limit of 1.0 ns

# tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# every port, 40% of the test period either way
set inputs [get_ports {rx_data[*] rx_valid rx_frame spi_cs_n spi_mosi scan_en rst_n}]
set_input_delay -clock clk -max 20.0 $inputs
set_input_delay -clock clk -min 0.0 $inputs

set outputs [get_ports {ev_data[*] ev_valid spi_miso}]
set_output_delay -clock clk -max 20.0 $outputs
set_output_delay -clock clk -min 0.0 $outputs
