// Trilinear interpolation for stages R to L3b, in bank order.
// Bank p holds the corner whose coordinate parities equal p, so each bank row (a pair of
// banks with the same y and z parity) gives one x interpolation, and likewise for y between
// rows and for z. Every level interpolates from its even to its odd operand with a weight
// that already holds the parity swap, (odd - even) * weight with weight = f or 2^15 - f,
// which is bit-exact with interpolating from the base corner by f. Each level takes two
// cycles: four 4-bit partial products of the difference and the weight, then their sum.
module interpolator (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    input  logic             valid_r,
    input  logic             valid_l1a,
    input  logic             valid_l1b,
    input  logic             valid_l2a,
    input  logic             valid_l2b,
    input  logic             valid_l3a,
    input  logic             valid_l3b,

    input  logic [7:0][63:0] bank_read_data,
    input  logic [7:0][1:0]  bank_lane,
    input  logic [14:0]      fraction_x,
    input  logic             parity_x,
    input  logic [14:0]      fraction_y,
    input  logic             parity_y,
    input  logic [14:0]      fraction_z,
    input  logic             parity_z,

    output logic [7:0][15:0] lane_value,
    output logic [13:0]      level3_q
);

    function automatic logic [15:0] weight(input logic [14:0] fraction, input logic parity);
        return parity ? 16'd32768 - {1'b0, fraction} : {1'b0, fraction};
    endfunction

    // (high - low) * nibble, with -low taken as ~low + 1 so that the difference never needs
    // a carry chain of its own ahead of the product
    function automatic logic [18:0] partial(input logic [13:0] low, input logic [13:0] high, input logic [3:0] nibble);
        logic [18:0] high_wide;
        logic [18:0] low_inverted;
        logic [18:0] sum;
        high_wide = {{5{high[13]}}, high};
        low_inverted = ~{{5{low[13]}}, low};
        sum = {15'd0, nibble};
        for (int position = 0; position < 4; position++)
            sum = sum + ((high_wide << position) & {19{nibble[position]}}) + ((low_inverted << position) & {19{nibble[position]}});
        return sum;
    endfunction

    // (base << 15) + 2^14 + sum of partial k << 4k, bits 28:15
    function automatic logic [13:0] finish(input logic [13:0] base, input logic [3:0][18:0] partials);
        logic [28:0] sum;
        sum = {base, 15'd16384};
        for (int k = 0; k < 4; k++)
            sum = sum + ({{10{partials[k][18]}}, partials[k]} << (4 * k));
        return sum[28:15];
    endfunction

    logic [3:0][13:0]      level1_base_q;
    logic [3:0][3:0][18:0] level1_partial_q;
    logic [3:0][13:0]      level1_q;
    logic [1:0][13:0]      level2_base_q;
    logic [1:0][3:0][18:0] level2_partial_q;
    logic [1:0][13:0]      level2_q;
    logic [13:0]           level3_base_q;
    logic [3:0][18:0]      level3_partial_q;

    // x level, one bank row each
    // Every row keeps its own copy of the weight to keep the fanout of each flop low.
    for (genvar row = 0; row < 4; row++) begin : gen_row
        logic [1:0][15:0] lane_value_q;
        logic [15:0]      weight_q;
        logic             lane_clk;
        logic             level1_partial_clk;
        logic             level1_clk;
        logic [13:0]      corner_even;
        logic [13:0]      corner_odd;

        clock_gate lane_gate (
            .clk        (clk),
            .enable     (valid_r | rst),
            .test_enable(scan_en),
            .gated_clk  (lane_clk)
        );

        clock_gate level1_partial_gate (
            .clk        (clk),
            .enable     (valid_l1a | rst),
            .test_enable(scan_en),
            .gated_clk  (level1_partial_clk)
        );

        clock_gate level1_gate (
            .clk        (clk),
            .enable     (valid_l1b | rst),
            .test_enable(scan_en),
            .gated_clk  (level1_clk)
        );

        assert property (@(posedge clk) rst |-> lane_gate.enable);
        assert property (@(posedge clk) rst |-> level1_partial_gate.enable);
        assert property (@(posedge clk) rst |-> level1_gate.enable);

        always_ff @(posedge lane_clk) begin
            lane_value_q[0] <= bank_read_data[2 * row][16 * bank_lane[2 * row] +: 16];
            lane_value_q[1] <= bank_read_data[2 * row + 1][16 * bank_lane[2 * row + 1] +: 16];
            weight_q <= weight(fraction_x, parity_x);
        end

        assign lane_value[2 * row] = lane_value_q[0];
        assign lane_value[2 * row + 1] = lane_value_q[1];

        assign corner_even = {lane_value_q[0][15:4], 2'b00};
        assign corner_odd = {lane_value_q[1][15:4], 2'b00};

        always_ff @(posedge level1_partial_clk) begin
            level1_base_q[row] <= corner_even;
            for (int k = 0; k < 4; k++)
                level1_partial_q[row][k] <= partial(corner_even, corner_odd, weight_q[4 * k +: 4]);
        end

        always_ff @(posedge level1_clk) begin
            level1_q[row] <= finish(level1_base_q[row], level1_partial_q[row]);
        end
    end

    // y level, between the rows of one z parity
    for (genvar group = 0; group < 2; group++) begin : gen_group
        logic        weight_clk;
        logic        level2_partial_clk;
        logic        level2_clk;
        logic [15:0] weight_q;

        clock_gate weight_gate (
            .clk        (clk),
            .enable     (valid_l1b | rst),
            .test_enable(scan_en),
            .gated_clk  (weight_clk)
        );

        clock_gate level2_partial_gate (
            .clk        (clk),
            .enable     (valid_l2a | rst),
            .test_enable(scan_en),
            .gated_clk  (level2_partial_clk)
        );

        clock_gate level2_gate (
            .clk        (clk),
            .enable     (valid_l2b | rst),
            .test_enable(scan_en),
            .gated_clk  (level2_clk)
        );

        assert property (@(posedge clk) rst |-> weight_gate.enable);
        assert property (@(posedge clk) rst |-> level2_partial_gate.enable);
        assert property (@(posedge clk) rst |-> level2_gate.enable);

        // the y weight is loaded with level 1, one stage ahead of its use
        always_ff @(posedge weight_clk) begin
            weight_q <= weight(fraction_y, parity_y);
        end

        always_ff @(posedge level2_partial_clk) begin
            level2_base_q[group] <= level1_q[2 * group];
            for (int k = 0; k < 4; k++)
                level2_partial_q[group][k] <= partial(level1_q[2 * group], level1_q[2 * group + 1], weight_q[4 * k +: 4]);
        end

        always_ff @(posedge level2_clk) begin
            level2_q[group] <= finish(level2_base_q[group], level2_partial_q[group]);
        end
    end

    // z level
    logic        level3_weight_clk;
    logic        level3_partial_clk;
    logic        level3_clk;
    logic [15:0] level3_weight_q;

    clock_gate level3_weight_gate (
        .clk        (clk),
        .enable     (valid_l2b | rst),
        .test_enable(scan_en),
        .gated_clk  (level3_weight_clk)
    );

    clock_gate level3_partial_gate (
        .clk        (clk),
        .enable     (valid_l3a | rst),
        .test_enable(scan_en),
        .gated_clk  (level3_partial_clk)
    );

    clock_gate level3_gate (
        .clk        (clk),
        .enable     (valid_l3b | rst),
        .test_enable(scan_en),
        .gated_clk  (level3_clk)
    );

    assert property (@(posedge clk) rst |-> level3_weight_gate.enable);
    assert property (@(posedge clk) rst |-> level3_partial_gate.enable);
    assert property (@(posedge clk) rst |-> level3_gate.enable);

    always_ff @(posedge level3_weight_clk) begin
        level3_weight_q <= weight(fraction_z, parity_z);
    end

    always_ff @(posedge level3_partial_clk) begin
        level3_base_q <= level2_q[0];
        for (int k = 0; k < 4; k++)
            level3_partial_q[k] <= partial(level2_q[0], level2_q[1], level3_weight_q[4 * k +: 4]);
    end

    always_ff @(posedge level3_clk) begin
        level3_q <= finish(level3_base_q, level3_partial_q);
    end

endmodule
