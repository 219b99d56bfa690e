// Turns the loop's record inputs into hit records and queues them for the hit port.
// A record owns an output FIFO entry from the cycle it arrives, because the loop holds one
// credit per entry. The entry keeps the corners and fractions until the gradient engines
// take them, and the gradient then overwrites the first half of the corners. The divider
// writes the distance after a fixed latency. Once both are in, the record moves into a port
// register and its entry is free again.
module hit_unit #(
    parameter int OUT_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         hit_out_valid,
    input  logic [1:0]   hit_out_status,
    input  logic [22:0]  hit_out_pixel,
    input  logic [15:0]  hit_out_t,
    input  logic [15:0]  hit_out_step,
    input  logic [13:0]  hit_out_f_prev,
    input  logic [13:0]  hit_out_f_cur,
    input  logic [95:0]  hit_out_corners,
    input  logic [44:0]  hit_out_frac,
    input  logic [3:0]   hit_out_weight,

    output logic         hit_valid,
    input  logic         hit_ready,
    output logic [95:0]  hit_data,
    output logic         credit_return,
    output logic         busy
);

    localparam int POINTER = $clog2(OUT_DEPTH);

    // divider input stage
    logic        valid_in;
    logic        clk_in;
    logic [15:0] offset_in;
    logic [15:0] step_in;
    logic [13:0] dividend_in;
    logic [13:0] divisor_in;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_in <= 1'b0;
        end else begin
            valid_in <= hit_out_valid;
        end
    end

    clock_gate u_input_gate (
        .clk        (clk),
        .enable     (hit_out_valid | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_in)
    );

    assert property (@(posedge clk) rst |-> u_input_gate.enable);

    // A unit that is not busy and gets no record holds nothing, so none of its gates may
    // open. The gradient engines and the divider check their own gates in the same way.
    assert property (@(posedge clk) !rst && !busy && !hit_out_valid |-> !u_input_gate.enable);

    // t - step_prev is the distance of the last positive sample, never negative, and
    // f_prev - f fits 14 bits because f_prev > 0 >= f.
    always_ff @(posedge clk_in) begin
        offset_in <= hit_out_t - hit_out_step;
        step_in <= hit_out_step;
        dividend_in <= hit_out_f_prev;
        divisor_in <= hit_out_f_prev - hit_out_f_cur;
    end

    // refinement
    logic        divided_valid;
    logic [18:0] distance;
    logic        divider_busy_next;

    hit_divider u_divider (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .in_valid    (valid_in),
        .in_dividend (dividend_in),
        .in_divisor  (divisor_in),
        .in_step     (step_in),
        .in_offset   (offset_in),
        .out_valid   (divided_valid),
        .out_distance(distance),
        .busy_next   (divider_busy_next)
    );

    // FIFO pointers
    // Every pointer carries a wrap bit. Entries are claimed, taken by the gradient engines,
    // given their gradient, given their distance and read in the same order.
    logic [POINTER:0] arrive_entry;
    logic [POINTER:0] take_entry;
    logic [POINTER:0] shade_entry;
    logic [POINTER:0] finish_entry;
    logic [POINTER:0] read_entry;
    logic [POINTER:0] arrive_entry_next;
    logic [POINTER:0] read_entry_next;
    logic             take;
    logic             shaded;
    logic             pop;
    logic             record_ready;

    // pop moves the oldest finished record into the port register
    assign pop = record_ready & (~hit_valid | hit_ready);
    assign arrive_entry_next = hit_out_valid ? arrive_entry + 1'b1 : arrive_entry;
    assign read_entry_next = pop ? read_entry + 1'b1 : read_entry;

    always_ff @(posedge clk) begin
        if (rst) begin
            arrive_entry <= '0;
            take_entry <= '0;
            shade_entry <= '0;
            finish_entry <= '0;
            read_entry <= '0;
            credit_return <= 1'b0;
        end else begin
            arrive_entry <= arrive_entry_next;
            if (take) begin
                take_entry <= take_entry + 1'b1;
            end
            if (shaded) begin
                shade_entry <= shade_entry + 1'b1;
            end
            if (divided_valid) begin
                finish_entry <= finish_entry + 1'b1;
            end
            read_entry <= read_entry_next;
            credit_return <= pop;
        end
    end

    // entries
    logic [47:0]                gradient;
    logic [OUT_DEPTH-1:0][28:0] entry_head;
    logic [OUT_DEPTH-1:0][95:0] entry_corners;
    logic [OUT_DEPTH-1:0][44:0] entry_frac;
    logic [OUT_DEPTH-1:0][47:0] entry_gradient;
    logic [OUT_DEPTH-1:0][18:0] entry_distance;

    for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_entry
        logic        arrive_here;
        logic        shade_here;
        logic        clk_head;
        logic        clk_shade;
        logic        clk_distance;
        logic [28:0] head;
        logic [47:0] corners_high;
        logic [47:0] corners_low;
        logic [47:0] low_next;
        logic [44:0] frac;
        logic [18:0] distance_held;

        assign arrive_here = hit_out_valid & (arrive_entry[POINTER-1:0] == POINTER'(e));
        assign shade_here = shaded & (shade_entry[POINTER-1:0] == POINTER'(e));

        clock_gate u_head_gate (
            .clk        (clk),
            .enable     (arrive_here | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_head)
        );

        clock_gate u_shade_gate (
            .clk        (clk),
            .enable     (arrive_here | shade_here | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_shade)
        );

        clock_gate u_distance_gate (
            .clk        (clk),
            .enable     ((divided_valid & (finish_entry[POINTER-1:0] == POINTER'(e))) | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_distance)
        );

        assert property (@(posedge clk) rst |-> u_head_gate.enable);
        assert property (@(posedge clk) rst |-> u_shade_gate.enable);
        assert property (@(posedge clk) rst |-> u_distance_gate.enable);
        assert property (@(posedge clk) !rst && !busy && !hit_out_valid |-> !u_head_gate.enable);
        assert property (@(posedge clk) !rst && !busy && !hit_out_valid |-> !u_shade_gate.enable);
        assert property (@(posedge clk) !rst && !busy && !hit_out_valid |-> !u_distance_gate.enable);

        always_ff @(posedge clk_head) begin
            head <= {hit_out_weight, hit_out_status, hit_out_pixel};
            corners_high <= hit_out_corners[95:48];
            frac <= hit_out_frac;
        end

        // The gradient of the record goes where its first four corners were.
        assign low_next = arrive_here ? hit_out_corners[47:0] : gradient;

        always_ff @(posedge clk_shade) begin
            corners_low <= low_next;
        end

        always_ff @(posedge clk_distance) begin
            distance_held <= distance;
        end

        assign entry_head[e] = head;
        assign entry_corners[e] = {corners_high, corners_low};
        assign entry_frac[e] = frac;
        assign entry_gradient[e] = corners_low;
        assign entry_distance[e] = distance_held;
    end

    // take select
    // A one-hot copy of the take pointer picks the gradient's record, which keeps the wide
    // entry mux off the binary pointer's decode.
    logic [OUT_DEPTH-1:0] take_select;
    logic [95:0]          take_corners;
    logic [44:0]          take_frac;

    always_ff @(posedge clk) begin
        if (rst) begin
            take_select <= OUT_DEPTH'(1);
        end else if (take) begin
            take_select <= {take_select[OUT_DEPTH-2:0], take_select[OUT_DEPTH-1]};
        end
    end

    // Each bit is a reduction over the entries, which synthesis balances, where a running OR
    // stayed a chain.
    for (genvar b = 0; b < 96; b++) begin : g_take_corner
        logic [OUT_DEPTH-1:0] column;

        for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_column
            assign column[e] = entry_corners[e][b];
        end

        assign take_corners[b] = |(column & take_select);
    end

    for (genvar b = 0; b < 45; b++) begin : g_take_frac
        logic [OUT_DEPTH-1:0] column;

        for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_column
            assign column[e] = entry_frac[e][b];
        end

        assign take_frac[b] = |(column & take_select);
    end

    // gradient
    logic pending;
    logic gradient_busy_next;

    assign pending = (take_entry != arrive_entry);

    hit_gradient u_gradient (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .in_valid    (pending),
        .in_corners  (take_corners),
        .in_frac     (take_frac),
        .in_take     (take),
        .out_valid   (shaded),
        .out_gradient(gradient),
        .busy_next   (gradient_busy_next)
    );

    // read port
    logic [3:0]  weight_out;
    logic [1:0]  status_out;
    logic [22:0] pixel_out;
    logic [95:0] record;

    assign {weight_out, status_out, pixel_out} = entry_head[read_entry[POINTER-1:0]];
    assign record_ready = (read_entry != shade_entry) & (read_entry != finish_entry);

    // Misses and fill errors carry only the pixel and the status.
    assign record = (status_out == 2'd0)
                  ? {weight_out, entry_gradient[read_entry[POINTER-1:0]], entry_distance[read_entry[POINTER-1:0]], status_out, pixel_out}
                  : {71'd0, status_out, pixel_out};

    // port register
    // The record leaves from flops. The entry and its credit are freed when the record
    // moves into the register, which then holds it until the consumer takes it.
    logic clk_port;
    logic hit_valid_next;

    assign hit_valid_next = pop | (hit_valid & ~hit_ready);

    clock_gate u_port_gate (
        .clk        (clk),
        .enable     (pop | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_port)
    );

    assert property (@(posedge clk) rst |-> u_port_gate.enable);
    assert property (@(posedge clk) !rst && !busy && !hit_out_valid |-> !u_port_gate.enable);

    always_ff @(posedge clk) begin
        if (rst) begin
            hit_valid <= 1'b0;
        end else begin
            hit_valid <= hit_valid_next;
        end
    end

    always_ff @(posedge clk_port) begin
        hit_data <= record;
    end

    // busy flop
    // The flop loads the next state of everything it covers, so it holds the same value as
    // the comparison and flags it replaces, without their depth ahead of the root gate.
    logic busy_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy_q <= 1'b0;
        end else begin
            busy_q <= (arrive_entry_next != read_entry_next)
                    | hit_valid_next
                    | pop
                    | hit_out_valid
                    | divider_busy_next
                    | gradient_busy_next;
        end
    end

    assign busy = busy_q;

endmodule
