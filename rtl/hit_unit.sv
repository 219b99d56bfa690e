// Turns the loop's record inputs into hit records and queues them for the hit port.
// Every record passes the same fixed-latency pipeline: the divider refines the distance of
// a hit while the gradient runs beside it, and misses and fill errors keep only their pixel
// and status. The loop holds one credit per FIFO entry, so the FIFO never overflows.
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
    localparam int GRADIENT_DELAY = 5;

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

    // x: d(dz,dy), y: e(dz,dx), z: g(dy,dx), each in the order 00, 01, 10, 11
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
    logic [22:0]  pixel_in;
    logic [1:0]   status_in;
    logic [3:0]   weight_in;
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
        pixel_in <= hit_out_pixel;
        status_in <= hit_out_status;
        weight_in <= hit_out_weight;
        base_in <= hit_out_t - hit_out_step;
        step_in <= hit_out_step;
        dividend_in <= hit_out_f_prev;
        divisor_in <= 14'(minus(hit_out_f_prev, hit_out_f_cur));
        difference_in <= difference;
        frac_in <= hit_out_frac;
    end

    // refinement and gradient
    localparam int TAG_WIDTH = 23 + 2 + 4 + 16;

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
        .in_tag     ({pixel_in, status_in, weight_in, base_in}),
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

    // gradient delay to the divider output
    logic [GRADIENT_DELAY:0]   delay_valid;
    logic [GRADIENT_DELAY:0][47:0] delay_gradient;

    assign delay_valid[0] = gradient_valid;
    assign delay_gradient[0] = gradient;

    always_ff @(posedge clk) begin
        if (rst) begin
            delay_valid[GRADIENT_DELAY:1] <= '0;
        end else begin
            delay_valid[GRADIENT_DELAY:1] <= delay_valid[GRADIENT_DELAY-1:0];
        end
    end

    for (genvar d = 0; d < GRADIENT_DELAY; d++) begin : g_delay
        logic        clk_delay;
        logic [47:0] held;

        clock_gate u_delay_gate (
            .clk        (clk),
            .enable     (delay_valid[d] | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_delay)
        );

        always_ff @(posedge clk_delay) begin
            held <= delay_gradient[d];
        end

        assign delay_gradient[d+1] = held;
    end

    // record assembly
    logic [22:0] pixel_out;
    logic [1:0]  status_out;
    logic [3:0]  weight_out;
    logic [15:0] base_out;
    logic [18:0] distance;
    logic        is_hit;
    logic [95:0] record;

    assign {pixel_out, status_out, weight_out, base_out} = divided_tag;
    assign distance = {base_out, 3'b000} + divided_product[25:7];
    assign is_hit = (status_out == 2'd0);
    assign record = is_hit
                  ? {weight_out, delay_gradient[GRADIENT_DELAY], distance, status_out, pixel_out}
                  : {71'd0, status_out, pixel_out};

    // output FIFO
    logic [POINTER-1:0]              write_entry;
    logic [POINTER-1:0]              read_entry;
    logic [POINTER:0]                count;
    logic                            push;
    logic                            pop;
    logic [OUT_DEPTH-1:0][95:0]      entry;

    assign push = divided_valid;
    assign pop = hit_valid & hit_ready;

    for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_entry
        logic        clk_entry;
        logic [95:0] held;

        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     ((push & (write_entry == POINTER'(e))) | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_entry)
        );

        always_ff @(posedge clk_entry) begin
            held <= record;
        end

        assign entry[e] = held;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_entry <= '0;
            read_entry <= '0;
            count <= '0;
            credit_return <= 1'b0;
        end else begin
            if (push) begin
                write_entry <= write_entry + 1'b1;
            end
            if (pop) begin
                read_entry <= read_entry + 1'b1;
            end
            count <= count + {{POINTER{1'b0}}, push} - {{POINTER{1'b0}}, pop};
            credit_return <= pop;
        end
    end

    assign hit_valid = (count != '0);
    assign hit_data = entry[read_entry];

    assign busy = hit_valid | credit_return | valid_in | divider_busy | gradient_busy | (|delay_valid);

endmodule
