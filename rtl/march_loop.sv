// March loop: intake, ray context, scheduler, the 16-stage sample pipeline, volume cache
// tags and banks, occupancy pyramid and writeback, from context read at I to context write
// at W. A ray has at most one sample in the pipeline, so nothing is forwarded between
// samples. A sample that misses is written back unchanged and its first missing brick goes
// to the allocator at W; fill words enter the banks at T in bubbles that I leaves on request.
module march_loop #(
    parameter int RAYS = 20,
    parameter int OUT_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         ray_valid,
    output logic         ray_ready,
    input  logic [171:0] ray_data,

    input  logic         intake_open,
    output logic         loop_idle,

    input  logic [15:0]  cfg_min_step,
    input  logic [15:0]  cfg_step_scale,
    input  logic [255:0] cfg_fine_skip,
    input  logic [255:0] cfg_coarse_skip,

    input  logic         cache_invalidate,

    output logic         fill_req_valid,
    input  logic         fill_req_ready,
    output logic [14:0]  fill_req_brick,
    output logic [3:0]   fill_req_slot,

    input  logic         fill_wr_valid,
    output logic         fill_wr_ready,
    input  logic [3:0]   fill_wr_slot,
    input  logic [3:0]   fill_wr_word,
    input  logic [511:0] fill_wr_data,
    input  logic         fill_wr_last,
    input  logic         fill_wr_error,

    input  logic         pyr_wr_valid,
    input  logic         pyr_wr_macro,
    input  logic [7:0]   pyr_wr_addr,
    input  logic [255:0] pyr_wr_data,

    input  logic         coarse_wr_valid,
    input  logic [255:0] coarse_wr_data,

    output logic         hit_out_valid,
    output logic [1:0]   hit_out_status,
    output logic [22:0]  hit_out_pixel,
    output logic [15:0]  hit_out_t,
    output logic [15:0]  hit_out_step,
    output logic [13:0]  hit_out_f_prev,
    output logic [13:0]  hit_out_f_cur,
    output logic [95:0]  hit_out_corners,
    output logic [44:0]  hit_out_frac,
    output logic [3:0]   hit_out_weight,

    input  logic         credit_return,

    output logic         perf_sample,
    output logic         perf_miss,
    output logic         perf_ray,
    output logic         rays_in_flight
);

    localparam int ID_WIDTH = $clog2(RAYS);
    localparam int CREDIT_WIDTH = $clog2(OUT_DEPTH + 1);

    // stage numbers; the registers of a stage are loaded at the end of the stage before it
    localparam int M1 = 1;
    localparam int M2 = 2;
    localparam int P = 3;
    localparam int T = 4;
    localparam int R = 5;
    localparam int L1A = 6;
    localparam int L1B = 7;
    localparam int L2A = 8;
    localparam int L2B = 9;
    localparam int L3A = 10;
    localparam int L3B = 11;
    localparam int S1 = 12;
    localparam int S2 = 13;
    localparam int S3 = 14;
    localparam int W = 15;
    localparam int F = 16;

    localparam logic [2:0] CLASS_SKIP = 3'd0;
    localparam logic [2:0] CLASS_MISS = 3'd1;
    localparam logic [2:0] CLASS_ERROR = 3'd2;
    localparam logic [2:0] CLASS_INVALID = 3'd3;
    localparam logic [2:0] CLASS_VALID = 3'd4;

    localparam logic [1:0] STATUS_HIT = 2'd0;
    localparam logic [1:0] STATUS_MISS = 2'd1;
    localparam logic [1:0] STATUS_ERROR = 2'd2;

    typedef struct packed {
        logic [ID_WIDTH-1:0] id;
        logic [15:0]         t;
        logic [15:0]         t_exit;
        logic [13:0]         f_prev;
        logic [15:0]         step_prev;
        logic                prev_pos;
    } ray_fields_t;

    typedef struct packed {
        logic [2:0][14:0] fraction;
        logic [2:0]       parity;
    } geometry_t;

    typedef struct packed {
        logic [7:0][11:0] corner;
        logic [3:0]       weight;
        logic [2:0]       sample_class;
        logic             skip_coarse;
        logic [3:0]       skip_code;
    } sample_t;

    // stage registers shared between units
    ray_fields_t [F:M1] ray_q;
    logic [15:0] step_q;
    logic [16:0] t_next_q;
    logic [13:0] f_q;
    logic        advance_q;
    logic        crossing_q;
    logic        fill_error_q;
    logic        cache_miss_q;
    logic        prev_pos_next_q;

    // pipeline control
    logic [F:M1] valid_q;
    logic [T:M1] bubble_q;
    logic        bubble_pending_q;
    logic        loop_idle_q;
    logic        bubble_insert;
    logic        issue_valid;
    logic        finish;

    // scheduler and context
    logic [RAYS-1:0]     intake_select;
    logic                intake_fire;
    logic [RAYS-1:0]     issue_select;
    logic [ID_WIDTH-1:0] issue_id;
    logic [RAYS-1:0]     token_holder;
    logic                all_free_next;
    logic                wb_holds_token;
    logic                lock_clear;
    logic                wb_ready;
    logic                wb_wait;
    logic                wb_complete;
    logic                fill_complete;
    logic [RAYS-1:0]     write_a_select;

    logic [71:0] read_origin;
    logic [44:0] read_direction;
    ray_fields_t issue_fields;

    // a stage's registers load when a sample enters it
    logic [F:M1] stage_load;

    assign stage_load = {finish, valid_q[S3:M1], issue_valid};
    assign bubble_insert = fill_wr_valid & ~bubble_pending_q;
    assign perf_sample = issue_valid;
    assign perf_ray = intake_fire;

    ray_scheduler #(
        .RAYS(RAYS)
    ) u_scheduler (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .ray_valid       (ray_valid),
        .intake_open     (intake_open),
        .ray_ready       (ray_ready),
        .intake_fire     (intake_fire),
        .intake_select   (intake_select),
        .issue_hold      (bubble_insert),
        .issue_valid     (issue_valid),
        .issue_select    (issue_select),
        .issue_id        (issue_id),
        .wb_valid        (valid_q[W]),
        .wb_id           (ray_q[W].id),
        .wb_ready        (wb_ready),
        .wb_wait         (wb_wait),
        .wb_finish       (finish),
        .wb_miss         (perf_miss),
        .wb_complete     (wb_complete),
        .wb_holds_token  (wb_holds_token),
        .lock_clear      (lock_clear),
        .fill_complete   (fill_complete),
        .release_valid   (valid_q[F]),
        .release_id      (ray_q[F].id),
        .cache_invalidate(cache_invalidate),
        .token_holder    (token_holder),
        .rays_in_flight  (rays_in_flight),
        .all_free_next   (all_free_next)
    );

    context_file #(
        .RAYS(RAYS)
    ) u_context (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .write_b_select   (intake_select & {RAYS{intake_fire}}),
        .write_b_ray      (ray_data),
        .write_a_select   (write_a_select),
        .write_a_t        (t_next_q[15:0]),
        .write_a_f_prev   (f_q),
        .write_a_step_prev(step_q),
        .write_a_prev_pos (prev_pos_next_q),
        .read_a_select    (issue_select),
        .read_a_origin    (read_origin),
        .read_a_direction (read_direction),
        .read_a_t         (issue_fields.t),
        .read_a_t_exit    (issue_fields.t_exit),
        .read_a_f_prev    (issue_fields.f_prev),
        .read_a_step_prev (issue_fields.step_prev),
        .read_a_prev_pos  (issue_fields.prev_pos),
        .read_b_id        (ray_q[F].id),
        .read_b_pixel     (hit_out_pixel)
    );

    assign issue_fields.id = issue_id;

    // ray fields carried from M1 to F
    ray_fields_t [F:M1] ray_d;

    assign ray_d = {ray_q[W:M1], issue_fields};

    for (genvar stage = M1; stage <= F; stage++) begin : gen_ray_stage
        logic        ray_clk;
        ray_fields_t fields_q;

        clock_gate ray_gate (
            .clk        (clk),
            .enable     (stage_load[stage] | rst),
            .test_enable(scan_en),
            .gated_clk  (ray_clk)
        );

        assert property (@(posedge clk) rst |-> ray_gate.enable);

        always_ff @(posedge ray_clk) begin
            fields_q <= ray_d[stage];
        end

        assign ray_q[stage] = fields_q;
    end

    // M1 to P: sample position
    logic [2:0][33:0] position_q;
    logic [3:0]       coarse_code_q;

    position_unit u_position (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .issue_valid    (issue_valid),
        .valid_m1       (valid_q[M1]),
        .valid_m2       (valid_q[M2]),
        .valid_p        (valid_q[P]),
        .issue_t        (issue_fields.t),
        .issue_direction(read_direction),
        .issue_origin   (read_origin),
        .coarse_wr_valid(coarse_wr_valid),
        .coarse_wr_data (coarse_wr_data),
        .position_q     (position_q),
        .coarse_code_q  (coarse_code_q)
    );

    // T: corner coordinates by bank parity
    logic [2:0][1:0][7:0] coordinate;
    logic [2:0][1:0]      coordinate_inside;
    logic [2:0][7:0]      base;
    logic [2:0]           base_inside;
    logic                 base_all_inside;
    logic [7:0]           corner_inside;
    logic                 pyramid_read;

    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            coordinate[axis][0] = position_q[axis][8:1];
            coordinate_inside[axis][0] = position_q[axis][9];
            coordinate[axis][1] = position_q[axis][17:10];
            coordinate_inside[axis][1] = position_q[axis][18];
            base[axis] = coordinate[axis][position_q[axis][0]];
            base_inside[axis] = coordinate_inside[axis][position_q[axis][0]];
        end
        for (int bank = 0; bank < 8; bank++)
            corner_inside[bank] = coordinate_inside[0][bank & 1] & coordinate_inside[1][(bank >> 1) & 1] & coordinate_inside[2][(bank >> 2) & 1];
    end

    assign base_all_inside = &base_inside;
    assign pyramid_read = valid_q[T] & base_all_inside & (coarse_code_q == 4'd0);

    // T: tag lookup and allocation
    logic [7:0][3:0] bank_slot;
    logic [7:0]      bank_hit;
    logic [7:0]      bank_error;
    logic [3:0]      fill_count;
    logic            holder_at_t;
    logic            found_valid;
    logic            found_filling;
    logic            alloc_fire;
    logic [3:0]      alloc_slot;
    logic            any_filling;
    logic [14:0]     miss_brick_w;

    assign holder_at_t = valid_q[T] & token_holder[ray_q[T].id];
    assign fill_wr_ready = bubble_q[T];

    tag_array u_tags (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .cache_invalidate(cache_invalidate),
        .lookup_valid    (valid_q[T]),
        .lookup_brick_x  ({coordinate[0][1][7:3], coordinate[0][0][7:3]}),
        .lookup_brick_y  ({coordinate[1][1][7:3], coordinate[1][0][7:3]}),
        .lookup_brick_z  ({coordinate[2][1][7:3], coordinate[2][0][7:3]}),
        .lookup_inside   (corner_inside),
        .lookup_lock     (holder_at_t),
        .bank_slot       (bank_slot),
        .bank_hit        (bank_hit),
        .bank_error      (bank_error),
        .fill_write      (bubble_q[T]),
        .fill_slot       (fill_wr_slot),
        .fill_last       (fill_wr_last),
        .fill_error      (fill_wr_error),
        .fill_complete   (fill_complete),
        .fill_count      (fill_count),
        .alloc_request   (perf_miss),
        .alloc_brick     (miss_brick_w),
        .alloc_block     (holder_at_t),
        .alloc_lock      (wb_holds_token),
        .fill_req_ready  (fill_req_ready),
        .lock_clear      (lock_clear),
        .found_valid     (found_valid),
        .found_filling   (found_filling),
        .alloc_fire      (alloc_fire),
        .alloc_slot      (alloc_slot),
        .any_filling     (any_filling)
    );

    // T: bank and pyramid macros
    logic [7:0][63:0]  bank_read_data;
    logic [1:0][255:0] pyramid_read_data;

    for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
        logic       enable;
        logic [7:0] address;

        // A fill bubble owns every bank for its cycle at T.
        assign enable = bubble_q[T] | (valid_q[T] & corner_inside[bank] & bank_hit[bank] & (coarse_code_q == 4'd0));
        assign address = bubble_q[T] ? {fill_wr_slot, fill_wr_word} : {bank_slot[bank], coordinate[2][(bank >> 2) & 1][2:1], coordinate[1][(bank >> 1) & 1][2:1]};

        bank_sram u_bank (
            .clk       (clk),
            .enable    (enable),
            .write     (bubble_q[T]),
            .address   (address),
            .write_data(fill_wr_data[64 * bank +: 64]),
            .read_data (bank_read_data[bank])
        );

        // The first cycle of a reset still sees the pipeline as it was, so the macros must be
        // idle from the second on.
        assert property (@(posedge clk) rst |=> !(rst && u_bank.enable));
    end

    for (genvar half = 0; half < 2; half++) begin : gen_pyramid
        logic enable;

        assign enable = pyr_wr_valid ? (pyr_wr_macro == half[0]) : (pyramid_read & (base[2][7] == half[0]));

        pyramid_sram u_pyramid (
            .clk       (clk),
            .enable    (enable),
            .write     (pyr_wr_valid),
            .address   (pyr_wr_valid ? pyr_wr_addr : {base[2][6:3], base[1][7:4]}),
            .write_data(pyr_wr_data),
            .read_data (pyramid_read_data[half])
        );

        assert property (@(posedge clk) rst |=> !(rst && u_pyramid.enable));
    end

    // R: lookup results
    logic            r_clk;
    logic [7:0]      r_inside_q;
    logic [7:0]      r_hit_q;
    logic [7:0]      r_error_q;
    logic [7:0][1:0] r_lane_q;
    logic [2:0][1:0][4:0] r_brick_q;
    logic            r_pyramid_half_q;
    logic [5:0]      r_pyramid_index_q;
    logic            r_base_inside_q;
    logic [3:0]      r_coarse_q;
    logic [3:0]      r_count_q;
    geometry_t       r_geometry_q;
    geometry_t [F:L1A] geometry_q;

    clock_gate r_gate (
        .clk        (clk),
        .enable     (valid_q[T] | rst),
        .test_enable(scan_en),
        .gated_clk  (r_clk)
    );

    assert property (@(posedge clk) rst |-> r_gate.enable);

    always_ff @(posedge r_clk) begin
        r_inside_q <= corner_inside;
        r_hit_q <= bank_hit;
        r_error_q <= bank_error;
        for (int bank = 0; bank < 8; bank++)
            r_lane_q[bank] <= coordinate[0][bank & 1][2:1];
        for (int axis = 0; axis < 3; axis++)
            for (int parity = 0; parity < 2; parity++)
                r_brick_q[axis][parity] <= coordinate[axis][parity][7:3];
        r_pyramid_half_q <= base[2][7];
        r_pyramid_index_q <= {base[1][3], base[0][7:3]};
        r_base_inside_q <= base_all_inside;
        r_coarse_q <= coarse_code_q;
        r_count_q <= fill_count;
        for (int axis = 0; axis < 3; axis++) begin
            r_geometry_q.fraction[axis] <= position_q[axis][33:19];
            r_geometry_q.parity[axis] <= position_q[axis][0];
        end
    end

    // fractions and parities carried from L1a to F
    geometry_t [F:L1A] geometry_d;

    assign geometry_d = {geometry_q[W:L1A], r_geometry_q};

    for (genvar stage = L1A; stage <= F; stage++) begin : gen_geometry_stage
        logic      geometry_clk;
        geometry_t fields_q;

        clock_gate geometry_gate (
            .clk        (clk),
            .enable     (stage_load[stage] | rst),
            .test_enable(scan_en),
            .gated_clk  (geometry_clk)
        );

        assert property (@(posedge clk) rst |-> geometry_gate.enable);

        always_ff @(posedge geometry_clk) begin
            fields_q <= geometry_d[stage];
        end

        assign geometry_q[stage] = fields_q;
    end

    // R: fine code and the first missing brick
    logic [3:0]  fine_code;
    logic [7:0]  bank_miss;
    logic [7:0]  corner_miss;
    logic [2:0]  miss_bank;
    logic [14:0] miss_brick;

    code_select u_code_select (
        .word (pyramid_read_data[r_pyramid_half_q]),
        .index(r_pyramid_index_q),
        .code (fine_code)
    );

    assign bank_miss = r_inside_q & ~r_hit_q;

    // corner k sits in bank k ^ parity; the lowest missing corner wins
    always_comb begin
        for (int corner = 0; corner < 8; corner++)
            corner_miss[corner] = bank_miss[3'(corner) ^ r_geometry_q.parity];
        miss_bank = r_geometry_q.parity;
        for (int corner = 7; corner >= 0; corner--)
            if (corner_miss[corner])
                miss_bank = 3'(corner) ^ r_geometry_q.parity;
        miss_brick = {r_brick_q[2][miss_bank[2]], r_brick_q[1][miss_bank[1]], r_brick_q[0][miss_bank[0]]};
    end

    // L1a: codes and cache result
    logic        l1a_clk;
    logic [3:0]  l1a_coarse_q;
    logic [3:0]  l1a_fine_q;
    logic        l1a_miss_q;
    logic        l1a_error_q;
    logic        l1a_outside_q;
    logic [14:0] l1a_miss_brick_q;
    logic [3:0]  l1a_count_q;

    clock_gate l1a_gate (
        .clk        (clk),
        .enable     (valid_q[R] | rst),
        .test_enable(scan_en),
        .gated_clk  (l1a_clk)
    );

    assert property (@(posedge clk) rst |-> l1a_gate.enable);

    always_ff @(posedge l1a_clk) begin
        l1a_coarse_q <= r_coarse_q;
        l1a_fine_q <= r_base_inside_q ? fine_code : 4'd0;
        l1a_miss_q <= |bank_miss;
        l1a_error_q <= |(r_inside_q & r_hit_q & r_error_q);
        l1a_outside_q <= ~&r_inside_q;
        l1a_miss_brick_q <= miss_brick;
        l1a_count_q <= r_count_q;
    end

    // first missing brick and fill count carried to W
    logic [W:L1B][14:0] miss_brick_q;
    logic [W:L1B][14:0] miss_brick_d;
    logic [W:L1B][3:0]  count_q;
    logic [W:L1B][3:0]  count_d;

    assign miss_brick_d = {miss_brick_q[S3:L1B], l1a_miss_brick_q};
    assign count_d = {count_q[S3:L1B], l1a_count_q};

    for (genvar stage = L1B; stage <= W; stage++) begin : gen_miss_stage
        logic        miss_clk;
        logic [14:0] brick_q;
        logic [3:0]  fill_count_q;

        clock_gate miss_gate (
            .clk        (clk),
            .enable     (stage_load[stage] | rst),
            .test_enable(scan_en),
            .gated_clk  (miss_clk)
        );

        assert property (@(posedge clk) rst |-> miss_gate.enable);

        always_ff @(posedge miss_clk) begin
            brick_q <= miss_brick_d[stage];
            fill_count_q <= count_d[stage];
        end

        assign miss_brick_q[stage] = brick_q;
        assign count_q[stage] = fill_count_q;
    end

    assign miss_brick_w = miss_brick_q[W];

    // R to L3b: interpolation
    logic [7:0][15:0] lane_value;
    logic [13:0]      level3_q;

    interpolator u_interpolator (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .valid_r       (valid_q[R]),
        .valid_l1a     (valid_q[L1A]),
        .valid_l1b     (valid_q[L1B]),
        .valid_l2a     (valid_q[L2A]),
        .valid_l2b     (valid_q[L2B]),
        .valid_l3a     (valid_q[L3A]),
        .valid_l3b     (valid_q[L3B]),
        .bank_read_data(bank_read_data),
        .bank_lane     (r_lane_q),
        .fraction_x    (r_geometry_q.fraction[0]),
        .parity_x      (r_geometry_q.parity[0]),
        .fraction_y    (geometry_q[L1B].fraction[1]),
        .parity_y      (geometry_q[L1B].parity[1]),
        .fraction_z    (geometry_q[L2B].fraction[2]),
        .parity_z      (geometry_q[L2B].parity[2]),
        .lane_value    (lane_value),
        .level3_q      (level3_q)
    );

    // L1a: sample class, smallest weight and corners in corner order
    sample_t         sample_d;
    logic [3:0][3:0] weight_pair;
    logic [1:0][3:0] weight_quad;

    // smallest weight as a tree of minimums
    always_comb begin
        for (int pair = 0; pair < 4; pair++)
            weight_pair[pair] = (lane_value[2 * pair + 1][3:0] < lane_value[2 * pair][3:0]) ? lane_value[2 * pair + 1][3:0] : lane_value[2 * pair][3:0];
        for (int quad = 0; quad < 2; quad++)
            weight_quad[quad] = (weight_pair[2 * quad + 1] < weight_pair[2 * quad]) ? weight_pair[2 * quad + 1] : weight_pair[2 * quad];
    end

    always_comb begin
        logic weight_zero;
        weight_zero = 1'b0;
        for (int bank = 0; bank < 8; bank++)
            weight_zero |= lane_value[bank][3:0] == 4'd0;
        sample_d.weight = (weight_quad[1] < weight_quad[0]) ? weight_quad[1] : weight_quad[0];
        for (int corner = 0; corner < 8; corner++)
            sample_d.corner[corner] = lane_value[3'(corner) ^ geometry_q[L1A].parity][15:4];
        sample_d.skip_coarse = l1a_coarse_q != 4'd0;
        sample_d.skip_code = sample_d.skip_coarse ? l1a_coarse_q : l1a_fine_q;
        if (sample_d.skip_coarse || l1a_fine_q != 4'd0)
            sample_d.sample_class = CLASS_SKIP;
        else if (l1a_miss_q)
            sample_d.sample_class = CLASS_MISS;
        else if (l1a_error_q)
            sample_d.sample_class = CLASS_ERROR;
        else if (l1a_outside_q || weight_zero)
            sample_d.sample_class = CLASS_INVALID;
        else
            sample_d.sample_class = CLASS_VALID;
    end

    sample_t [F:L1B] sample_q;
    sample_t [F:L1B] sample_chain_d;

    assign sample_chain_d = {sample_q[W:L1B], sample_d};

    for (genvar stage = L1B; stage <= F; stage++) begin : gen_sample_stage
        logic    sample_clk;
        sample_t fields_q;

        clock_gate sample_gate (
            .clk        (clk),
            .enable     (stage_load[stage] | rst),
            .test_enable(scan_en),
            .gated_clk  (sample_clk)
        );

        assert property (@(posedge clk) rst |-> sample_gate.enable);

        always_ff @(posedge sample_clk) begin
            fields_q <= sample_chain_d[stage];
        end

        assign sample_q[stage] = fields_q;
    end

    // S1 to S3: step
    step_unit u_step (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .valid_s1       (valid_q[S1]),
        .valid_s2       (valid_q[S2]),
        .valid_s3       (valid_q[S3]),
        .cfg_min_step   (cfg_min_step),
        .cfg_step_scale (cfg_step_scale),
        .cfg_fine_skip  (cfg_fine_skip),
        .cfg_coarse_skip(cfg_coarse_skip),
        .level3_q       (level3_q),
        .skip_coarse_s2 (sample_q[S2].skip_coarse),
        .skip_code_s2   (sample_q[S2].skip_code),
        .class_s3       (sample_q[S3].sample_class),
        .t_s3           (ray_q[S3].t),
        .prev_pos_s3    (ray_q[S3].prev_pos),
        .step_q         (step_q),
        .t_next_q       (t_next_q),
        .f_q            (f_q),
        .advance_q      (advance_q),
        .crossing_q     (crossing_q),
        .fill_error_q   (fill_error_q),
        .cache_miss_q   (cache_miss_q),
        .prev_pos_next_q(prev_pos_next_q)
    );

    // W: exit test, credits and outcome
    logic [CREDIT_WIDTH-1:0] credits_q;
    logic                    exit_miss;
    logic                    record;
    logic                    retry;
    logic                    fill_moved;
    logic [1:0]              status;

    assign exit_miss = advance_q & (t_next_q > {1'b0, ray_q[W].t_exit});
    assign record = valid_q[W] & (crossing_q | fill_error_q | exit_miss);
    assign retry = record & (credits_q == '0);
    assign finish = record & ~retry;
    assign perf_miss = valid_q[W] & cache_miss_q;
    assign wb_complete = valid_q[W] & ~cache_miss_q & ~retry;
    assign fill_moved = count_q[W] != fill_count;

    // A missing ray sleeps only while a fill it could wait for is outstanding and no fill
    // has completed since its lookup at T; otherwise it retries at once.
    always_comb begin
        wb_ready = 1'b0;
        wb_wait = 1'b0;
        if (valid_q[W] && !finish) begin
            if (!cache_miss_q || found_valid || fill_moved)
                wb_ready = 1'b1;
            else if (found_filling || alloc_fire || any_filling)
                wb_wait = 1'b1;
            else
                wb_ready = 1'b1;
        end
    end

    assign write_a_select = {RAYS{valid_q[W] & advance_q & ~exit_miss}} & (RAYS'(1) << ray_q[W].id);

    assign fill_req_valid = alloc_fire;
    assign fill_req_brick = miss_brick_w;
    assign fill_req_slot = alloc_slot;

    always_comb begin
        if (crossing_q)
            status = STATUS_HIT;
        else if (fill_error_q)
            status = STATUS_ERROR;
        else
            status = STATUS_MISS;
    end

    // F: record registers for the hit unit
    logic        f_clk;
    logic [1:0]  f_status_q;
    logic [13:0] f_f_cur_q;

    clock_gate f_gate (
        .clk        (clk),
        .enable     (finish | rst),
        .test_enable(scan_en),
        .gated_clk  (f_clk)
    );

    assert property (@(posedge clk) rst |-> f_gate.enable);

    always_ff @(posedge f_clk) begin
        f_status_q <= status;
        f_f_cur_q <= f_q;
    end

    assign hit_out_valid = valid_q[F];
    assign hit_out_status = f_status_q;
    assign hit_out_t = ray_q[F].t;
    assign hit_out_step = ray_q[F].step_prev;
    assign hit_out_f_prev = ray_q[F].f_prev;
    assign hit_out_f_cur = f_f_cur_q;
    assign hit_out_corners = sample_q[F].corner;
    assign hit_out_frac = geometry_q[F].fraction;
    assign hit_out_weight = sample_q[F].weight;

    // output credits
    logic credit_clk;

    clock_gate credit_gate (
        .clk        (clk),
        .enable     (finish | credit_return | rst),
        .test_enable(scan_en),
        .gated_clk  (credit_clk)
    );

    assert property (@(posedge clk) rst |-> credit_gate.enable);

    always_ff @(posedge credit_clk) begin
        if (rst)
            credits_q <= CREDIT_WIDTH'(OUT_DEPTH);
        else
            credits_q <= credits_q - CREDIT_WIDTH'(finish) + CREDIT_WIDTH'(credit_return);
    end

    // pipeline valid chain
    logic control_clk;
    logic pipe_empty_next;

    assign pipe_empty_next = ~issue_valid & ~bubble_insert & ~(|valid_q[S3:M1]) & ~finish & ~(|bubble_q[P:M1]);

    clock_gate control_gate (
        .clk        (clk),
        .enable     (rst | ray_valid | rays_in_flight | fill_wr_valid | (|valid_q) | (|bubble_q) | bubble_pending_q),
        .test_enable(scan_en),
        .gated_clk  (control_clk)
    );

    assert property (@(posedge clk) rst |-> control_gate.enable);

    always_ff @(posedge control_clk) begin
        if (rst) begin
            valid_q <= '0;
            bubble_q <= '0;
            bubble_pending_q <= 1'b0;
            loop_idle_q <= 1'b1;
        end else begin
            valid_q <= {finish, valid_q[S3:M1], issue_valid};
            bubble_q <= {bubble_q[P:M1], bubble_insert};
            if (bubble_insert)
                bubble_pending_q <= 1'b1;
            else if (bubble_q[T])
                bubble_pending_q <= 1'b0;
            loop_idle_q <= all_free_next & pipe_empty_next & ~bubble_insert & ~bubble_pending_q;
        end
    end

    assign loop_idle = loop_idle_q;

endmodule
