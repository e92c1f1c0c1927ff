module quelea_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rx_clk,
    input  logic [35:0] rx_data,
    input  logic        rx_valid,
    input  logic        rx_frame,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        scan_en,
    input  logic        test_mode,
    output logic        ev_clk,
    output logic [15:0] ev_data,
    output logic        ev_valid
);

    logic rx_clock;
    logic spi_clock;
    logic core_rst_n;
    logic rx_rst_in_n;
    logic rx_rst_n;

    logic [35:0] capture_data;
    logic        capture_valid;
    logic        capture_frame;
    logic        rx_overflow;
    logic        rx_overflow_sync;
    logic        fifo_valid;
    logic [36:0] fifo_data;
    logic        fifo_pop;

    logic             issue;
    logic             fresh;
    logic             detect;
    logic [11:0]      index;
    logic [2:0]       bank;
    logic [8:0]       row;
    logic [1:0][17:0] sample;
    logic             running;
    logic             frame_start;
    logic             framing_error;

    logic [1:0][5:0]       bank_read;
    logic [1:0][5:0]       bank_write;
    logic [1:0][8:0]       read_row;
    logic [1:0][8:0]       write_row;
    logic [1:0][63:0]      write_data;
    logic [1:0][5:0][63:0] bank_data;
    logic [1:0][2:0][63:0] lane_read_data;
    logic [1:0]            event_valid;
    logic [1:0][42:0]      event_data;

    logic [1:0]       queue_valid;
    logic [1:0][42:0] queue_data;
    logic [1:0]       queue_pop;
    logic [1:0]       queue_dropped;
    logic             record_valid;
    logic [57:0]      record;
    logic [15:0]      ev_data_core;
    logic [7:0]       scan_out;
    logic             record_dropped;
    logic             record_sent;

    logic [6:0]       spi_addr;
    logic [15:0]      spi_write_data;
    logic             spi_write_toggle;
    logic             spi_read_toggle;
    logic [15:0]      spi_read_data;
    logic             spi_read_ack_toggle;

    logic             enable;
    logic             datapath_clear;
    logic [3:0]       base_shift;
    logic [3:0]       noise_shift;
    logic [5:0]       k_on;
    logic [5:0]       k_off;
    logic [9:0]       init_noise;
    logic [7:0]       holdoff;
    logic [3:0]       weight_intensity;
    logic [3:0]       weight_lifetime;
    logic [15:0]      radius;
    logic [7:0]       centroid_enable;
    logic [7:0][15:0] centroid;

    // test clocks
    clock_mux u_rx_clk_mux (
        .clk0   (rx_clk),
        .clk1   (clk),
        .sel    (test_mode),
        .clk_out(rx_clock)
    );

    clock_mux u_spi_clk_mux (
        .clk0   (spi_sclk),
        .clk1   (clk),
        .sel    (test_mode),
        .clk_out(spi_clock)
    );

    // resets
    reset_sync u_core_rst (
        .clk      (clk),
        .rst_in_n (rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    // the datapath clear reaches the receive domain through its reset synchronizer, so both
    // fifo sides return to empty even with rx_clk stopped
    assign rx_rst_in_n = rst_n && !datapath_clear;

    reset_sync u_rx_rst (
        .clk      (rx_clock),
        .rst_in_n (rx_rst_in_n),
        .test_mode(test_mode),
        .rst_out_n(rx_rst_n)
    );

    // receive path
    rx_capture u_rx_capture (
        .rx_clk  (rx_clock),
        .rst_n   (rx_rst_n),
        .rx_data (rx_data),
        .rx_valid(rx_valid),
        .rx_frame(rx_frame),
        .data_q  (capture_data),
        .valid_q (capture_valid),
        .frame_q (capture_frame)
    );

    rx_fifo u_rx_fifo (
        .wr_clk     (rx_clock),
        .wr_rst_n   (rx_rst_n),
        .wr_en      (capture_valid),
        .wr_data    ({capture_frame, capture_data}),
        .wr_overflow(rx_overflow),
        .rd_clk     (clk),
        .rd_rst_n   (core_rst_n),
        .rd_clear   (datapath_clear),
        .rd_en      (fifo_pop),
        .rd_valid   (fifo_valid),
        .rd_data    (fifo_data)
    );

    sync_2ff u_rx_overflow_sync (
        .clk  (clk),
        .rst_n(core_rst_n),
        .d    (rx_overflow),
        .q    (rx_overflow_sync)
    );

    well_dispatch u_dispatch (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .clear        (datapath_clear),
        .enable       (enable),
        .fifo_valid   (fifo_valid),
        .fifo_data    (fifo_data),
        .fifo_pop     (fifo_pop),
        .holdoff      (holdoff),
        .issue        (issue),
        .fresh        (fresh),
        .detect       (detect),
        .index        (index),
        .bank         (bank),
        .row          (row),
        .sample0      (sample[0]),
        .sample1      (sample[1]),
        .running      (running),
        .frame_start  (frame_start),
        .framing_error(framing_error)
    );

    // lanes
    lane #(
        .LANE(0)
    ) u_lane0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .clear      (datapath_clear),
        .issue      (issue),
        .fresh      (fresh),
        .detect     (detect),
        .index      (index),
        .bank       (bank),
        .row        (row),
        .sample     (sample[0]),
        .base_shift (base_shift),
        .noise_shift(noise_shift),
        .k_on       (k_on),
        .k_off      (k_off),
        .init_noise (init_noise),
        .bank_read  (bank_read[0]),
        .bank_write (bank_write[0]),
        .read_row   (read_row[0]),
        .write_row  (write_row[0]),
        .write_data (write_data[0]),
        .read_data  (lane_read_data[0]),
        .event_valid(event_valid[0]),
        .event_data (event_data[0])
    );

    lane #(
        .LANE(1)
    ) u_lane1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .clear      (datapath_clear),
        .issue      (issue),
        .fresh      (fresh),
        .detect     (detect),
        .index      (index),
        .bank       (bank),
        .row        (row),
        .sample     (sample[1]),
        .base_shift (base_shift),
        .noise_shift(noise_shift),
        .k_on       (k_on),
        .k_off      (k_off),
        .init_noise (init_noise),
        .bank_read  (bank_read[1]),
        .bank_write (bank_write[1]),
        .read_row   (read_row[1]),
        .write_row  (write_row[1]),
        .write_data (write_data[1]),
        .read_data  (lane_read_data[1]),
        .event_valid(event_valid[1]),
        .event_data (event_data[1])
    );

    // banks
    bank u_bank0_0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[0][0]),
        .write     (bank_write[0][0]),
        .read_row  (read_row[0]),
        .write_row (write_row[0]),
        .write_data(write_data[0]),
        .read_data (bank_data[0][0])
    );

    bank u_bank0_1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[0][1]),
        .write     (bank_write[0][1]),
        .read_row  (read_row[0]),
        .write_row (write_row[0]),
        .write_data(write_data[0]),
        .read_data (bank_data[0][1])
    );

    bank u_bank0_2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[0][2]),
        .write     (bank_write[0][2]),
        .read_row  (read_row[0]),
        .write_row (write_row[0]),
        .write_data(write_data[0]),
        .read_data (bank_data[0][2])
    );

    bank u_bank0_3 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[0][3]),
        .write     (bank_write[0][3]),
        .read_row  (read_row[0]),
        .write_row (write_row[0]),
        .write_data(write_data[0]),
        .read_data (bank_data[0][3])
    );

    bank u_bank0_4 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[0][4]),
        .write     (bank_write[0][4]),
        .read_row  (read_row[0]),
        .write_row (write_row[0]),
        .write_data(write_data[0]),
        .read_data (bank_data[0][4])
    );

    bank u_bank0_5 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[0][5]),
        .write     (bank_write[0][5]),
        .read_row  (read_row[0]),
        .write_row (write_row[0]),
        .write_data(write_data[0]),
        .read_data (bank_data[0][5])
    );

    bank u_bank1_0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[1][0]),
        .write     (bank_write[1][0]),
        .read_row  (read_row[1]),
        .write_row (write_row[1]),
        .write_data(write_data[1]),
        .read_data (bank_data[1][0])
    );

    bank u_bank1_1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[1][1]),
        .write     (bank_write[1][1]),
        .read_row  (read_row[1]),
        .write_row (write_row[1]),
        .write_data(write_data[1]),
        .read_data (bank_data[1][1])
    );

    bank u_bank1_2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[1][2]),
        .write     (bank_write[1][2]),
        .read_row  (read_row[1]),
        .write_row (write_row[1]),
        .write_data(write_data[1]),
        .read_data (bank_data[1][2])
    );

    bank u_bank1_3 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[1][3]),
        .write     (bank_write[1][3]),
        .read_row  (read_row[1]),
        .write_row (write_row[1]),
        .write_data(write_data[1]),
        .read_data (bank_data[1][3])
    );

    bank u_bank1_4 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[1][4]),
        .write     (bank_write[1][4]),
        .read_row  (read_row[1]),
        .write_row (write_row[1]),
        .write_data(write_data[1]),
        .read_data (bank_data[1][4])
    );

    bank u_bank1_5 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .clear     (datapath_clear),
        .read      (bank_read[1][5]),
        .write     (bank_write[1][5]),
        .read_row  (read_row[1]),
        .write_row (write_row[1]),
        .write_data(write_data[1]),
        .read_data (bank_data[1][5])
    );

    // the two banks of a row are combined next to their macros
    for (genvar row_index = 0; row_index < 3; row_index++) begin : g_row
        assign lane_read_data[0][row_index] = bank_data[0][2 * row_index] | bank_data[0][2 * row_index + 1];
        assign lane_read_data[1][row_index] = bank_data[1][2 * row_index] | bank_data[1][2 * row_index + 1];
    end

    // event path
    event_queue u_queue0 (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .clear    (datapath_clear),
        .scan_en  (scan_en),
        .push     (event_valid[0]),
        .push_data(event_data[0]),
        .valid    (queue_valid[0]),
        .data     (queue_data[0]),
        .pop      (queue_pop[0]),
        .dropped  (queue_dropped[0])
    );

    event_queue u_queue1 (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .clear    (datapath_clear),
        .scan_en  (scan_en),
        .push     (event_valid[1]),
        .push_data(event_data[1]),
        .valid    (queue_valid[1]),
        .data     (queue_data[1]),
        .pop      (queue_pop[1]),
        .dropped  (queue_dropped[1])
    );

    classifier u_classifier (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .clear           (datapath_clear),
        .scan_en         (scan_en),
        .queue_valid     (queue_valid),
        .queue_data      (queue_data),
        .queue_pop       (queue_pop),
        .weight_intensity(weight_intensity),
        .weight_lifetime (weight_lifetime),
        .radius          (radius),
        .centroid_enable (centroid_enable),
        .centroid        (centroid),
        .record_valid    (record_valid),
        .record          (record)
    );

    event_tx u_event_tx (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .clear       (datapath_clear),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .record_valid(record_valid),
        .record      (record),
        .ev_clk_out  (ev_clk),
        .ev_data     (ev_data_core),
        .ev_valid    (ev_valid),
        .dropped     (record_dropped),
        .sent        (record_sent),
        .idle        ()
    );

    // scan chain outputs share ev_data[7:0]. the chains are stitched after synthesis into
    // these kit muxes, so scan_out stays 0 in the rtl
    assign scan_out = '0;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
        sg13g2_mux2_1 u_mux (
            .A0(ev_data_core[bit_index]),
            .A1(scan_out[bit_index]),
            .S (test_mode),
            .X (ev_data[bit_index])
        );
    end

    assign ev_data[15:8] = ev_data_core[15:8];

    // host interface
    spi_slave u_spi (
        .sclk           (spi_clock),
        .cs_n           (spi_cs_n),
        .mosi           (spi_mosi),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .miso           (spi_miso),
        .addr           (spi_addr),
        .write_data     (spi_write_data),
        .write_toggle   (spi_write_toggle),
        .read_toggle    (spi_read_toggle),
        .read_data      (spi_read_data),
        .read_ack_toggle(spi_read_ack_toggle)
    );

    reg_file u_regs (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .spi_addr           (spi_addr),
        .spi_write_data     (spi_write_data),
        .spi_write_toggle   (spi_write_toggle),
        .spi_read_toggle    (spi_read_toggle),
        .spi_read_data      (spi_read_data),
        .spi_read_ack_toggle(spi_read_ack_toggle),
        .enable             (enable),
        .datapath_clear     (datapath_clear),
        .base_shift         (base_shift),
        .noise_shift        (noise_shift),
        .k_on               (k_on),
        .k_off              (k_off),
        .init_noise         (init_noise),
        .holdoff            (holdoff),
        .weight_intensity   (weight_intensity),
        .weight_lifetime    (weight_lifetime),
        .radius             (radius),
        .centroid_enable    (centroid_enable),
        .centroid           (centroid),
        .rx_overflow        (rx_overflow_sync),
        .running            (running),
        .detecting          (detect),
        .frame_start        (frame_start),
        .framing_error      (framing_error),
        .queue0_dropped     (queue_dropped[0]),
        .queue1_dropped     (queue_dropped[1]),
        .record_dropped     (record_dropped),
        .record_sent        (record_sent)
    );

endmodule
