// Trilinear interpolation for stages R to L3b, in bank order.
// Bank p holds the corner whose coordinate parities equal p, so each bank row (a pair of
// banks with the same y and z parity) gives one x interpolation, with its operands swapped
// when the base voxel is odd on x, and likewise for y between rows and for z.
// Every level takes two cycles: the difference and two 8-bit partial products of the
// fraction, then the sum, the rounding constant and the base value.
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

    function automatic logic [23:0] partial(input logic [14:0] difference, input logic [7:0] fraction);
        return $signed({{9{difference[14]}}, difference}) * $signed({16'd0, fraction});
    endfunction

    function automatic logic [14:0] difference(input logic [13:0] low, input logic [13:0] high);
        return {high[13], high} - {low[13], low};
    endfunction

    // base + (((high << 8) + low + 16384) >>> 15)
    function automatic logic [13:0] finish(input logic [13:0] base, input logic [23:0] low, input logic [23:0] high);
        return base + 14'(({high, 8'd0} + {{8{low[23]}}, low} + 32'd16384) >> 15);
    endfunction

    logic [3:0][13:0] level1_base_q;
    logic [3:0][23:0] level1_low_q;
    logic [3:0][23:0] level1_high_q;
    logic [3:0][13:0] level1_q;
    logic [1:0][13:0] level2_base_q;
    logic [1:0][23:0] level2_low_q;
    logic [1:0][23:0] level2_high_q;
    logic [1:0][13:0] level2_q;
    logic [13:0]      level3_base_q;
    logic [23:0]      level3_low_q;
    logic [23:0]      level3_high_q;

    // x level, one bank row each
    for (genvar row = 0; row < 4; row++) begin : gen_row
        logic [1:0][15:0] lane_value_q;
        logic             lane_clk;
        logic             level1_partial_clk;
        logic             level1_clk;
        logic [13:0]      corner_low;
        logic [13:0]      corner_high;
        logic [14:0]      corner_difference;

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

        always_ff @(posedge lane_clk) begin
            lane_value_q[0] <= bank_read_data[2 * row][16 * bank_lane[2 * row] +: 16];
            lane_value_q[1] <= bank_read_data[2 * row + 1][16 * bank_lane[2 * row + 1] +: 16];
        end

        assign lane_value[2 * row] = lane_value_q[0];
        assign lane_value[2 * row + 1] = lane_value_q[1];

        assign corner_low = parity_x ? {lane_value_q[1][15:4], 2'b00} : {lane_value_q[0][15:4], 2'b00};
        assign corner_high = parity_x ? {lane_value_q[0][15:4], 2'b00} : {lane_value_q[1][15:4], 2'b00};
        assign corner_difference = difference(corner_low, corner_high);

        always_ff @(posedge level1_partial_clk) begin
            level1_base_q[row] <= corner_low;
            level1_low_q[row] <= partial(corner_difference, fraction_x[7:0]);
            level1_high_q[row] <= partial(corner_difference, {1'b0, fraction_x[14:8]});
        end

        always_ff @(posedge level1_clk) begin
            level1_q[row] <= finish(level1_base_q[row], level1_low_q[row], level1_high_q[row]);
        end
    end

    // y level, between the rows of one z parity
    for (genvar group = 0; group < 2; group++) begin : gen_group
        logic        level2_partial_clk;
        logic        level2_clk;
        logic [13:0] row_low;
        logic [13:0] row_high;
        logic [14:0] row_difference;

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

        assign row_low = parity_y ? level1_q[2 * group + 1] : level1_q[2 * group];
        assign row_high = parity_y ? level1_q[2 * group] : level1_q[2 * group + 1];
        assign row_difference = difference(row_low, row_high);

        always_ff @(posedge level2_partial_clk) begin
            level2_base_q[group] <= row_low;
            level2_low_q[group] <= partial(row_difference, fraction_y[7:0]);
            level2_high_q[group] <= partial(row_difference, {1'b0, fraction_y[14:8]});
        end

        always_ff @(posedge level2_clk) begin
            level2_q[group] <= finish(level2_base_q[group], level2_low_q[group], level2_high_q[group]);
        end
    end

    // z level
    logic        level3_partial_clk;
    logic        level3_clk;
    logic [13:0] group_low;
    logic [13:0] group_high;
    logic [14:0] group_difference;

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

    assign group_low = parity_z ? level2_q[1] : level2_q[0];
    assign group_high = parity_z ? level2_q[0] : level2_q[1];
    assign group_difference = difference(group_low, group_high);

    always_ff @(posedge level3_partial_clk) begin
        level3_base_q <= group_low;
        level3_low_q <= partial(group_difference, fraction_z[7:0]);
        level3_high_q <= partial(group_difference, {1'b0, fraction_z[14:8]});
    end

    always_ff @(posedge level3_clk) begin
        level3_q <= finish(level3_base_q, level3_low_q, level3_high_q);
    end

endmodule
