// Brick tags of the 16-slot volume cache, with slot states, error flags, locks, recency
// and the completed-fill count. At T every bank's corner brick is compared with all slots
// through per-axis compares (each tag field against the even and the odd candidate).
// At W the allocator compares the first missing brick with all slots again and, if it is
// absent, takes the lowest invalid slot or else the least recently used unlocked valid slot.
module tag_array (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,
    input  logic            cache_invalidate,

    input  logic            lookup_valid,
    input  logic [1:0][4:0] lookup_brick_x,
    input  logic [1:0][4:0] lookup_brick_y,
    input  logic [1:0][4:0] lookup_brick_z,
    input  logic [7:0]      lookup_inside,
    input  logic            lookup_lock,
    output logic [7:0][3:0] bank_slot,
    output logic [7:0]      bank_hit,
    output logic [7:0]      bank_error,

    input  logic            fill_write,
    input  logic [3:0]      fill_slot,
    input  logic            fill_last,
    input  logic            fill_error,
    output logic            fill_complete,
    output logic [3:0]      fill_count,

    input  logic            alloc_request,
    input  logic [14:0]     alloc_brick,
    input  logic            alloc_block,
    input  logic            alloc_lock,
    input  logic            fill_req_ready,
    input  logic            lock_clear,
    output logic            found_valid,
    output logic            found_filling,
    output logic            alloc_fire,
    output logic [3:0]      alloc_slot,
    output logic            any_filling
);

    logic [15:0][14:0] brick_q;
    logic [15:0]       valid_q;
    logic [15:0]       filling_q;
    logic [15:0]       error_q;
    logic [3:0]        count_q;
    logic [15:0]       lock_q;
    logic [15:0]       used_q;
    // older_q[s][t], kept for s < t only, is set when slot s was used before slot t
    logic [15:0][15:0] older_q;

    function automatic logic [3:0] encode(input logic [15:0] select);
        logic [3:0] slot;
        slot = '0;
        for (int index = 0; index < 16; index++)
            if (select[index])
                slot |= 4'(index);
        return slot;
    endfunction

    // lookup at T
    logic [1:0][15:0] match_x;
    logic [1:0][15:0] match_y;
    logic [1:0][15:0] match_z;
    logic [7:0][15:0] bank_match;
    logic [15:0]      lookup_touch;
    logic [15:0]      lookup_use;

    always_comb begin
        for (int parity = 0; parity < 2; parity++) begin
            for (int slot = 0; slot < 16; slot++) begin
                match_x[parity][slot] = brick_q[slot][4:0] == lookup_brick_x[parity];
                match_y[parity][slot] = brick_q[slot][9:5] == lookup_brick_y[parity];
                match_z[parity][slot] = brick_q[slot][14:10] == lookup_brick_z[parity];
            end
        end
        lookup_touch = '0;
        lookup_use = '0;
        for (int bank = 0; bank < 8; bank++) begin
            bank_match[bank] = match_x[bank & 1] & match_y[(bank >> 1) & 1] & match_z[(bank >> 2) & 1] & (valid_q | filling_q);
            bank_hit[bank] = |(bank_match[bank] & valid_q);
            bank_error[bank] = |(bank_match[bank] & valid_q & error_q);
            bank_slot[bank] = encode(bank_match[bank]);
            if (lookup_inside[bank]) begin
                lookup_touch |= bank_match[bank];
                lookup_use |= bank_match[bank] & valid_q;
            end
        end
    end

    // fill completion
    assign fill_complete = fill_write & fill_last;
    assign fill_count = count_q;
    assign any_filling = |filling_q;

    // allocation at W
    logic [15:0] alloc_match;
    logic [15:0] invalid;
    logic [15:0] candidate;
    logic [15:0] least_recent;
    logic [15:0] victim;

    always_comb begin
        for (int slot = 0; slot < 16; slot++)
            alloc_match[slot] = (brick_q[slot] == alloc_brick) & (valid_q[slot] | filling_q[slot]);
        invalid = ~(valid_q | filling_q);
        candidate = valid_q & ~lock_q;
        for (int slot = 0; slot < 16; slot++) begin
            least_recent[slot] = candidate[slot];
            for (int other = 0; other < 16; other++) begin
                if (other < slot)
                    least_recent[slot] &= ~candidate[other] | ~older_q[other][slot];
                else if (other > slot)
                    least_recent[slot] &= ~candidate[other] | older_q[slot][other];
            end
        end
        if (|invalid)
            victim = invalid & (~invalid + 1'b1);
        else
            victim = least_recent;
    end

    assign found_valid = |(alloc_match & valid_q);
    assign found_filling = |(alloc_match & filling_q);
    // The last of the four fill places is kept for the token holder. Without it the other
    // rays, woken by the same completion, take every free place first and the holder can
    // wait for ever. The fill unit refuses a request only with four bursts outstanding, and
    // a burst is outstanding only while its slot is filling, so a free place is always an
    // accepted request.
    logic [4:0] filling_count;
    logic       fill_place_free;

    always_comb begin
        filling_count = '0;
        for (int slot = 0; slot < 16; slot++)
            filling_count += 5'(filling_q[slot]);
    end

    assign fill_place_free = alloc_lock | (filling_count < 5'd3);
    assign alloc_fire = alloc_request & ~found_valid & ~found_filling & fill_req_ready & fill_place_free & ~alloc_block & (|(invalid | candidate));
    assign alloc_slot = encode(victim);

    // slot contents
    logic tag_clk;

    clock_gate tag_gate (
        .clk        (clk),
        .enable     (rst | cache_invalidate | alloc_fire | fill_complete),
        .test_enable(scan_en),
        .gated_clk  (tag_clk)
    );

    assert property (@(posedge clk) rst |-> tag_gate.enable);

    always_ff @(posedge tag_clk) begin
        if (rst) begin
            valid_q <= '0;
            filling_q <= '0;
            count_q <= '0;
        end else if (cache_invalidate) begin
            valid_q <= '0;
            filling_q <= '0;
        end else begin
            if (alloc_fire) begin
                valid_q <= valid_q & ~victim;
                filling_q <= filling_q | victim;
            end
            if (fill_complete) begin
                valid_q[fill_slot] <= 1'b1;
                filling_q[fill_slot] <= 1'b0;
                count_q <= count_q + 1'b1;
            end
        end
    end

    always_ff @(posedge tag_clk) begin
        for (int slot = 0; slot < 16; slot++) begin
            if (alloc_fire && victim[slot]) begin
                brick_q[slot] <= alloc_brick;
                error_q[slot] <= 1'b0;
            end
        end
        if (fill_complete)
            error_q[fill_slot] <= fill_error;
    end

    // locks and recency
    logic        track_clk;
    logic [15:0] lock_set;
    logic [15:0] use_all;

    assign lock_set = (lookup_valid & lookup_lock ? lookup_touch : '0) | (alloc_request & alloc_lock ? alloc_match | (victim & {16{alloc_fire}}) : '0);
    // A completed slot is also made the most recent, so that it survives until the
    // rays it wakes come back for it.
    assign use_all = used_q | (victim & {16{alloc_fire}}) | ({16{fill_complete}} & (16'd1 << fill_slot));

    clock_gate track_gate (
        .clk        (clk),
        .enable     (rst | cache_invalidate | lookup_valid | (|used_q) | alloc_request | lock_clear | fill_complete),
        .test_enable(scan_en),
        .gated_clk  (track_clk)
    );

    assert property (@(posedge clk) rst |-> track_gate.enable);

    always_ff @(posedge track_clk) begin
        if (rst || cache_invalidate) begin
            lock_q <= '0;
            used_q <= '0;
        end else begin
            if (lock_clear)
                lock_q <= lock_set;
            else
                lock_q <= lock_q | lock_set;
            used_q <= lookup_valid ? lookup_use : '0;
        end
    end

    // The slots used in one cycle become the most recent, keeping their own order.
    always_ff @(posedge track_clk) begin
        if (rst) begin
            older_q <= '0;
        end else begin
            for (int slot = 0; slot < 16; slot++)
                for (int other = slot + 1; other < 16; other++)
                    if (use_all[slot] != use_all[other])
                        older_q[slot][other] <= use_all[other];
        end
    end

endmodule
