# clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# the divided clock is declared on the mux after the divider flop, because a
# generated clock on the divider's own output stops the clock tree builder
set ev_clk_mux [get_pins -hierarchical *u_ev_clk_mux*u_mux/X]
if {[llength $ev_clk_mux] != 1} {
    error "expected one ev_clk mux output, found [llength $ev_clk_mux]"
}
create_generated_clock -name ev_clk_div -source [get_ports clk] -divide_by 2 $ev_clk_mux

# forwarded clock, so that the event bus is timed against ev_clk at the pin
create_generated_clock -name ev_clk -source $ev_clk_mux -master_clock ev_clk_div -combinational [get_ports ev_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks rx_clk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -setup 0.5 [get_clocks {ev_clk_div ev_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# test_mode low selects the functional clocks and keeps the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan_en low holds every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]
# with scan_en held low every scan flop selects its functional input, but the timer ignores the
# scan-enable condition on the scan-data checks, so those checks are switched off in this mode
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# data transition limit
# An eighth of the period on the data of clk and rx_clk. A limit on the whole design would also
# reach the output ports, whose edge the board's 8 pF sets, so the event and SPI clocks carry
# none; the flow holds those nets to the same 1.0 ns
set_max_transition -data_path 1.0 [get_clocks {clk rx_clk}]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# receive bus
set rx_inputs [get_ports {rx_data[*] rx_valid rx_frame}]
set_input_delay -clock rx_clk -max 6.5 $rx_inputs
set_input_delay -clock rx_clk -min 1.5 $rx_inputs

# event bus
set ev_outputs [get_ports {ev_data[*] ev_valid}]
set_output_delay -clock ev_clk -max 7.5 $ev_outputs
set_output_delay -clock ev_clk -min 1.0 $ev_outputs

# spi, 40% of the period either way
set_input_delay -clock spi_sclk -max 20.0 [get_ports {spi_cs_n spi_mosi rst_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi rst_n}]
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# reset, also 40% of the core period
set_input_delay -clock clk -max 3.333 -add_delay [get_ports rst_n]
set_input_delay -clock clk -min 0.0 -add_delay [get_ports rst_n]

# asynchronous crossings
# the receive fifo's gray pointers, its words and the overflow flag cross
# between rx_clk and clk. the bound stays under both periods, so the pointer
# bits arrive within one cycle of each other and a word settles before the
# pointer that announces it
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]

# the spi request and acknowledge toggles and the held address, data and read
# words cross between spi_sclk and clk. each word is stable for two cycles of
# the receiving clock before the synchronized toggle selects it, so one core
# period bounds the words and the toggles alike
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# rst_n is timed against spi_sclk at the spi flops and against clk at the
# core reset synchronizer. the two cross terms, and the rx_clk reset
# synchronizer that takes rst_n asynchronously, are bounded instead. the bound
# leaves 10 ns after the 20 ns budget against spi_sclk, which holds the delay
# cells that removal in shift needs on the way to the receive synchronizer at
# the far corner, and keeps the assertion well inside the 100 ns minimum reset
set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks rx_clk]
set_max_delay 30.0 -ignore_clock_latency -from [get_clocks spi_sclk] -through [get_ports rst_n] -to [get_clocks clk]
set_max_delay 30.0 -ignore_clock_latency -from [get_clocks clk] -through [get_ports rst_n] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks spi_sclk] -through [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -through [get_ports rst_n] -to [get_clocks spi_sclk]
