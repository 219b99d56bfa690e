// Step scale and step choice for stages S1 to S3.
// S1 forms two 8-bit partial products of the TSDF and the step scale, S2 sums them and
// looks up the skip distance, and S3 picks the step for the sample class, adds it to the
// distance with a seventeenth bit, and detects the sign change after a positive sample.
module step_unit (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        valid_s1,
    input  logic        valid_s2,
    input  logic        valid_s3,

    input  logic [15:0]  cfg_min_step,
    input  logic [15:0]  cfg_step_scale,
    input  logic [255:0] cfg_fine_skip,
    input  logic [255:0] cfg_coarse_skip,

    input  logic [13:0] level3_q,
    input  logic        skip_coarse_s2,
    input  logic [3:0]  skip_code_s2,
    input  logic [2:0]  class_s3,
    input  logic [15:0] t_s3,
    input  logic        prev_pos_s3,

    output logic [15:0] step_q,
    output logic [16:0] t_next_q,
    output logic [13:0] f_q,
    output logic        advance_q,
    output logic        crossing_q,
    output logic        fill_error_q,
    output logic        cache_miss_q,
    output logic        prev_pos_next_q
);

    localparam logic [2:0] CLASS_SKIP = 3'd0;
    localparam logic [2:0] CLASS_MISS = 3'd1;
    localparam logic [2:0] CLASS_ERROR = 3'd2;
    localparam logic [2:0] CLASS_INVALID = 3'd3;

    // S2: partial products of f and the step scale
    logic        s2_clk;
    logic [23:0] scale_low_q;
    logic [23:0] scale_high_q;
    logic [13:0] f_s2_q;

    clock_gate s2_gate (
        .clk        (clk),
        .enable     (valid_s1 | rst),
        .test_enable(scan_en),
        .gated_clk  (s2_clk)
    );

    assert property (@(posedge clk) rst |-> s2_gate.enable);

    always_ff @(posedge s2_clk) begin
        scale_low_q <= $signed({{10{level3_q[13]}}, level3_q}) * $signed({16'd0, cfg_step_scale[7:0]});
        scale_high_q <= $signed({{10{level3_q[13]}}, level3_q}) * $signed({16'd0, cfg_step_scale[15:8]});
        f_s2_q <= level3_q;
    end

    // S3: scaled TSDF and skip distance
    logic        s3_clk;
    logic [15:0] scaled;
    logic [15:0] skip_entry;
    logic [15:0] scaled_q;
    logic [15:0] skip_step_q;
    logic [15:0] min_step_q;
    logic [13:0] f_s3_q;

    // The product is floored here, which equals truncation toward zero for the positive
    // TSDF values that are the only ones scaled.
    assign scaled = 16'(({scale_high_q, 8'd0} + {{8{scale_low_q[23]}}, scale_low_q}) >> 16);
    assign skip_entry = skip_coarse_s2 ? cfg_coarse_skip[16 * skip_code_s2 +: 16] : cfg_fine_skip[16 * skip_code_s2 +: 16];

    clock_gate s3_gate (
        .clk        (clk),
        .enable     (valid_s2 | rst),
        .test_enable(scan_en),
        .gated_clk  (s3_clk)
    );

    assert property (@(posedge clk) rst |-> s3_gate.enable);

    // A zero step would stall the ray, so zero entries and a zero minimum become 1.
    always_ff @(posedge s3_clk) begin
        scaled_q <= scaled;
        skip_step_q <= (skip_entry == 16'd0) ? 16'd1 : skip_entry;
        min_step_q <= (cfg_min_step == 16'd0) ? 16'd1 : cfg_min_step;
        f_s3_q <= f_s2_q;
    end

    // step choice
    logic        positive;
    logic [15:0] step;
    logic        advance;
    logic        crossing;
    logic        prev_pos_next;

    assign positive = ~f_s3_q[13] & (|f_s3_q[12:0]);

    always_comb begin
        step = min_step_q;
        advance = 1'b1;
        crossing = 1'b0;
        prev_pos_next = 1'b0;
        case (class_s3)
            CLASS_SKIP: begin
                step = skip_step_q;
            end
            CLASS_MISS, CLASS_ERROR: begin
                advance = 1'b0;
            end
            CLASS_INVALID: begin
                step = min_step_q;
            end
            default: begin
                if (prev_pos_s3 && !positive) begin
                    advance = 1'b0;
                    crossing = 1'b1;
                end else if (positive) begin
                    step = (scaled_q > min_step_q) ? scaled_q : min_step_q;
                    prev_pos_next = 1'b1;
                end
            end
        endcase
    end

    // W: step registers, placed as bit slices
    logic w_clk;

    clock_gate w_gate (
        .clk        (clk),
        .enable     (valid_s3 | rst),
        .test_enable(scan_en),
        .gated_clk  (w_clk)
    );

    assert property (@(posedge clk) rst |-> w_gate.enable);

    always_ff @(posedge w_clk) begin
        step_q <= step;
        t_next_q <= {1'b0, t_s3} + {1'b0, step};
        f_q <= f_s3_q;
        advance_q <= advance;
        crossing_q <= crossing;
        fill_error_q <= class_s3 == CLASS_ERROR;
        cache_miss_q <= class_s3 == CLASS_MISS;
        prev_pos_next_q <= prev_pos_next;
    end

endmodule
