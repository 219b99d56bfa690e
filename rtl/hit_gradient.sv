// Analytic gradient of the trilinear field at the sample after the crossing, one record
// every three cycles. The records wait in the output FIFO, and each read cycle takes the next
// one's corners while the three engines issue the outer lerp of the record before. The two
// following cycles issue the new record's inner lerps. The gradient comes out in the cycle
// after its outer lerp, in the order the records were taken.
module hit_gradient (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [95:0] in_corners,
    input  logic [44:0] in_frac,
    output logic        in_take,
    output logic        out_valid,
    output logic [47:0] out_gradient,
    output logic        busy_next
);

    typedef enum logic [1:0] {
        READ,
        FIRST,
        SECOND
    } phase_t;

    // schedule
    phase_t phase;
    logic   loaded;
    logic   outer_ready;
    logic   finish;
    logic   take;
    logic   issue;
    logic   issue_outer;
    logic   keep_low;
    logic   form_outer;

    assign take = (phase == READ) & in_valid;
    assign issue_outer = (phase == READ);
    assign issue = (phase != READ) | outer_ready;
    assign keep_low = (phase == SECOND);
    assign form_outer = (phase == READ) & loaded;

    // next cycle's operand selects for the engines
    logic issue_high_next;
    logic issue_outer_next;

    logic issue_next;

    assign issue_high_next = (phase == FIRST);
    assign issue_outer_next = ((phase == READ) & ~in_valid) | (phase == SECOND);
    assign issue_next = take | (phase == FIRST) | ((phase == READ) ? loaded : outer_ready);

    logic loaded_next;
    logic outer_ready_next;
    logic finish_next;

    assign loaded_next = (phase == READ) ? take : loaded;
    assign outer_ready_next = (phase == READ) ? loaded : outer_ready;
    assign finish_next = issue_outer & outer_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= READ;
            loaded <= 1'b0;
            outer_ready <= 1'b0;
            finish <= 1'b0;
        end else begin
            case (phase)
                READ: begin
                    if (take) begin
                        phase <= FIRST;
                    end
                end
                FIRST: begin
                    phase <= SECOND;
                end
                default: begin
                    phase <= READ;
                end
            endcase
            loaded <= loaded_next;
            outer_ready <= outer_ready_next;
            finish <= finish_next;
        end
    end

    // gates of empty engines
    // With no record waiting, none taken and no outer lerp to issue, no gate of the gradient
    // or of its engines may open.
    property closed_when_empty(gate_enable);
        @(posedge clk) !rst && !in_valid && phase == READ && !loaded && !outer_ready |-> !gate_enable;
    endproperty

    // weights
    // The outer weights are copied when the outer operands are formed, because the next
    // record can be taken in that cycle.
    logic        clk_weight;
    logic        clk_outer_weight;
    logic [14:0] weight_x;
    logic [14:0] weight_y;
    logic [14:0] weight_z;
    logic [14:0] outer_y;
    logic [14:0] outer_z;

    clock_gate u_weight_gate (
        .clk        (clk),
        .enable     (take | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_weight)
    );

    clock_gate u_outer_weight_gate (
        .clk        (clk),
        .enable     (form_outer | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_outer_weight)
    );

    assert property (@(posedge clk) rst |-> u_weight_gate.enable);
    assert property (@(posedge clk) rst |-> u_outer_weight_gate.enable);
    assert property (closed_when_empty(u_weight_gate.enable));
    assert property (closed_when_empty(u_outer_weight_gate.enable));

    always_ff @(posedge clk_weight) begin
        weight_x <= in_frac[14:0];
        weight_y <= in_frac[29:15];
        weight_z <= in_frac[44:30];
    end

    always_ff @(posedge clk_outer_weight) begin
        outer_y <= weight_y;
        outer_z <= weight_z;
    end

    // The engines pick their next weights a cycle early, so a weight still being loaded
    // is taken from its source.
    logic [14:0] inner_x_next;
    logic [14:0] inner_y_next;
    logic [14:0] outer_y_next;
    logic [14:0] outer_z_next;

    assign inner_x_next = take ? in_frac[14:0] : weight_x;
    assign inner_y_next = take ? in_frac[29:15] : weight_y;
    assign outer_y_next = form_outer ? weight_y : outer_y;
    assign outer_z_next = form_outer ? weight_z : outer_z;

    // corner differences
    // Corner k = 4dz + 2dy + dx, in TSDF units.
    logic [7:0][11:0] tsdf;

    for (genvar k = 0; k < 8; k++) begin : g_corner
        assign tsdf[k] = in_corners[12*k+:12];
    end

    function automatic logic [12:0] minus(input logic [11:0] high, input logic [11:0] low);
        return {high[11], high} - {low[11], low};
    endfunction

    // engines
    logic [2:0][14:0] result;

    hit_lerp u_lerp_x (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .load             (take),
        .in_low_0         (minus(tsdf[1], tsdf[0])),
        .in_low_1         (minus(tsdf[3], tsdf[2])),
        .in_high_0        (minus(tsdf[5], tsdf[4])),
        .in_high_1        (minus(tsdf[7], tsdf[6])),
        .issue            (issue),
        .issue_next       (issue_next),
        .issue_high_next  (issue_high_next),
        .issue_outer_next (issue_outer_next),
        .inner_weight_next(inner_y_next),
        .outer_weight_next(outer_z_next),
        .keep_low         (keep_low),
        .form_outer       (form_outer),
        .result           (result[0])
    );

    hit_lerp u_lerp_y (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .load             (take),
        .in_low_0         (minus(tsdf[2], tsdf[0])),
        .in_low_1         (minus(tsdf[3], tsdf[1])),
        .in_high_0        (minus(tsdf[6], tsdf[4])),
        .in_high_1        (minus(tsdf[7], tsdf[5])),
        .issue            (issue),
        .issue_next       (issue_next),
        .issue_high_next  (issue_high_next),
        .issue_outer_next (issue_outer_next),
        .inner_weight_next(inner_x_next),
        .outer_weight_next(outer_z_next),
        .keep_low         (keep_low),
        .form_outer       (form_outer),
        .result           (result[1])
    );

    hit_lerp u_lerp_z (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .load             (take),
        .in_low_0         (minus(tsdf[4], tsdf[0])),
        .in_low_1         (minus(tsdf[5], tsdf[1])),
        .in_high_0        (minus(tsdf[6], tsdf[2])),
        .in_high_1        (minus(tsdf[7], tsdf[3])),
        .issue            (issue),
        .issue_next       (issue_next),
        .issue_high_next  (issue_high_next),
        .issue_outer_next (issue_outer_next),
        .inner_weight_next(inner_x_next),
        .outer_weight_next(outer_y_next),
        .keep_low         (keep_low),
        .form_outer       (form_outer),
        .result           (result[2])
    );

    assert property (closed_when_empty(u_lerp_x.u_load_gate.enable));
    assert property (closed_when_empty(u_lerp_x.u_issue_gate.enable));
    assert property (closed_when_empty(u_lerp_x.u_operand_gate.enable));
    assert property (closed_when_empty(u_lerp_x.u_low_gate.enable));
    assert property (closed_when_empty(u_lerp_x.u_outer_gate.enable));
    assert property (closed_when_empty(u_lerp_y.u_load_gate.enable));
    assert property (closed_when_empty(u_lerp_y.u_issue_gate.enable));
    assert property (closed_when_empty(u_lerp_y.u_operand_gate.enable));
    assert property (closed_when_empty(u_lerp_y.u_low_gate.enable));
    assert property (closed_when_empty(u_lerp_y.u_outer_gate.enable));
    assert property (closed_when_empty(u_lerp_z.u_load_gate.enable));
    assert property (closed_when_empty(u_lerp_z.u_issue_gate.enable));
    assert property (closed_when_empty(u_lerp_z.u_operand_gate.enable));
    assert property (closed_when_empty(u_lerp_z.u_low_gate.enable));
    assert property (closed_when_empty(u_lerp_z.u_outer_gate.enable));

    assign in_take = take;
    assign out_valid = finish;
    // A record is in the engines after this edge.
    assign busy_next = loaded_next | outer_ready_next | finish_next;

    for (genvar m = 0; m < 3; m++) begin : g_out
        assign out_gradient[16*m+:16] = {result[m][14], result[m]};
    end

endmodule
