// Ray states, round-robin issue, intake slot choice and the forward-progress token.
// Every ray slot is free, ready, issued, waiting or finishing, held as one flag vector per
// state. Only ready rays are issued, so a ray never has two samples in the loop, and a
// completed fill wakes every waiting ray, including one written back as waiting in that cycle.
// The token is taken by a ray that misses while no ray holds it, and when the holder
// completes a sample it passes in round-robin order to the next ray whose last sample missed.
module ray_scheduler #(
    parameter int RAYS = 20,
    localparam int ID_WIDTH = $clog2(RAYS)
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    input  logic                ray_valid,
    input  logic                intake_open,
    output logic                ray_ready,
    output logic                intake_fire,
    output logic [RAYS-1:0]     intake_select,

    input  logic                issue_hold,
    output logic                issue_valid,
    output logic [RAYS-1:0]     issue_select,
    output logic [ID_WIDTH-1:0] issue_id,

    input  logic                wb_valid,
    input  logic [ID_WIDTH-1:0] wb_id,
    input  logic                wb_ready,
    input  logic                wb_wait,
    input  logic                wb_finish,
    input  logic                wb_miss,
    input  logic                wb_complete,
    output logic                wb_holds_token,
    output logic                lock_clear,

    input  logic                fill_complete,
    input  logic                release_valid,
    input  logic [ID_WIDTH-1:0] release_id,
    input  logic                cache_invalidate,

    output logic [RAYS-1:0]     token_holder,
    output logic                rays_in_flight,
    output logic                all_free_next
);

    logic [RAYS-1:0] ready_q;
    logic [RAYS-1:0] issued_q;
    logic [RAYS-1:0] waiting_q;
    logic [RAYS-1:0] finishing_q;
    logic [RAYS-1:0] missed_q;
    logic [RAYS-1:0] holder_q;
    logic [RAYS-1:0] last_issue_q;
    logic            in_flight_q;
    logic            accepting_q;

    logic [RAYS-1:0] ready_next;
    logic [RAYS-1:0] issued_next;
    logic [RAYS-1:0] waiting_next;
    logic [RAYS-1:0] finishing_next;
    logic [RAYS-1:0] missed_next;
    logic [RAYS-1:0] holder_next;

    function automatic logic [RAYS-1:0] lowest_one(input logic [RAYS-1:0] request);
        return request & (~request + 1'b1);
    endfunction

    // first request strictly after the one-hot position, wrapping round
    function automatic logic [RAYS-1:0] round_robin(input logic [RAYS-1:0] request,
                                                    input logic [RAYS-1:0] previous);
        logic [RAYS-1:0] above;
        logic [RAYS-1:0] upper;
        above = ~((previous << 1) - 1'b1);
        upper = request & above;
        if (|upper)
            return lowest_one(upper);
        return lowest_one(request);
    endfunction

    function automatic logic [ID_WIDTH-1:0] encode(input logic [RAYS-1:0] select);
        logic [ID_WIDTH-1:0] id;
        id = '0;
        for (int entry = 0; entry < RAYS; entry++)
            if (select[entry])
                id |= ID_WIDTH'(entry);
        return id;
    endfunction

    function automatic logic [RAYS-1:0] decode(input logic [ID_WIDTH-1:0] id);
        logic [RAYS-1:0] select;
        select = '0;
        for (int entry = 0; entry < RAYS; entry++)
            select[entry] = (id == ID_WIDTH'(entry));
        return select;
    endfunction

    // intake
    logic [RAYS-1:0] free;

    assign free = ~(ready_q | issued_q | waiting_q | finishing_q);
    assign intake_select = lowest_one(free);
    assign ray_ready = accepting_q & ~rst & intake_open & (|free);
    assign intake_fire = ray_valid & ray_ready;

    // issue
    assign issue_valid = (|ready_q) & ~issue_hold;
    assign issue_select = round_robin(ready_q, last_issue_q) & {RAYS{issue_valid}};
    assign issue_id = encode(issue_select);

    // writeback and release
    logic [RAYS-1:0] wb_select;
    logic [RAYS-1:0] release_select;
    logic            holder_at_wb;
    logic            token_take;
    logic            token_pass;

    assign wb_select = decode(wb_id) & {RAYS{wb_valid}};
    assign release_select = decode(release_id) & {RAYS{release_valid}};
    assign holder_at_wb = |(holder_q & wb_select);
    assign token_take = ~(|holder_q) & wb_valid & wb_miss;
    assign token_pass = holder_at_wb & wb_complete;
    assign wb_holds_token = holder_at_wb | token_take;
    assign lock_clear = token_pass;

    always_comb begin
        logic [RAYS-1:0] ready_step;
        logic [RAYS-1:0] waiting_step;
        ready_step = (ready_q & ~issue_select) | (intake_select & {RAYS{intake_fire}}) | (wb_select & {RAYS{wb_ready}});
        waiting_step = waiting_q | (wb_select & {RAYS{wb_wait}});
        if (fill_complete) begin
            ready_next = ready_step | waiting_step;
            waiting_next = '0;
        end else begin
            ready_next = ready_step;
            waiting_next = waiting_step;
        end
        issued_next = (issued_q | issue_select) & ~wb_select;
        finishing_next = (finishing_q & ~release_select) | (wb_select & {RAYS{wb_finish}});
        missed_next = (missed_q & ~wb_select) | (wb_select & {RAYS{wb_miss}});
        if (token_pass)
            holder_next = round_robin(missed_next, holder_q);
        else if (token_take)
            holder_next = wb_select;
        else
            holder_next = holder_q;
    end

    assign all_free_next = ~|(ready_next | issued_next | waiting_next | finishing_next);
    assign token_holder = holder_q;

    // Rays in flight comes from a flop that loads the slots' own next state, so it always
    // equals ~&free. The reduction over every slot was too deep for the root clock gate.
    assign rays_in_flight = in_flight_q;

    // state flops
    logic state_clk;

    clock_gate state_gate (
        .clk        (clk),
        .enable     (rst | ray_valid | rays_in_flight | fill_complete | cache_invalidate),
        .test_enable(scan_en),
        .gated_clk  (state_clk)
    );

    assert property (@(posedge clk) rst |-> state_gate.enable);

    always_ff @(posedge state_clk) begin
        if (rst) begin
            ready_q <= '0;
            issued_q <= '0;
            waiting_q <= '0;
            finishing_q <= '0;
            missed_q <= '0;
            holder_q <= '0;
            last_issue_q <= '0;
            in_flight_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
            issued_q <= issued_next;
            waiting_q <= waiting_next;
            finishing_q <= finishing_next;
            missed_q <= missed_next;
            if (cache_invalidate)
                holder_q <= '0;
            else
                holder_q <= holder_next;
            if (issue_valid)
                last_issue_q <= issue_select;
            in_flight_q <= ~all_free_next;
        end
    end

    // Kept on the ungated clock: it must rise in the first cycle after reset with no
    // other activity, or intake could never start.
    always_ff @(posedge clk) begin
        accepting_q <= ~rst;
    end

endmodule
