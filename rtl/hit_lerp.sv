// One gradient component on a single multiplier: two lerps of corner differences along the
// inner axis, then one lerp of their results along the outer axis. A lerp's operands are
// picked a cycle ahead into operand flops, multiplied in the issue cycle and finished by the
// shared rounded add in the next cycle. The control issues the inner lerps on consecutive
// cycles and the outer lerp on a later read cycle, so the inner lerps of the next record can
// run before it.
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
    input  logic        issue_next,
    input  logic        issue_high_next,
    input  logic        issue_outer_next,
    input  logic [14:0] inner_weight_next,
    input  logic [14:0] outer_weight_next,
    input  logic        keep_low,
    input  logic        form_outer,
    output logic [14:0] result
);

    // clocks
    logic clk_load;
    logic clk_issue;
    logic clk_operand;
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

    clock_gate u_operand_gate (
        .clk        (clk),
        .enable     (issue_next | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_operand)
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

    assert property (@(posedge clk) rst |-> u_load_gate.enable);
    assert property (@(posedge clk) rst |-> u_issue_gate.enable);
    assert property (@(posedge clk) rst |-> u_operand_gate.enable);
    assert property (@(posedge clk) rst |-> u_low_gate.enable);
    assert property (@(posedge clk) rst |-> u_outer_gate.enable);

    // inner operands
    // Differences are held in TSDF units. The factor of 4 to the interpolation range is
    // appended where they enter the multiplier.
    logic [12:0] low_base;
    logic [13:0] low_span_next;
    logic [12:0] high_base;
    logic [13:0] high_span;

    assign low_span_next = {in_low_1[12], in_low_1} - {in_low_0[12], in_low_0};

    always_ff @(posedge clk_load) begin
        low_base <= in_low_0;
        high_base <= in_high_0;
        high_span <= {in_high_1[12], in_high_1} - {in_high_0[12], in_high_0};
    end

    // base select
    logic issue_high;
    logic issue_outer;

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_high <= 1'b0;
            issue_outer <= 1'b1;
        end else begin
            issue_high <= issue_high_next;
            issue_outer <= issue_outer_next;
        end
    end

    logic [14:0] outer_base;
    logic [14:0] inner_base;
    logic [14:0] base_now;

    assign inner_base = issue_high ? {high_base, 2'b00} : {low_base, 2'b00};
    assign base_now = issue_outer ? outer_base : inner_base;

    // operand flops
    // The next lerp's span and weight are picked a cycle early, so that the multiplier
    // starts from flops. A low lerp always issues right after the load, so its span is never
    // held, and an outer lerp can issue right after its span is formed.
    logic [15:0] outer_span;
    logic [15:0] outer_span_next;
    logic [15:0] outer_span_now;
    logic [15:0] inner_span_now;
    logic [15:0] span_pick;
    logic [14:0] weight_pick;
    logic [15:0] span_held;
    logic [14:0] weight_held;

    assign outer_span_now = form_outer ? outer_span_next : outer_span;
    assign inner_span_now = issue_high_next ? {high_span, 2'b00} : {low_span_next, 2'b00};
    assign span_pick = issue_outer_next ? outer_span_now : inner_span_now;
    assign weight_pick = issue_outer_next ? outer_weight_next : inner_weight_next;

    always_ff @(posedge clk_operand) begin
        span_held <= span_pick;
        weight_held <= weight_pick;
    end

    // multiply stage
    logic signed [15:0] multiplicand;
    logic signed [15:0] multiplier;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign multiplicand = span_held;
    assign multiplier = {1'b0, weight_held};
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

    assign outer_span_next = {result[14], result} - {low_value[14], low_value};

    always_ff @(posedge clk_outer) begin
        outer_span <= outer_span_next;
        outer_base <= low_value;
    end

endmodule
