// Analytic gradient of the trilinear field at the sample after the crossing.
// Each axis is two lerps of corner differences followed by one lerp of their results, all
// on signed 15-bit values with round-half-up. Every lerp takes three stages: the span, the
// span times the fraction, and the rounded add, so the whole gradient takes six.
module hit_gradient (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [179:0] in_difference,
    input  logic [44:0]  in_frac,
    output logic         out_valid,
    output logic [47:0]  out_gradient,
    output logic         busy
);

    logic [6:0] valid;

    assign valid[0] = in_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid[6:1] <= '0;
        end else begin
            valid[6:1] <= valid[5:0];
        end
    end

    // stage clocks
    logic clk_span_1;
    logic clk_product_1;
    logic clk_level_1;
    logic clk_span_2;
    logic clk_product_2;
    logic clk_level_2;

    clock_gate u_span_1_gate (
        .clk        (clk),
        .enable     (valid[0] | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_span_1)
    );

    clock_gate u_product_1_gate (
        .clk        (clk),
        .enable     (valid[1] | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_product_1)
    );

    clock_gate u_level_1_gate (
        .clk        (clk),
        .enable     (valid[2] | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_level_1)
    );

    clock_gate u_span_2_gate (
        .clk        (clk),
        .enable     (valid[3] | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_span_2)
    );

    clock_gate u_product_2_gate (
        .clk        (clk),
        .enable     (valid[4] | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_product_2)
    );

    clock_gate u_level_2_gate (
        .clk        (clk),
        .enable     (valid[5] | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_level_2)
    );

    // lerp pieces
    // The operands are widened in named variables and the weights are chosen outside the
    // call, because Verilator 5.046 sign-extended a ternary weight argument here.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [30:0] scale(input logic [15:0] span, input logic [14:0] weight);
        logic signed [15:0] multiplicand;
        logic signed [15:0] multiplier;
        logic signed [31:0] product;
        multiplicand = span;
        multiplier = {1'b0, weight};
        product = multiplicand * multiplier;
        return product[30:0];
    endfunction

    function automatic logic [14:0] round_add(input logic [14:0] base, input logic [30:0] product);
        logic signed [16:0] sum;
        sum = $signed({{2{base[14]}}, base}) + $signed({product[30], product[30:15]}) + $signed({16'd0, product[14]});
        return sum[14:0];
    endfunction

    function automatic logic [15:0] span_of(input logic [14:0] low, input logic [14:0] high);
        return {high[14], high} - {low[14], low};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // first level: span
    logic [5:0][15:0] span_1;
    logic [5:0][14:0] base_1;
    logic [44:0]      frac_1;

    always_ff @(posedge clk_span_1) begin
        for (int j = 0; j < 6; j++) begin
            span_1[j] <= span_of(in_difference[30*j+:15], in_difference[30*j+15+:15]);
            base_1[j] <= in_difference[30*j+:15];
        end
        frac_1 <= in_frac;
    end

    // first level: product
    // Lerps 0 and 1 (x gradient) run along y, the other four along x.
    logic [5:0][30:0] product_1;
    logic [5:0][14:0] base_2;
    logic [29:0]      frac_2;
    logic [14:0]      weight_x1;
    logic [14:0]      weight_y1;

    assign weight_x1 = frac_1[14:0];
    assign weight_y1 = frac_1[29:15];

    always_ff @(posedge clk_product_1) begin
        product_1[0] <= scale(span_1[0], weight_y1);
        product_1[1] <= scale(span_1[1], weight_y1);
        product_1[2] <= scale(span_1[2], weight_x1);
        product_1[3] <= scale(span_1[3], weight_x1);
        product_1[4] <= scale(span_1[4], weight_x1);
        product_1[5] <= scale(span_1[5], weight_x1);
        base_2 <= base_1;
        frac_2 <= frac_1[44:15];
    end

    // first level: rounded sum
    logic [5:0][14:0] level_1;
    logic [29:0]      frac_3;

    always_ff @(posedge clk_level_1) begin
        for (int j = 0; j < 6; j++) begin
            level_1[j] <= round_add(base_2[j], product_1[j]);
        end
        frac_3 <= frac_2;
    end

    // second level: span
    logic [2:0][15:0] span_2;
    logic [2:0][14:0] base_4;
    logic [29:0]      frac_4;

    always_ff @(posedge clk_span_2) begin
        for (int m = 0; m < 3; m++) begin
            span_2[m] <= span_of(level_1[2*m], level_1[2*m+1]);
            base_4[m] <= level_1[2*m];
        end
        frac_4 <= frac_3;
    end

    // second level: product
    // x and y gradients finish along z, the z gradient along y.
    logic [2:0][30:0] product_2;
    logic [2:0][14:0] base_5;
    logic [14:0]      weight_y4;
    logic [14:0]      weight_z4;

    assign weight_y4 = frac_4[14:0];
    assign weight_z4 = frac_4[29:15];

    always_ff @(posedge clk_product_2) begin
        product_2[0] <= scale(span_2[0], weight_z4);
        product_2[1] <= scale(span_2[1], weight_z4);
        product_2[2] <= scale(span_2[2], weight_y4);
        base_5 <= base_4;
    end

    // second level: rounded sum
    logic [2:0][14:0] level_2;

    always_ff @(posedge clk_level_2) begin
        for (int m = 0; m < 3; m++) begin
            level_2[m] <= round_add(base_5[m], product_2[m]);
        end
    end

    assign out_valid = valid[6];
    assign busy = |valid[6:1];

    for (genvar m = 0; m < 3; m++) begin : g_out
        assign out_gradient[16*m+:16] = {level_2[m][14], level_2[m]};
    end

endmodule
