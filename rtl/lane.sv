module lane #(
    parameter int LANE = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             issue,
    input  logic             fresh,
    input  logic             detect,
    input  logic [11:0]      index,
    input  logic [2:0]       bank,
    input  logic [8:0]       row,
    input  logic [17:0]      sample,
    input  logic [3:0]       base_shift,
    input  logic [3:0]       noise_shift,
    input  logic [5:0]       k_on,
    input  logic [5:0]       k_off,
    input  logic [9:0]       init_noise,
    output logic [5:0]       bank_read,
    output logic [5:0]       bank_write,
    output logic [8:0]       read_row,
    output logic [8:0]       write_row,
    output logic [63:0]      write_data,
    input  logic [2:0][63:0] read_data,
    output logic             event_valid,
    output logic [42:0]      event_data
);

    // stage registers, element k loaded at edge Ek
    logic [4:0]         issue_q;
    logic [4:0]         fresh_q;
    logic [4:0]         detect_q;
    logic [4:0][11:0]   index_q;
    logic [4:0][2:0]    bank_q;
    logic [4:0][8:0]    row_q;
    logic [4:0][17:0]   sample_q;
    logic [5:0]         bank_read_q;
    logic [9:0]         sample_total_q;
    logic [63:0]        word_q;

    // E4 inputs
    logic [11:0]        base0;
    logic [11:0]        base1;
    logic [9:0]         noise;
    logic [11:0]        scaled0;
    logic [11:0]        scaled1;
    logic [12:0]        scaled_total;

    // E4 compute
    logic signed [12:0] residual0;
    logic signed [12:0] residual1;
    logic signed [13:0] residual_sum;
    logic signed [10:0] rise_step;
    logic signed [10:0] fall_step;
    logic               saturated;
    logic signed [10:0] noise_step;
    logic signed [12:0] floor0;
    logic signed [12:0] floor1;
    logic [12:0]        step_mask;
    logic               settled0;
    logic               settled1;
    logic               creep0;
    logic               creep1;
    logic signed [12:0] centered0;
    logic signed [12:0] centered1;
    logic [13:0]        on_threshold;
    logic [13:0]        off_threshold;

    // E4 registers
    logic [63:0]        held_word_q;
    logic signed [12:0] base0_step_q;
    logic signed [12:0] base1_step_q;
    logic signed [10:0] noise_step_q;
    logic               settled_q;
    logic signed [10:0] start0_q;
    logic signed [10:0] start1_q;
    logic signed [13:0] residual_sum_q;
    logic [13:0]        on_threshold_q;
    logic [13:0]        off_threshold_q;

    // E5 word fields
    logic [11:0]        base0_held;
    logic [11:0]        base1_held;
    logic [9:0]         noise_held;
    logic               truncated_held;
    logic [6:0]         duration_held;
    logic signed [10:0] sum0_held;
    logic signed [10:0] sum1_held;

    // E5 compute
    logic [12:0]        base0_sum;
    logic [12:0]        base1_sum;
    logic signed [10:0] noise_shifted;
    logic [10:0]        noise_sum;
    logic signed [11:0] sum0_next;
    logic signed [11:0] sum1_next;
    logic               stop;
    logic               opening;
    logic               closing;
    logic               tracking;
    logic [63:0]        word_next;

    // E5 registers
    logic [5:0]         bank_write_q;
    logic [8:0]         write_row_q;
    logic [63:0]        write_data_q;
    logic               event_valid_q;
    logic [42:0]        event_data_q;

    // E0 to E4 control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_q <= '0;
            fresh_q <= '0;
            detect_q <= '0;
            bank_read_q <= '0;
        end else begin
            issue_q <= clear ? '0 : {issue_q[3:0], issue};
            fresh_q <= {fresh_q[3:0], fresh};
            detect_q <= {detect_q[3:0], detect};
            bank_read_q <= (issue && !fresh && !clear) ? 6'(1 << bank) : '0;
        end
    end

    always_ff @(posedge clk) begin
        index_q <= {index_q[3:0], index};
        bank_q <= {bank_q[3:0], bank};
        row_q <= {row_q[3:0], row};
        sample_q <= {sample_q[3:0], sample};
    end

    assign bank_read = bank_read_q;
    assign read_row = row_q[0];

    // E3 word, only the bank that was read drives its row bus
    always_ff @(posedge clk) begin
        sample_total_q <= 10'(sample_q[2][8:0]) + 10'(sample_q[2][17:9]);
        word_q <= read_data[0] | read_data[1] | read_data[2];
    end

    // E4 residuals
    assign base0 = word_q[11:0];
    assign base1 = word_q[23:12];
    assign noise = word_q[33:24];
    assign scaled0 = {sample_q[3][8:0], 3'b000};
    assign scaled1 = {sample_q[3][17:9], 3'b000};
    assign scaled_total = {sample_total_q, 3'b000};

    assign residual0 = 13'(scaled0) - 13'(base0);
    assign residual1 = 13'(scaled1) - 13'(base1);
    assign residual_sum = 14'(scaled_total) - 14'(base0) - 14'(base1);

    // E4 noise step, formed for both signs of the residual sum ahead of the
    // select so that the chain fits one stage. 11 bits are enough because a
    // step is selected only when it lies within -1023..1023
    assign rise_step = 11'(scaled_total) - 11'(base0) - 11'(base1) - 11'(noise);
    assign fall_step = 11'(base0) + 11'(base1) - 11'(scaled_total) - 11'(noise);
    assign saturated = (residual_sum > 14'sd1023) || (residual_sum < -14'sd1023);

    always_comb begin
        if (saturated) begin
            noise_step = 11'sd1023 - 11'(noise);
        end else if (residual_sum[13]) begin
            noise_step = fall_step;
        end else begin
            noise_step = rise_step;
        end
    end

    // E4 rounded counts, adding 4 to a scaled sample only sets bit 2
    assign centered0 = 13'({sample_q[3][8:0], 3'b100}) - 13'(base0);
    assign centered1 = 13'({sample_q[3][17:9], 3'b100}) - 13'(base1);

    // E4 thresholds in quarters of the noise
    assign on_threshold = 14'((16'(noise) * 16'(k_on)) >> 2);
    assign off_threshold = 14'((16'(noise) * 16'(k_off)) >> 2);

    // E4 baseline steps. A residual of 0 to 2^base_shift - 1 has a step of 0, and a positive
    // one still moves its baseline up by one eighth so that a lasting rise is taken up exactly
    assign floor0 = residual0 >>> base_shift;
    assign floor1 = residual1 >>> base_shift;
    assign step_mask = {1'b1, 12'(~((16'd1 << base_shift) - 16'd1))};
    assign settled0 = (residual0 & step_mask) == 13'd0;
    assign settled1 = (residual1 & step_mask) == 13'd0;
    assign creep0 = settled0 && (residual0 != 13'sd0);
    assign creep1 = settled1 && (residual1 != 13'sd0);

    always_ff @(posedge clk) begin
        held_word_q <= word_q;
        base0_step_q <= floor0 | 13'(creep0);
        base1_step_q <= floor1 | 13'(creep1);
        settled_q <= settled0 && settled1;
        noise_step_q <= noise_step;
        start0_q <= 11'(centered0 >>> 3);
        start1_q <= 11'(centered1 >>> 3);
        residual_sum_q <= residual_sum;
        on_threshold_q <= on_threshold;
        off_threshold_q <= off_threshold;
    end

    // E5 updates, each baseline update lies between the baseline and the
    // scaled sample and the noise update between the noise and the deviation,
    // so none needs a clamp
    assign base0_held = held_word_q[11:0];
    assign base1_held = held_word_q[23:12];
    assign noise_held = held_word_q[33:24];
    assign truncated_held = held_word_q[34];
    assign duration_held = held_word_q[41:35];
    assign sum0_held = held_word_q[52:42];
    assign sum1_held = held_word_q[63:53];

    assign base0_sum = 13'(base0_held) + 13'(base0_step_q);
    assign base1_sum = 13'(base1_held) + 13'(base1_step_q);
    assign noise_shifted = noise_step_q >>> noise_shift;
    assign noise_sum = 11'(noise_held) + 11'(noise_shifted);

    assign sum0_next = 12'(sum0_held) + 12'(start0_q);
    assign sum1_next = 12'(sum1_held) + 12'(start1_q);
    assign stop = (duration_held == 7'd127) || (sum0_next[11] != sum0_next[10]) || (sum1_next[11] != sum1_next[10]);

    // E5 decision
    assign opening = detect_q[4] && !fresh_q[4] && (duration_held == 7'd0)
                     && (15'(residual_sum_q) > $signed({1'b0, on_threshold_q}));
    // once its sums stop, a pulse tracks the background again and also ends when both residuals
    // lie below one step, because a lasting rise can hold rs above th_off. Its end loads the
    // baselines from the sample, as the settled residuals can leave them short of it
    assign closing = !fresh_q[4] && (duration_held != 7'd0)
                     && ((15'(residual_sum_q) <= $signed({1'b0, off_threshold_q})) || (truncated_held && settled_q));
    assign tracking = closing || ((duration_held == 7'd0) && !opening);

    always_comb begin
        word_next = held_word_q;
        if (fresh_q[4]) begin
            word_next = {30'd0, init_noise, sample_q[4][17:9], 3'b000, sample_q[4][8:0], 3'b000};
        end else if (closing && truncated_held) begin
            word_next = {30'd0, noise_sum[9:0], sample_q[4][17:9], 3'b000, sample_q[4][8:0], 3'b000};
        end else if (tracking) begin
            word_next = {30'd0, noise_sum[9:0], base1_sum[11:0], base0_sum[11:0]};
        end else if (opening) begin
            word_next = {start1_q, start0_q, 7'd1, 1'b0, noise_held, base1_held, base0_held};
        end else if (truncated_held) begin
            word_next[33:0] = {noise_sum[9:0], base1_sum[11:0], base0_sum[11:0]};
        end else if (stop) begin
            word_next[34] = 1'b1;
        end else begin
            word_next = {sum1_next[10:0], sum0_next[10:0], duration_held + 7'd1, 1'b0, noise_held, base1_held, base0_held};
        end
    end

    // E5 write-back and event
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_q <= '0;
            event_valid_q <= 1'b0;
        end else begin
            assert (!issue_q[4] || (!base0_sum[12] && !base1_sum[12] && !noise_sum[10]));
            if (clear) begin
                bank_write_q <= '0;
                event_valid_q <= 1'b0;
            end else begin
                bank_write_q <= issue_q[4] ? 6'(1 << bank_q[4]) : '0;
                event_valid_q <= issue_q[4] && closing;
            end
        end
    end

    always_ff @(posedge clk) begin
        write_row_q <= row_q[4];
        write_data_q <= word_next;
        event_data_q <= {index_q[4], 1'(LANE), duration_held, sum0_held, sum1_held, truncated_held};
    end

    assign bank_write = bank_write_q;
    assign write_row = write_row_q;
    assign write_data = write_data_q;
    assign event_valid = event_valid_q;
    assign event_data = event_data_q;

    // write-back bound, every write reaches its macro exactly 6 edges after
    // its address register was loaded
    logic [5:0]       tracked_issue_q;
    logic [5:0][2:0]  tracked_bank_q;
    logic [5:0][8:0]  tracked_row_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracked_issue_q <= '0;
        end else begin
            assert (bank_write_q == (tracked_issue_q[5] ? 6'(1 << tracked_bank_q[5]) : 6'd0));
            assert (!tracked_issue_q[5] || (write_row_q == tracked_row_q[5]));
            tracked_issue_q <= clear ? 6'd0 : {tracked_issue_q[4:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        tracked_bank_q <= {tracked_bank_q[4:0], bank};
        tracked_row_q <= {tracked_row_q[4:0], row};
    end

endmodule
