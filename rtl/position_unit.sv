// Sample position for stages M1, M2 and P, and the coarse pyramid level in flops.
// Each axis multiplies the distance by the direction as two 16x8 partial products in M1,
// and M2 adds them to the origin. P splits voxel and fraction and forms the even and odd
// corner coordinates that the banks of each parity need. The coarse code of the base
// voxel is looked up in P and forced to 0 outside the volume.
module position_unit (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    input  logic             issue_valid,
    input  logic             valid_m1,
    input  logic             valid_m2,
    input  logic             valid_p,
    input  logic [15:0]      issue_t,
    input  logic [44:0]      issue_direction,
    // read one cycle after the issue, in M1
    input  logic [71:0]      issue_origin,

    input  logic             coarse_wr_valid,
    input  logic [255:0]     coarse_wr_data,

    // per axis: {fraction[14:0], odd_inside, odd[7:0], even_inside, even[7:0], parity}
    output logic [2:0][33:0] position_q,
    output logic [3:0]       coarse_code_q
);

    // M1: distance and direction
    logic             m1_clk;
    logic [15:0]      m1_t_q;
    logic [2:0][14:0] m1_direction_q;

    clock_gate m1_gate (
        .clk        (clk),
        .enable     (issue_valid | rst),
        .test_enable(scan_en),
        .gated_clk  (m1_clk)
    );

    assert property (@(posedge clk) rst |-> m1_gate.enable);

    always_ff @(posedge m1_clk) begin
        m1_t_q <= issue_t;
        m1_direction_q <= issue_direction;
    end

    // M2: partial products, t * d[7:0] unsigned and t * d[14:8] signed
    logic             m2_clk;
    logic [2:0][23:0] product_low_q;
    logic [2:0][23:0] product_high_q;
    logic [71:0]      m2_origin_q;

    clock_gate m2_gate (
        .clk        (clk),
        .enable     (valid_m1 | rst),
        .test_enable(scan_en),
        .gated_clk  (m2_clk)
    );

    assert property (@(posedge clk) rst |-> m2_gate.enable);

    always_ff @(posedge m2_clk) begin
        for (int axis = 0; axis < 3; axis++) begin
            product_low_q[axis] <= {8'd0, m1_t_q} * {16'd0, m1_direction_q[axis][7:0]};
            product_high_q[axis] <= $signed({8'd0, m1_t_q}) * $signed({{17{m1_direction_q[axis][14]}}, m1_direction_q[axis][14:8]});
        end
        m2_origin_q <= issue_origin;
    end

    // P: position, signed 11.15
    // The origin goes in 6 bits up, so one carry-propagate add gives origin + (product >>> 6)
    // with the same floor as adding the shifted product.
    logic             p_clk;
    logic [2:0][31:0] position_sum;
    logic [2:0][25:0] p_position_q;

    clock_gate p_gate (
        .clk        (clk),
        .enable     (valid_m2 | rst),
        .test_enable(scan_en),
        .gated_clk  (p_clk)
    );

    assert property (@(posedge clk) rst |-> p_gate.enable);

    always_comb begin
        for (int axis = 0; axis < 3; axis++)
            position_sum[axis] = {{2{m2_origin_q[24 * axis + 23]}}, m2_origin_q[24 * axis +: 24], 6'd0} + {product_high_q[axis], 8'd0} + {8'd0, product_low_q[axis]};
    end

    always_ff @(posedge p_clk) begin
        for (int axis = 0; axis < 3; axis++)
            p_position_q[axis] <= position_sum[axis][31:6];
    end

    // position, voxel split and corner coordinates
    logic [2:0][25:0] position;
    logic [2:0][10:0] voxel;
    logic [2:0][10:0] voxel_next;
    logic [2:0]       voxel_inside;
    logic [2:0]       voxel_next_inside;
    logic [2:0][33:0] position_d;
    logic [5:0]       coarse_index;
    logic [63:0][3:0] coarse_q;

    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            position[axis] = p_position_q[axis];
            voxel[axis] = position[axis][25:15];
            voxel_next[axis] = voxel[axis] + 1'b1;
            voxel_inside[axis] = voxel[axis][10:8] == 3'd0;
            voxel_next_inside[axis] = voxel_next[axis][10:8] == 3'd0;
            if (voxel[axis][0])
                position_d[axis] = {position[axis][14:0], voxel_inside[axis], voxel[axis][7:0], voxel_next_inside[axis], voxel_next[axis][7:0], 1'b1};
            else
                position_d[axis] = {position[axis][14:0], voxel_next_inside[axis], voxel_next[axis][7:0], voxel_inside[axis], voxel[axis][7:0], 1'b0};
        end
    end

    assign coarse_index = {voxel[2][7:6], voxel[1][7:6], voxel[0][7:6]};

    // T: position registers, placed as bit slices
    logic t_clk;

    clock_gate t_gate (
        .clk        (clk),
        .enable     (valid_p | rst),
        .test_enable(scan_en),
        .gated_clk  (t_clk)
    );

    assert property (@(posedge clk) rst |-> t_gate.enable);

    always_ff @(posedge t_clk) begin
        position_q <= position_d;
        if (&voxel_inside)
            coarse_code_q <= coarse_q[coarse_index];
        else
            coarse_code_q <= 4'd0;
    end

    // coarse level, reset to code 0 which always samples
    logic coarse_clk;

    clock_gate coarse_gate (
        .clk        (clk),
        .enable     (coarse_wr_valid | rst),
        .test_enable(scan_en),
        .gated_clk  (coarse_clk)
    );

    assert property (@(posedge clk) rst |-> coarse_gate.enable);

    always_ff @(posedge coarse_clk) begin
        if (rst)
            coarse_q <= '0;
        else
            coarse_q <= coarse_wr_data;
    end

endmodule
