// Turns the loop's record inputs into hit records and queues them for the hit port.
// Every record passes the same fixed-latency pipeline: the divider refines the distance of
// a hit while the gradient runs beside it, and misses and fill errors keep only their pixel
// and status. The loop holds one credit per FIFO entry, so a record owns its FIFO entry from
// the cycle it arrives, and each field is written there as soon as it is known.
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

    // corner differences
    // Corner k = 4dz + 2dy + dx, scaled by 4 to the 14-bit interpolation range.
    logic [7:0][13:0] corner;
    logic [179:0]     difference;

    for (genvar k = 0; k < 8; k++) begin : g_corner
        assign corner[k] = {hit_out_corners[12*k+:12], 2'b00};
    end

    function automatic logic [14:0] minus(input logic [13:0] high, input logic [13:0] low);
        return {high[13], high} - {low[13], low};
    endfunction

    // From bit 0 up: d(dz,dy) for x, e(dz,dx) for y, g(dy,dx) for z, each 00, 01, 10, 11
    assign difference = {
        minus(corner[7], corner[3]),
        minus(corner[6], corner[2]),
        minus(corner[5], corner[1]),
        minus(corner[4], corner[0]),
        minus(corner[7], corner[5]),
        minus(corner[6], corner[4]),
        minus(corner[3], corner[1]),
        minus(corner[2], corner[0]),
        minus(corner[7], corner[6]),
        minus(corner[5], corner[4]),
        minus(corner[3], corner[2]),
        minus(corner[1], corner[0])
    };

    // input stage
    logic         valid_in;
    logic         clk_in;
    logic [15:0]  base_in;
    logic [15:0]  step_in;
    logic [13:0]  dividend_in;
    logic [13:0]  divisor_in;
    logic [179:0] difference_in;
    logic [44:0]  frac_in;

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

    // t - step_prev is the distance of the last positive sample, never negative.
    always_ff @(posedge clk_in) begin
        base_in <= hit_out_t - hit_out_step;
        step_in <= hit_out_step;
        dividend_in <= hit_out_f_prev;
        divisor_in <= 14'(minus(hit_out_f_prev, hit_out_f_cur));
        difference_in <= difference;
        frac_in <= hit_out_frac;
    end

    // refinement and gradient
    localparam int TAG_WIDTH = 16;

    logic                 divided_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0]          divided_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [TAG_WIDTH-1:0] divided_tag;
    logic                 divider_busy;
    logic                 gradient_valid;
    logic                 gradient_busy;
    logic [47:0]          gradient;

    hit_divider #(
        .TAG_WIDTH(TAG_WIDTH)
    ) u_divider (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_valid   (valid_in),
        .in_dividend(dividend_in),
        .in_divisor (divisor_in),
        .in_step    (step_in),
        .in_tag     (base_in),
        .out_valid  (divided_valid),
        .out_product(divided_product),
        .out_tag    (divided_tag),
        .busy       (divider_busy)
    );

    hit_gradient u_gradient (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .in_valid     (valid_in),
        .in_difference(difference_in),
        .in_frac      (frac_in),
        .out_valid    (gradient_valid),
        .out_gradient (gradient),
        .busy         (gradient_busy)
    );

    // output FIFO
    // Entries are claimed in arrival order, and the gradient and the distance of a record
    // come out of their pipelines in the same order, so each has its own write pointer.
    logic [POINTER-1:0]         arrive_entry;
    logic [POINTER-1:0]         gradient_entry;
    logic [POINTER-1:0]         finish_entry;
    logic [POINTER-1:0]         read_entry;
    logic [POINTER:0]           count;
    logic                       pop;
    logic [18:0]                distance;
    logic [OUT_DEPTH-1:0][28:0] entry_head;
    logic [OUT_DEPTH-1:0][47:0] entry_gradient;
    logic [OUT_DEPTH-1:0][18:0] entry_distance;

    assign distance = {divided_tag, 3'b000} + divided_product[25:7];
    assign pop = hit_valid & hit_ready;

    for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_entry
        logic        clk_head;
        logic        clk_gradient;
        logic        clk_distance;
        logic [28:0] head;
        logic [47:0] gradient_held;
        logic [18:0] distance_held;

        clock_gate u_head_gate (
            .clk        (clk),
            .enable     ((hit_out_valid & (arrive_entry == POINTER'(e))) | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_head)
        );

        clock_gate u_gradient_gate (
            .clk        (clk),
            .enable     ((gradient_valid & (gradient_entry == POINTER'(e))) | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_gradient)
        );

        clock_gate u_distance_gate (
            .clk        (clk),
            .enable     ((divided_valid & (finish_entry == POINTER'(e))) | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_distance)
        );

        always_ff @(posedge clk_head) begin
            head <= {hit_out_weight, hit_out_status, hit_out_pixel};
        end

        always_ff @(posedge clk_gradient) begin
            gradient_held <= gradient;
        end

        always_ff @(posedge clk_distance) begin
            distance_held <= distance;
        end

        assign entry_head[e] = head;
        assign entry_gradient[e] = gradient_held;
        assign entry_distance[e] = distance_held;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            arrive_entry <= '0;
            gradient_entry <= '0;
            finish_entry <= '0;
            read_entry <= '0;
            count <= '0;
            credit_return <= 1'b0;
        end else begin
            if (hit_out_valid) begin
                arrive_entry <= arrive_entry + 1'b1;
            end
            if (gradient_valid) begin
                gradient_entry <= gradient_entry + 1'b1;
            end
            if (divided_valid) begin
                finish_entry <= finish_entry + 1'b1;
            end
            if (pop) begin
                read_entry <= read_entry + 1'b1;
            end
            count <= count + {{POINTER{1'b0}}, divided_valid} - {{POINTER{1'b0}}, pop};
            credit_return <= pop;
        end
    end

    // read port
    logic [3:0]  weight_out;
    logic [1:0]  status_out;
    logic [22:0] pixel_out;

    assign {weight_out, status_out, pixel_out} = entry_head[read_entry];
    assign hit_valid = (count != '0);

    // Misses and fill errors carry only the pixel and the status.
    assign hit_data = (status_out == 2'd0)
                    ? {weight_out, entry_gradient[read_entry], entry_distance[read_entry], status_out, pixel_out}
                    : {71'd0, status_out, pixel_out};

    assign busy = hit_valid | credit_return | valid_in | divider_busy | gradient_busy;

endmodule
