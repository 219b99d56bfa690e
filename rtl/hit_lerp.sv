// One gradient component on a single multiplier: two lerps of corner differences along the
// inner axis, then one lerp of their results along the outer axis. A lerp is issued into the
// multiply stage and finished by the shared rounded add in the next cycle. The control issues
// the inner lerps on consecutive cycles and the outer lerp on a later read cycle, so the
// inner lerps of the next record can run before it.
module hit_lerp (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        load,
    input  logic [12:0] in_low_0,
    input  logic [12:0] in_low_1,
    input  logic [12:0] in_high_0,
    input  logic [12:0] in_high_1,

    input  logic        issue,
    input  logic        issue_high,
    input  logic        issue_outer,
    input  logic [14:0] weight,
    input  logic        keep_low,
    input  logic        form_outer,
    output logic [14:0] result
);

    // clocks
    logic clk_load;
    logic clk_issue;
    logic clk_low;
    logic clk_outer;

    clock_gate u_load_gate (
        .clk        (clk),
        .enable     (load | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_load)
    );

    clock_gate u_issue_gate (
        .clk        (clk),
        .enable     (issue | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_issue)
    );

    clock_gate u_low_gate (
        .clk        (clk),
        .enable     (keep_low | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_low)
    );

    clock_gate u_outer_gate (
        .clk        (clk),
        .enable     (form_outer | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_outer)
    );

    // inner operands
    // Differences are held in TSDF units. The factor of 4 to the interpolation range is
    // appended where they enter the multiplier.
    logic [12:0] low_base;
    logic [13:0] low_span;
    logic [12:0] high_base;
    logic [13:0] high_span;

    always_ff @(posedge clk_load) begin
        low_base <= in_low_0;
        low_span <= {in_low_1[12], in_low_1} - {in_low_0[12], in_low_0};
        high_base <= in_high_0;
        high_span <= {in_high_1[12], in_high_1} - {in_high_0[12], in_high_0};
    end

    // multiply stage
    // Operands are picked in named wires ahead of the multiply, because Verilator 5.046
    // miscompiled a multiply whose operand was a ternary.
    logic [15:0]        outer_span;
    logic [14:0]        outer_base;
    logic [15:0]        inner_span;
    logic [14:0]        inner_base;
    logic [15:0]        span_now;
    logic [14:0]        base_now;
    logic signed [15:0] multiplicand;
    logic signed [15:0] multiplier;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign inner_span = issue_high ? {high_span, 2'b00} : {low_span, 2'b00};
    assign inner_base = issue_high ? {high_base, 2'b00} : {low_base, 2'b00};
    assign span_now = issue_outer ? outer_span : inner_span;
    assign base_now = issue_outer ? outer_base : inner_base;

    assign multiplicand = span_now;
    assign multiplier = {1'b0, weight};
    assign product = multiplicand * multiplier;

    // Bits 13:0 of the product cannot reach the rounded result and are not kept.
    logic [16:0] product_held;
    logic [14:0] base_held;

    always_ff @(posedge clk_issue) begin
        product_held <= product[30:14];
        base_held <= base_now;
    end

    // rounded add
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sum = {{2{base_held[14]}}, base_held} + {product_held[16], product_held[16:1]} + {16'd0, product_held[0]};
    assign result = sum[14:0];

    // outer operands
    logic [14:0] low_value;

    always_ff @(posedge clk_low) begin
        low_value <= result;
    end

    always_ff @(posedge clk_outer) begin
        outer_span <= {result[14], result} - {low_value[14], low_value};
        outer_base <= low_value;
    end

endmodule
