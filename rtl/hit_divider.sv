// Pipelined restoring divider for the refinement, one quotient bit per stage.
// It returns step * floor(dividend * 1024 / divisor) and needs dividend <= divisor, so the
// quotient has 11 bits. The product is built alongside the quotient by shifting and adding
// the step as each bit is decided, which avoids a multiplier at the end.
module hit_divider #(
    parameter int TAG_WIDTH = 8
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 in_valid,
    input  logic [13:0]          in_dividend,
    input  logic [13:0]          in_divisor,
    input  logic [15:0]          in_step,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [26:0]          out_product,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic                 busy
);

    localparam int STAGES = 11;

    logic [STAGES:0]      valid;
    logic [13:0]          remainder [STAGES+1];
    logic [13:0]          divisor [STAGES+1];
    logic [15:0]          step [STAGES+1];
    logic [26:0]          product [STAGES+1];
    logic [TAG_WIDTH-1:0] tag [STAGES+1];

    assign valid[0] = in_valid;
    assign remainder[0] = in_dividend;
    assign divisor[0] = in_divisor;
    assign step[0] = in_step;
    assign product[0] = '0;
    assign tag[0] = in_tag;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid[STAGES:1] <= '0;
        end else begin
            valid[STAGES:1] <= valid[STAGES-1:0];
        end
    end

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        localparam int WIDTH = 16 + s;

        logic        clk_stage;
        logic [14:0] trial;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [15:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        logic        bit_set;
        logic [13:0] remainder_q;
        logic [13:0] divisor_q;
        logic [15:0] step_q;
        logic [WIDTH-1:0] product_q;
        logic [TAG_WIDTH-1:0] tag_q;

        // The first stage decides the 1024 bit from the dividend itself.
        if (s == 0) begin : g_first
            assign trial = {1'b0, remainder[s]};
        end else begin : g_next
            assign trial = {remainder[s], 1'b0};
        end

        // The borrow of the trial subtraction is the quotient bit.
        assign difference = {1'b0, trial} - {2'b00, divisor[s]};
        assign bit_set = ~difference[15];

        clock_gate u_stage_gate (
            .clk        (clk),
            .enable     (valid[s] | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_stage)
        );

        always_ff @(posedge clk_stage) begin
            remainder_q <= bit_set ? difference[13:0] : trial[13:0];
            divisor_q <= divisor[s];
            step_q <= step[s];
            tag_q <= tag[s];
        end

        if (s == 0) begin : g_first_product
            always_ff @(posedge clk_stage) begin
                product_q <= bit_set ? step[s] : '0;
            end
        end else begin : g_next_product
            logic [WIDTH-1:0] shifted;
            logic [WIDTH-1:0] added;

            // Both sums are formed before the quotient bit picks one, to keep the adder
            // off the end of the subtraction.
            assign shifted = {product[s][WIDTH-2:0], 1'b0};
            assign added = shifted + WIDTH'(step[s]);

            always_ff @(posedge clk_stage) begin
                product_q <= bit_set ? added : shifted;
            end
        end

        assign remainder[s+1] = remainder_q;
        assign divisor[s+1] = divisor_q;
        assign step[s+1] = step_q;
        assign product[s+1] = 27'(product_q);
        assign tag[s+1] = tag_q;
    end

    assign out_valid = valid[STAGES];
    assign out_product = product[STAGES];
    assign out_tag = tag[STAGES];
    assign busy = |valid[STAGES:1];

endmodule
