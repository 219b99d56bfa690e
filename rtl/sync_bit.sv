// Two-flop synchronizer for a single level signal
module sync_bit #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
        stage <= {stage[STAGES-2:0], d};
    end

    assign q = stage[STAGES-1];

endmodule
