module reg_file (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,
    input  logic            scan_en,
    input  logic [6:0]      spi_addr,
    input  logic [15:0]     spi_write_data,
    input  logic            spi_write_toggle,
    input  logic            spi_read_toggle,
    output logic [15:0]     spi_read_data,
    output logic            spi_read_ack_toggle,
    output logic            enable,
    output logic            datapath_clear,
    output logic [3:0]      base_shift,
    output logic [3:0]      noise_shift,
    output logic [5:0]      k_on,
    output logic [5:0]      k_off,
    output logic [9:0]      init_noise,
    output logic [7:0]      holdoff,
    output logic [3:0]      weight_intensity,
    output logic [3:0]      weight_lifetime,
    output logic [15:0]     radius,
    output logic [7:0]      centroid_enable,
    output logic [7:0][15:0] centroid,
    input  logic            rx_overflow,
    input  logic            running,
    input  logic            detecting,
    input  logic            frame_start,
    input  logic            framing_error,
    input  logic            queue0_dropped,
    input  logic            queue1_dropped,
    input  logic            record_dropped,
    input  logic            record_sent
);

    localparam logic [15:0] ID = 16'h51C2;

    localparam logic [6:0] ADDR_ID             = 7'h00;
    localparam logic [6:0] ADDR_CONTROL        = 7'h01;
    localparam logic [6:0] ADDR_STATUS         = 7'h02;
    localparam logic [6:0] ADDR_FRAME_COUNT    = 7'h03;
    localparam logic [6:0] ADDR_FRAMING_ERRORS = 7'h04;
    localparam logic [6:0] ADDR_QUEUE0_DROPS   = 7'h05;
    localparam logic [6:0] ADDR_QUEUE1_DROPS   = 7'h06;
    localparam logic [6:0] ADDR_RECORD_DROPS   = 7'h07;
    localparam logic [6:0] ADDR_RECORD_COUNT   = 7'h08;
    localparam logic [6:0] ADDR_FILTER         = 7'h10;
    localparam logic [6:0] ADDR_THRESHOLD      = 7'h11;
    localparam logic [6:0] ADDR_INIT_NOISE     = 7'h12;
    localparam logic [6:0] ADDR_HOLDOFF        = 7'h13;
    localparam logic [6:0] ADDR_WEIGHTS        = 7'h14;
    localparam logic [6:0] ADDR_RADIUS         = 7'h15;
    localparam logic [6:0] ADDR_CENTROID_EN    = 7'h16;
    localparam logic [6:0] ADDR_CENTROID0      = 7'h20;

    logic        write_sync;
    logic        read_sync;
    logic        write_seen_q;
    logic        read_seen_q;
    logic        write_pending_q;
    logic        read_pending_q;
    logic [2:0]  settle_q;
    logic [6:0]  write_addr_q;
    logic [15:0] write_data_q;
    logic [6:0]  read_addr_q;
    logic [15:0] read_word_q;
    logic        read_ack_q;
    logic [15:0] read_word;

    logic        enable_q;
    logic        dp_reset_q;
    logic        clear_counts;
    logic [3:0]  base_shift_q;
    logic [3:0]  noise_shift_q;
    logic [5:0]  k_on_q;
    logic [5:0]  k_off_q;
    logic [9:0]  init_noise_q;
    logic [7:0]  holdoff_q;
    logic [3:0]  weight_intensity_q;
    logic [3:0]  weight_lifetime_q;
    logic [15:0] radius_q;
    logic [7:0]  centroid_enable_q;
    logic [7:0][15:0] centroid_q;

    logic        rx_overflow_q;
    logic        framing_q;
    logic        queue_drop_q;
    logic        record_drop_q;
    logic [15:0] frame_count_q;
    logic [15:0] framing_errors_q;
    logic [15:0] queue0_drops_q;
    logic [15:0] queue1_drops_q;
    logic [15:0] record_drops_q;
    logic [15:0] record_count_q;
    logic [5:0]  status;
    logic        settings_load;
    logic        settings_clk;
    logic        counters_load;
    logic        counters_clk;

    // request synchronizers
    sync_2ff u_write_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (spi_write_toggle),
        .q    (write_sync)
    );

    sync_2ff u_read_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (spi_read_toggle),
        .q    (read_sync)
    );

    // address and data stay put in the spi domain until the next frame, so they are
    // captured in the cycle after the synchronized toggle changes
    // a write toggled while this file was held in reset reaches the synchronizer after the
    // release, so writes are ignored until it has settled and such a write is refused. a read
    // in that window is still answered, late, to keep the request and acknowledge toggles paired
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_q <= '0;
        end else begin
            settle_q <= {settle_q[1:0], 1'b1};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_seen_q    <= 1'b0;
            read_seen_q     <= 1'b0;
            write_pending_q <= 1'b0;
            read_pending_q  <= 1'b0;
            write_addr_q    <= '0;
            write_data_q    <= '0;
            read_addr_q     <= '0;
        end else begin
            write_seen_q    <= write_sync;
            read_seen_q     <= read_sync;
            write_pending_q <= settle_q[2] && (write_sync != write_seen_q);
            read_pending_q  <= (read_sync != read_seen_q);
            if (write_sync != write_seen_q) begin
                write_addr_q <= spi_addr;
                write_data_q <= spi_write_data;
            end
            if (read_sync != read_seen_q) begin
                read_addr_q <= spi_addr;
            end
        end
    end

    // settings
    assign clear_counts = write_pending_q && (write_addr_q == ADDR_CONTROL) && write_data_q[2];

    // both gates also open while the reset is asserted, as the free clock did. a simulation
    // whose reset is low from the start sees no falling edge, and the clock edges apply it
    assign settings_load = write_pending_q || !rst_n;

    clock_gate u_settings_gate (
        .clk        (clk),
        .enable     (settings_load),
        .test_enable(scan_en),
        .gclk       (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q           <= 1'b0;
            dp_reset_q         <= 1'b0;
            base_shift_q       <= 4'd6;
            noise_shift_q      <= 4'd5;
            k_on_q             <= 6'd16;
            k_off_q            <= 6'd8;
            init_noise_q       <= 10'd40;
            holdoff_q          <= 8'd32;
            weight_intensity_q <= 4'd1;
            weight_lifetime_q  <= 4'd1;
            radius_q           <= 16'hFFFF;
            centroid_enable_q  <= 8'hFF;
            centroid_q         <= '0;
        end else begin
            case (write_addr_q)
                ADDR_CONTROL: begin
                    enable_q   <= write_data_q[0];
                    dp_reset_q <= write_data_q[1];
                end
                ADDR_FILTER: begin
                    base_shift_q  <= write_data_q[3:0];
                    noise_shift_q <= write_data_q[7:4];
                end
                ADDR_THRESHOLD: begin
                    k_on_q  <= write_data_q[5:0];
                    k_off_q <= write_data_q[13:8];
                end
                ADDR_INIT_NOISE: begin
                    init_noise_q <= write_data_q[9:0];
                end
                ADDR_HOLDOFF: begin
                    holdoff_q <= write_data_q[7:0];
                end
                ADDR_WEIGHTS: begin
                    weight_intensity_q <= write_data_q[3:0];
                    weight_lifetime_q  <= write_data_q[7:4];
                end
                ADDR_RADIUS: begin
                    radius_q <= write_data_q;
                end
                ADDR_CENTROID_EN: begin
                    centroid_enable_q <= write_data_q[7:0];
                end
                default: begin
                    if (write_addr_q[6:3] == ADDR_CENTROID0[6:3]) begin
                        centroid_q[write_addr_q[2:0]] <= write_data_q;
                    end
                end
            endcase
        end
    end

    assign enable = enable_q;
    assign datapath_clear = dp_reset_q && !test_mode;
    assign base_shift = base_shift_q;
    assign noise_shift = noise_shift_q;
    assign k_on = k_on_q;
    assign k_off = k_off_q;
    assign init_noise = init_noise_q;
    assign holdoff = holdoff_q;
    assign weight_intensity = weight_intensity_q;
    assign weight_lifetime = weight_lifetime_q;
    assign radius = radius_q;
    assign centroid_enable = centroid_enable_q;
    assign centroid = centroid_q;

    // sticky status
    // rx_overflow sets its bit again after a clear while the receive side still holds the
    // flag, which only a reset of that side removes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_overflow_q <= 1'b0;
            framing_q     <= 1'b0;
            queue_drop_q  <= 1'b0;
            record_drop_q <= 1'b0;
        end else if (clear_counts) begin
            rx_overflow_q <= 1'b0;
            framing_q     <= 1'b0;
            queue_drop_q  <= 1'b0;
            record_drop_q <= 1'b0;
        end else begin
            if (rx_overflow) begin
                rx_overflow_q <= 1'b1;
            end
            if (framing_error) begin
                framing_q <= 1'b1;
            end
            if (queue0_dropped || queue1_dropped) begin
                queue_drop_q <= 1'b1;
            end
            if (record_dropped) begin
                record_drop_q <= 1'b1;
            end
        end
    end

    // counters
    // the gate opens on any event that can move a counter, and each counter keeps its own
    // increment and saturation condition below
    assign counters_load = !rst_n || clear_counts || frame_start || framing_error || queue0_dropped
                           || queue1_dropped || record_dropped || record_sent;

    clock_gate u_counters_gate (
        .clk        (clk),
        .enable     (counters_load),
        .test_enable(scan_en),
        .gclk       (counters_clk)
    );

    always_ff @(posedge counters_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count_q    <= '0;
            framing_errors_q <= '0;
            queue0_drops_q   <= '0;
            queue1_drops_q   <= '0;
            record_drops_q   <= '0;
            record_count_q   <= '0;
        end else if (clear_counts) begin
            frame_count_q    <= '0;
            framing_errors_q <= '0;
            queue0_drops_q   <= '0;
            queue1_drops_q   <= '0;
            record_drops_q   <= '0;
            record_count_q   <= '0;
        end else begin
            if (frame_start) begin
                frame_count_q <= frame_count_q + 16'd1;
            end
            if (framing_error && framing_errors_q != 16'hFFFF) begin
                framing_errors_q <= framing_errors_q + 16'd1;
            end
            if (queue0_dropped && queue0_drops_q != 16'hFFFF) begin
                queue0_drops_q <= queue0_drops_q + 16'd1;
            end
            if (queue1_dropped && queue1_drops_q != 16'hFFFF) begin
                queue1_drops_q <= queue1_drops_q + 16'd1;
            end
            if (record_dropped && record_drops_q != 16'hFFFF) begin
                record_drops_q <= record_drops_q + 16'd1;
            end
            if (record_sent) begin
                record_count_q <= record_count_q + 16'd1;
            end
        end
    end

    // read port
    assign status = {detecting, running, record_drop_q, queue_drop_q, framing_q, rx_overflow_q};

    always_comb begin
        read_word = '0;
        case (read_addr_q)
            ADDR_ID:             read_word = ID;
            ADDR_CONTROL:        read_word = {14'd0, dp_reset_q, enable_q};
            ADDR_STATUS:         read_word = {10'd0, status};
            ADDR_FRAME_COUNT:    read_word = frame_count_q;
            ADDR_FRAMING_ERRORS: read_word = framing_errors_q;
            ADDR_QUEUE0_DROPS:   read_word = queue0_drops_q;
            ADDR_QUEUE1_DROPS:   read_word = queue1_drops_q;
            ADDR_RECORD_DROPS:   read_word = record_drops_q;
            ADDR_RECORD_COUNT:   read_word = record_count_q;
            ADDR_FILTER:         read_word = {8'd0, noise_shift_q, base_shift_q};
            ADDR_THRESHOLD:      read_word = {2'd0, k_off_q, 2'd0, k_on_q};
            ADDR_INIT_NOISE:     read_word = {6'd0, init_noise_q};
            ADDR_HOLDOFF:        read_word = {8'd0, holdoff_q};
            ADDR_WEIGHTS:        read_word = {8'd0, weight_lifetime_q, weight_intensity_q};
            ADDR_RADIUS:         read_word = radius_q;
            ADDR_CENTROID_EN:    read_word = {8'd0, centroid_enable_q};
            default: begin
                if (read_addr_q[6:3] == ADDR_CENTROID0[6:3]) begin
                    read_word = centroid_q[read_addr_q[2:0]];
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word_q <= '0;
            read_ack_q  <= 1'b0;
        end else if (read_pending_q) begin
            read_word_q <= read_word;
            read_ack_q  <= !read_ack_q;
        end
    end

    assign spi_read_data = read_word_q;
    assign spi_read_ack_toggle = read_ack_q;

endmodule
