// Core-side command control, configuration capture and performance counters.
// A synchronized request from the fabric closes the intake; once the loop and the fill unit
// are idle we capture the shadow copy in one cycle, run the invalidate or the frame start
// (which also loads the pyramid), and acknowledge. Counters are copied into a held snapshot
// on a separate request so that the fabric can read them through a qualified crossing.
module cmd_ctrl (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         req_sync,
    input  logic         snap_req_sync,
    input  logic         shadow_frame_start,
    input  logic [39:10] shadow_volume_base,
    input  logic [39:10] shadow_pyramid_base,
    input  logic [15:0]  shadow_min_step,
    input  logic [15:0]  shadow_step_scale,
    input  logic [255:0] shadow_fine_skip,
    input  logic [255:0] shadow_coarse_skip,

    input  logic         loop_idle,
    input  logic         rays_in_flight,
    input  logic         fill_idle,
    input  logic         pyr_load_done,
    input  logic         error_event,
    input  logic         perf_sample,
    input  logic         perf_miss,
    input  logic         perf_fill,
    input  logic         perf_ray,
    input  logic         perf_record,

    output logic         ack,
    output logic         snap_ack,
    output logic [191:0] snapshot,
    output logic         status_frame_valid,
    output logic         status_rays,
    output logic         status_fill_error,

    output logic [39:0]  cfg_volume_base,
    output logic [39:0]  cfg_pyramid_base,
    output logic [15:0]  cfg_min_step,
    output logic [15:0]  cfg_step_scale,
    output logic [255:0] cfg_fine_skip,
    output logic [255:0] cfg_coarse_skip,

    output logic         intake_open,
    output logic         cache_invalidate,
    output logic         pyr_load_start,
    output logic         busy
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        EXECUTE,
        LOAD,
        FINISH
    } state_t;

    // Yosys would recode the state one-hot once it only feeds internal logic. We keep the
    // binary code so that the netlist keeps this register for the equivalence proofs.
    (* fsm_encoding = "none" *)
    state_t state;
    logic   frame_valid;
    logic   fill_error;
    logic   run_frame_start;
    logic   idle_now;
    logic   idle_before;
    logic   capture;
    logic   req_dropped;

    assign idle_now = loop_idle & ~rays_in_flight & fill_idle;

    // The loop may register intake_open, so the drain waits for two idle cycles in a row
    // after the intake has closed.
    assign capture = (state == DRAIN) & req_sync & idle_now & idle_before;

    // next command state
    state_t state_next;
    logic   ack_next;

    always_comb begin
        state_next = state;
        ack_next = ack;

        case (state)
            IDLE: begin
                if (req_sync & ~ack) begin
                    state_next = DRAIN;
                end
                if (~req_sync) begin
                    ack_next = 1'b0;
                end
            end

            DRAIN: begin
                if (~req_sync) begin
                    state_next = IDLE;
                end else if (capture) begin
                    state_next = EXECUTE;
                end
            end

            EXECUTE: begin
                state_next = run_frame_start ? LOAD : FINISH;
            end

            LOAD: begin
                if (pyr_load_done) begin
                    state_next = FINISH;
                end
            end

            FINISH: begin
                state_next = IDLE;
                // A fabric reset that dropped req while we ran leaves nobody waiting
                // for this acknowledge, and a new req may already be up.
                ack_next = req_sync & ~req_dropped;
            end

            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // command sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            ack <= 1'b0;
            idle_before <= 1'b0;
            req_dropped <= 1'b0;
            run_frame_start <= 1'b0;
        end else begin
            idle_before <= (state == DRAIN) & idle_now;
            state <= state_next;
            ack <= ack_next;

            if (capture) begin
                run_frame_start <= shadow_frame_start;
                req_dropped <= 1'b0;
            end

            if ((state == EXECUTE | state == LOAD | state == FINISH) & ~req_sync) begin
                req_dropped <= 1'b1;
            end
        end
    end

    assign cache_invalidate = (state == EXECUTE);
    assign pyr_load_start = (state == EXECUTE) & run_frame_start;
    assign intake_open = frame_valid & ~req_sync & (state == IDLE);

    // frame valid and sticky fill error
    always_ff @(posedge clk) begin
        if (rst) begin
            frame_valid <= 1'b0;
            fill_error <= 1'b0;
        end else begin
            if (capture & shadow_frame_start) begin
                frame_valid <= 1'b0;
            end else if (state == LOAD & pyr_load_done) begin
                frame_valid <= 1'b1;
            end

            if (state == EXECUTE & run_frame_start) begin
                fill_error <= 1'b0;
            end else if (error_event) begin
                fill_error <= 1'b1;
            end
        end
    end

    // status for the fabric synchronizers
    always_ff @(posedge clk) begin
        if (rst) begin
            status_frame_valid <= 1'b0;
            status_rays <= 1'b0;
            status_fill_error <= 1'b0;
        end else begin
            status_frame_valid <= frame_valid;
            status_rays <= rays_in_flight;
            status_fill_error <= fill_error;
        end
    end

    // configuration capture
    logic clk_config;

    clock_gate u_config_gate (
        .clk        (clk),
        .enable     (capture | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_config)
    );

    assert property (@(posedge clk) rst |-> u_config_gate.enable);

    // The configuration survives the core reset, so the reset only opens the gate.
    always_ff @(posedge clk_config) begin
        if (capture) begin
            cfg_volume_base <= {shadow_volume_base, 10'd0};
            cfg_pyramid_base <= {shadow_pyramid_base, 10'd0};
            cfg_min_step <= shadow_min_step;
            cfg_step_scale <= shadow_step_scale;
            cfg_fine_skip <= shadow_fine_skip;
            cfg_coarse_skip <= shadow_coarse_skip;
        end
    end

    // performance counters
    logic [4:0]  event_now;
    logic [4:0]  event_seen;
    logic [4:0][31:0] count;
    logic [31:0] busy_counter;

    assign event_now = {perf_record, perf_ray, perf_fill, perf_miss, perf_sample};

    always_ff @(posedge clk) begin
        if (rst) begin
            event_seen <= '0;
        end else begin
            event_seen <= event_now;
        end
    end

    for (genvar i = 0; i < 5; i++) begin : g_counter
        logic        clk_counter;
        logic [31:0] counter;

        clock_gate u_counter_gate (
            .clk        (clk),
            .enable     (event_seen[i] | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_counter)
        );

        assert property (@(posedge clk) rst |-> u_counter_gate.enable);

        always_ff @(posedge clk_counter) begin
            if (rst) begin
                counter <= '0;
            end else begin
                counter <= counter + 32'd1;
            end
        end

        assign count[i] = counter;
    end

    // The busy counter sits straight on the root clock, so it counts the open cycles.
    always_ff @(posedge clk) begin
        if (rst) begin
            busy_counter <= '0;
        end else begin
            busy_counter <= busy_counter + 32'd1;
        end
    end

    // snapshot handshake
    logic snap_capture;
    logic snap_ack_next;
    logic clk_snapshot;

    assign snap_capture = snap_req_sync & ~snap_ack & ~rst;
    assign snap_ack_next = snap_capture | (snap_ack & snap_req_sync);

    always_ff @(posedge clk) begin
        if (rst) begin
            snap_ack <= 1'b0;
        end else begin
            snap_ack <= snap_ack_next;
        end
    end

    clock_gate u_snapshot_gate (
        .clk        (clk),
        .enable     (snap_capture | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_snapshot)
    );

    assert property (@(posedge clk) rst |-> u_snapshot_gate.enable);

    // Like the configuration, the held snapshot is not cleared by reset, to keep it static
    // while the fabric may still be copying it.
    always_ff @(posedge clk_snapshot) begin
        if (snap_capture) begin
            snapshot <= {busy_counter, count};
        end
    end

    // busy flop
    // Busy covers the command state, both acknowledges and the registered events, which keep
    // the root clock open for the edge that counts them. It loads their next state, so the
    // root gate's enable starts at a flop and still sees the same value in every cycle.
    logic busy_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy_q <= 1'b0;
        end else begin
            busy_q <= (state_next != IDLE) | ack_next | snap_ack_next | (|event_now);
        end
    end

    assign busy = busy_q;

endmodule
