// Ray context register file with two read and two write ports.
// Port B writes a whole ray at intake and reads the pixel ID for the hit record.
// Port A reads a ray at issue and writes back its distance and previous sample at W. The
// origin is read one cycle later, in M1, from a registered select.
// Each entry has two clock gates, one for the fields fixed at intake and one for the
// fields that the loop updates, so an entry only clocks in the cycle it is written.
module context_file #(
    parameter int RAYS = 20,
    localparam int ID_WIDTH = $clog2(RAYS)
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    input  logic [RAYS-1:0]     write_b_select,
    input  logic [171:0]        write_b_ray,

    input  logic [RAYS-1:0]     write_a_select,
    input  logic [15:0]         write_a_t,
    input  logic [13:0]         write_a_f_prev,
    input  logic [15:0]         write_a_step_prev,
    input  logic                write_a_prev_pos,

    input  logic [RAYS-1:0]     read_a_select,
    output logic [71:0]         read_a_origin,
    output logic [44:0]         read_a_direction,
    output logic [15:0]         read_a_t,
    output logic [15:0]         read_a_t_exit,
    output logic [13:0]         read_a_f_prev,
    output logic [15:0]         read_a_step_prev,
    output logic                read_a_prev_pos,

    input  logic [ID_WIDTH-1:0] read_b_id,
    output logic [22:0]         read_b_pixel
);

    // origin, direction, exit distance and pixel never change after intake
    logic [RAYS-1:0][71:0] origin;
    logic [RAYS-1:0][44:0] direction;
    logic [RAYS-1:0][15:0] t_exit;
    logic [RAYS-1:0][22:0] pixel;

    logic [RAYS-1:0][15:0] t;
    logic [RAYS-1:0][13:0] f_prev;
    logic [RAYS-1:0][15:0] step_prev;
    logic [RAYS-1:0]       prev_pos;

    for (genvar entry = 0; entry < RAYS; entry++) begin : gen_entry
        logic        static_clk;
        logic        dynamic_clk;
        logic [71:0] origin_q;
        logic [44:0] direction_q;
        logic [15:0] t_exit_q;
        logic [22:0] pixel_q;
        logic [15:0] t_q;
        logic [13:0] f_prev_q;
        logic [15:0] step_prev_q;
        logic        prev_pos_q;

        clock_gate static_gate (
            .clk        (clk),
            .enable     (write_b_select[entry] | rst),
            .test_enable(scan_en),
            .gated_clk  (static_clk)
        );

        clock_gate dynamic_gate (
            .clk        (clk),
            .enable     (write_b_select[entry] | write_a_select[entry] | rst),
            .test_enable(scan_en),
            .gated_clk  (dynamic_clk)
        );

        assert property (@(posedge clk) rst |-> static_gate.enable);
        assert property (@(posedge clk) rst |-> dynamic_gate.enable);

        always_ff @(posedge static_clk) begin
            origin_q <= write_b_ray[71:0];
            direction_q <= write_b_ray[116:72];
            t_exit_q <= write_b_ray[148:133];
            pixel_q <= write_b_ray[171:149];
        end

        // intake starts the ray at its entry distance with no previous sample
        always_ff @(posedge dynamic_clk) begin
            if (write_b_select[entry]) begin
                t_q <= write_b_ray[132:117];
                f_prev_q <= '0;
                step_prev_q <= '0;
                prev_pos_q <= 1'b0;
            end else begin
                t_q <= write_a_t;
                f_prev_q <= write_a_f_prev;
                step_prev_q <= write_a_step_prev;
                prev_pos_q <= write_a_prev_pos;
            end
        end

        assign origin[entry] = origin_q;
        assign direction[entry] = direction_q;
        assign t_exit[entry] = t_exit_q;
        assign pixel[entry] = pixel_q;
        assign t[entry] = t_q;
        assign f_prev[entry] = f_prev_q;
        assign step_prev[entry] = step_prev_q;
        assign prev_pos[entry] = prev_pos_q;
    end

    // port A read, one-hot select
    // The origin is not used before M2 and never changes while its ray is in the loop, so
    // it is read behind a register to take 72 loads off the issue select.
    logic            origin_select_clk;
    logic [RAYS-1:0] origin_select_q;

    clock_gate origin_select_gate (
        .clk        (clk),
        .enable     ((|read_a_select) | rst),
        .test_enable(scan_en),
        .gated_clk  (origin_select_clk)
    );

    assert property (@(posedge clk) rst |-> origin_select_gate.enable);

    always_ff @(posedge origin_select_clk) begin
        if (rst)
            origin_select_q <= '0;
        else
            origin_select_q <= read_a_select;
    end

    always_comb begin
        read_a_origin = '0;
        for (int entry = 0; entry < RAYS; entry++)
            read_a_origin |= origin[entry] & {72{origin_select_q[entry]}};
    end

    always_comb begin
        read_a_direction = '0;
        read_a_t = '0;
        read_a_t_exit = '0;
        read_a_f_prev = '0;
        read_a_step_prev = '0;
        read_a_prev_pos = 1'b0;
        for (int entry = 0; entry < RAYS; entry++) begin
            read_a_direction |= direction[entry] & {45{read_a_select[entry]}};
            read_a_t |= t[entry] & {16{read_a_select[entry]}};
            read_a_t_exit |= t_exit[entry] & {16{read_a_select[entry]}};
            read_a_f_prev |= f_prev[entry] & {14{read_a_select[entry]}};
            read_a_step_prev |= step_prev[entry] & {16{read_a_select[entry]}};
            read_a_prev_pos |= prev_pos[entry] & read_a_select[entry];
        end
    end

    // port B read
    assign read_b_pixel = pixel[read_b_id];

endmodule
