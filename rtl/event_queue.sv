module event_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        scan_en,
    input  logic        push,
    input  logic [42:0] push_data,
    output logic        valid,
    output logic [42:0] data,
    input  logic        pop,
    output logic        dropped
);

    logic [42:0] entry_data [8];
    logic [2:0]  write_pointer_q;
    logic [2:0]  read_pointer_q;
    logic [3:0]  count_q;
    logic        dropped_q;
    logic        full;
    logic        accept;

    // a push into a full queue is still taken when the same cycle pops
    assign full = count_q[3];
    assign accept = push && (!full || pop);

    // pointers and count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            count_q <= '0;
            dropped_q <= 1'b0;
        end else if (clear) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            count_q <= '0;
            dropped_q <= 1'b0;
        end else begin
            if (accept) begin
                write_pointer_q <= write_pointer_q + 3'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 3'd1;
            end
            if (accept && !pop) begin
                count_q <= count_q + 4'd1;
            end else if (pop && !accept) begin
                count_q <= count_q - 4'd1;
            end
            dropped_q <= push && !accept;
        end
    end

    // storage, one clock gate per entry
    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic        entry_load;
        logic        entry_clk;
        logic [42:0] entry_q;

        assign entry_load = accept && (write_pointer_q == 3'(i));

        clock_gate u_gate (
            .clk        (clk),
            .enable     (entry_load),
            .test_enable(scan_en),
            .gclk       (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= push_data;
        end

        assign entry_data[i] = entry_q;
    end

    assign valid = (count_q != 4'd0);
    assign data = entry_data[read_pointer_q];
    assign dropped = dropped_q;

    always @(posedge clk) begin
        if (pop) begin
            assert (valid);
        end
    end

endmodule
