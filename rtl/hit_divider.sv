// Pipelined restoring divider for the refinement, one quotient bit per stage.
// It returns (offset * 1024 + step * floor(dividend * 1024 / divisor)) >> 7 and needs
// dividend <= divisor, so the quotient has 11 bits. The sum is built alongside the quotient
// by shifting and adding the step as each bit is decided, which avoids a multiplier at the
// end. The offset starts the sum in the first stage and reaches weight 1024 with the shifts.
module hit_divider (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 in_valid,
    input  logic [13:0]          in_dividend,
    input  logic [13:0]          in_divisor,
    input  logic [15:0]          in_step,
    input  logic [15:0]          in_offset,
    output logic                 out_valid,
    output logic [18:0]          out_distance,
    output logic                 busy_next
);

    localparam int STAGES = 11;

    logic [STAGES:0] valid;
    logic [13:0]     remainder [STAGES+1];
    logic [13:0]     divisor [STAGES+1];
    logic [15:0]     step [STAGES+1];
    logic [25:0]     sum [STAGES+1];

    assign valid[0] = in_valid;
    assign remainder[0] = in_dividend;
    assign divisor[0] = in_divisor;
    assign step[0] = in_step;
    assign sum[0] = 26'(in_offset);

    always_ff @(posedge clk) begin
        if (rst) begin
            valid[STAGES:1] <= '0;
        end else begin
            valid[STAGES:1] <= valid[STAGES-1:0];
        end
    end

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        // Stage s holds the sum to 16 + s bits. Higher bits could only reach bit 26 and up of
        // the final sum, which the distance does not use.
        localparam int WIDTH = 16 + s;

        logic             clk_stage;
        logic [14:0]      trial;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [15:0]      difference;
        /* verilator lint_on UNUSEDSIGNAL */
        logic             bit_set;
        logic [WIDTH-1:0] shifted;
        logic [WIDTH-1:0] added;
        logic [13:0]      remainder_q;
        logic [13:0]      divisor_q;
        logic [15:0]      step_q;
        logic [WIDTH-1:0] sum_q;

        // The first stage decides the 1024 bit from the dividend itself and starts the sum
        // from the offset.
        if (s == 0) begin : g_first
            assign trial = {1'b0, remainder[s]};
            assign shifted = sum[s][WIDTH-1:0];
        end else begin : g_next
            assign trial = {remainder[s], 1'b0};
            assign shifted = {sum[s][WIDTH-2:0], 1'b0};
        end

        // The borrow of the trial subtraction is the quotient bit.
        assign difference = {1'b0, trial} - {2'b00, divisor[s]};
        assign bit_set = ~difference[15];

        // Both sums are formed before the quotient bit picks one, to keep the adder off the
        // end of the subtraction.
        assign added = shifted + WIDTH'(step[s]);

        clock_gate u_stage_gate (
            .clk        (clk),
            .enable     (valid[s] | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_stage)
        );

        assert property (@(posedge clk) rst |-> u_stage_gate.enable);

        // Nothing loads while no stage holds a sample and none arrives.
        assert property (@(posedge clk) !rst && valid[STAGES-1:0] == '0 |-> !u_stage_gate.enable);

        always_ff @(posedge clk_stage) begin
            remainder_q <= bit_set ? difference[13:0] : trial[13:0];
            divisor_q <= divisor[s];
            step_q <= step[s];
            sum_q <= bit_set ? added : shifted;
        end

        assign remainder[s+1] = remainder_q;
        assign divisor[s+1] = divisor_q;
        assign step[s+1] = step_q;
        assign sum[s+1] = 26'(sum_q);
    end

    assign out_valid = valid[STAGES];
    assign out_distance = sum[STAGES][25:7];
    // Some stage holds a sample after this edge.
    assign busy_next = |valid[STAGES-1:0];

endmodule
