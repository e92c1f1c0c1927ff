include = "signoff/quelea.limits.toml"
design = "design.json"

# -D final=build/flow/3_place.odb lets the logic checks judge the placed database before routing
[vars]
synth = "build/flow/synth.v"
final = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[files]
synth = "$synth"
odb = "$final"
gds = "$gds"

# the kit's corners, with the pad ring's views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the divided clock that runs the event output registers
[[timing.clock]]
name = "ev_clk_div"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.macro_pin]]
name = ["u_pad_ev_*.u_pad/pad", "u_pad_spi_miso.u_pad/pad"]
reason = "the board's 8 pF exceeds the output pads' Liberty limit, which their delay tables still cover"

# receive FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.wr_gray_q*", "u_core.u_rx_fifo.rd_gray_q*"]
reason = "Gray-coded FIFO pointers, one two-flop synchronizer per bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.memory_q*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.overflow_q*"]
reason = "sticky overflow flag, read as a status bit"

# spi handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_toggle_q*", "u_core.u_spi.read_toggle_q*", "u_core.u_regs.read_ack_q*"]
reason = "request and acknowledge toggles between spi_sclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.addr_q*", "u_core.u_spi.write_data_q*", "u_core.u_regs.read_word_q*"]
reason = "held address and data words, taken after the synchronized toggle changes"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_rx_rst.*"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the rx_clk reset synchronizer; the SPI flops and the core reset synchronizer time it against their clocks"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.dp_reset_q*"]
modes = ["func"]
reason = "the datapath reset clears the rx_clk domain through the asynchronous clear of its reset synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a scan chain's last bit where it passes from one clock tree to the next"

[[inserted]]
hold = { scan_en = 0 }
ports = ["rx_data[0]", "rx_data[1]", "rx_data[2]", "rx_data[3]", "rx_data[4]", "rx_data[5]", "rx_data[6]", "rx_data[7]",
         "ev_data[0]", "ev_data[1]", "ev_data[2]", "ev_data[3]", "ev_data[4]", "ev_data[5]", "ev_data[6]", "ev_data[7]"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches eight chains from rx_data[7:0] to ev_data[7:0] after synthesis"

# lane-level bench with the kit's SRAM model, which measures the write-back latency
[[extra_bench]]
top = "lane_tb"
files = ["tb/lane_tb.sv"]
plusargs = ["+test=lane"]

# the workload run gives the activity; the supply pads feed the grid
[power]
workload = "test=workload"
