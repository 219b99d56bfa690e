// AXI4 read master for brick fills and the per-frame pyramid load. Every request waits in
// a four-entry burst queue, which the address channel reads in order and the returning
// beats retire from its head, so a request is refused only with four bursts outstanding.
// Beats are registered at the port and gathered into a four-entry word buffer, four beats
// to one word for all eight banks and two to one pyramid word. R is back-pressured once
// three entries hold finished words.
module fill_unit (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    output logic         axi_arvalid,
    input  logic         axi_arready,
    output logic [39:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    input  logic [127:0] axi_rdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic         fill_req_valid,
    output logic         fill_req_ready,
    input  logic [14:0]  fill_req_brick,
    input  logic [3:0]   fill_req_slot,

    output logic         fill_wr_valid,
    input  logic         fill_wr_ready,
    output logic [3:0]   fill_wr_slot,
    output logic [3:0]   fill_wr_word,
    output logic [511:0] fill_wr_data,
    output logic         fill_wr_last,
    output logic         fill_wr_error,

    output logic         pyr_wr_valid,
    output logic         pyr_wr_macro,
    output logic [7:0]   pyr_wr_addr,
    output logic [255:0] pyr_wr_data,
    output logic         coarse_wr_valid,
    output logic [255:0] coarse_wr_data,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [39:0]  cfg_volume_base,
    input  logic [39:0]  cfg_pyramid_base,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         pyr_load_start,
    output logic         pyr_load_done,
    output logic         fill_idle,
    output logic         error_event,
    output logic         perf_fill
);

    localparam logic [1:0] BRICK = 2'd0;
    localparam logic [1:0] FINE = 2'd1;
    localparam logic [1:0] COARSE = 2'd2;

    // unit clock for the request path
    logic clk_unit;
    logic unit_enable;
    logic requests_idle;
    logic buffer_empty;

    assign unit_enable = rst | fill_req_valid | pyr_load_start | ~fill_idle;

    clock_gate u_unit_gate (
        .clk        (clk),
        .enable     (unit_enable),
        .test_enable(scan_en),
        .gated_clk  (clk_unit)
    );

    assert property (@(posedge clk) rst |-> u_unit_gate.enable);

    // burst queue and request issue
    logic [1:0]  queue_kind [4];
    logic [3:0]  queue_id [4];
    logic [14:0] queue_index [4];
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [2:0]  queue_count;
    logic [1:0]  issue_ptr;
    logic [2:0]  issue_count;
    logic        issue_valid;
    logic        issue_load;
    logic        issue_pyramid;
    logic        issue_coarse;
    logic [14:0] issue_index;
    logic        pyr_active;
    logic [4:0]  pyr_next;
    logic        accept_brick;
    logic        accept_pyramid;
    logic        push;
    logic        burst_done;
    logic [1:0]  push_kind;
    logic [3:0]  push_id;
    logic        request_free;

    // A request is refused only with the queue full, never while an address waits, because
    // the token holder's reserved fill place must always be accepted.
    assign request_free = (queue_count != 3'd4);
    assign fill_req_ready = request_free & ~pyr_active & ~rst;
    assign accept_brick = fill_req_valid & fill_req_ready;
    assign accept_pyramid = request_free & pyr_active & (pyr_next <= 5'd16) & ~rst;
    assign push = accept_brick | accept_pyramid;
    assign push_kind = accept_brick ? BRICK : (pyr_next[4] ? COARSE : FINE);
    assign push_id = accept_brick ? fill_req_slot : pyr_next[3:0];

    // Both counts are formed ahead of the late burst end, which only picks one.
    logic [2:0] count_pushed;
    logic [2:0] count_retired;
    logic [2:0] queue_count_next;

    assign count_pushed = queue_count + {2'd0, push};
    assign count_retired = count_pushed - 3'd1;
    assign queue_count_next = burst_done ? count_retired : count_pushed;

    logic pyr_active_next;

    always_comb begin
        pyr_active_next = pyr_active;
        if (pyr_load_start) begin
            pyr_active_next = 1'b1;
        end else if (pyr_load_done) begin
            pyr_active_next = 1'b0;
        end
    end

    always_ff @(posedge clk_unit) begin
        if (push) begin
            queue_kind[queue_tail] <= push_kind;
            queue_id[queue_tail] <= push_id;
            queue_index[queue_tail] <= accept_brick ? fill_req_brick : {10'd0, pyr_next};
        end
    end

    // The entries from issue_ptr on have not been presented on AR yet. The oldest of them
    // loads the address register once it is empty, so axi_arready only clears axi_arvalid.
    assign issue_valid = (issue_count != 3'd0);
    assign issue_load = issue_valid & ~axi_arvalid;
    assign issue_pyramid = (queue_kind[issue_ptr] != BRICK);
    assign issue_coarse = (queue_kind[issue_ptr] == COARSE);
    assign issue_index = queue_index[issue_ptr];

    always_ff @(posedge clk_unit) begin
        if (rst) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
            issue_ptr <= '0;
            issue_count <= '0;
            pyr_active <= 1'b0;
            pyr_next <= '0;
            requests_idle <= 1'b1;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (burst_done) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count_next;
            pyr_active <= pyr_active_next;
            requests_idle <= (queue_count_next == 3'd0) & ~pyr_active_next;

            if (issue_load) begin
                issue_ptr <= issue_ptr + 2'd1;
            end
            issue_count <= issue_count + {2'd0, push} - {2'd0, issue_load};

            if (pyr_load_start) begin
                pyr_next <= '0;
            end else if (~pyr_load_done & accept_pyramid) begin
                pyr_next <= pyr_next + 5'd1;
            end
        end
    end

    // read address
    // The base add starts from the queue entry, a cycle after the request, so that the
    // allocator's brick index does not run straight into a 30-bit adder.
    logic [39:10] issue_base;

    assign issue_base = issue_pyramid ? cfg_pyramid_base[39:10] : cfg_volume_base[39:10];

    always_ff @(posedge clk_unit) begin
        if (rst) begin
            axi_arvalid <= 1'b0;
        end else if (issue_load) begin
            axi_arvalid <= 1'b1;
            axi_araddr <= {issue_base + {15'd0, issue_index}, 10'd0};
            axi_arlen <= issue_coarse ? 8'd1 : 8'd63;
        end else if (axi_arready) begin
            axi_arvalid <= 1'b0;
        end
    end

    // R channel register
    // Every beat is registered at the port and written into the buffer a cycle later.
    logic         clk_beat;
    logic         beat_valid;
    logic [127:0] beat_data;
    logic         beat_resp_error;

    clock_gate u_beat_gate (
        .clk        (clk),
        .enable     ((axi_rvalid & axi_rready) | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_beat)
    );

    assert property (@(posedge clk) rst |-> u_beat_gate.enable);

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= axi_rvalid & axi_rready;
        end
    end

    always_ff @(posedge clk_beat) begin
        beat_data <= axi_rdata;
        beat_resp_error <= axi_rresp[1];
    end

    // beat intake
    logic [1:0] head_kind;
    logic [3:0] head_id;
    logic [5:0] beat;
    logic       beat_take;
    logic       beat_error;
    logic       burst_error;
    logic       beat_last;
    logic       word_done;
    logic [1:0] lane_index;

    assign head_kind = queue_kind[queue_head];
    assign head_id = queue_id[queue_head];
    assign beat_take = beat_valid;
    assign beat_error = beat_resp_error;
    assign beat_last = (head_kind == COARSE) ? (beat[0] == 1'b1) : (beat == 6'd63);
    assign burst_done = beat_take & beat_last;
    assign word_done = beat_take & ((head_kind == BRICK) ? (beat[1:0] == 2'd3) : beat[0]);
    assign lane_index = (head_kind == BRICK) ? beat[1:0] : {1'b0, beat[0]};

    always_ff @(posedge clk_unit) begin
        if (rst) begin
            beat <= '0;
            burst_error <= 1'b0;
        end else if (beat_take) begin
            beat <= beat_last ? 6'd0 : beat + 6'd1;
            burst_error <= ~beat_last & (burst_error | beat_error);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            error_event <= 1'b0;
            perf_fill <= 1'b0;
        end else begin
            error_event <= beat_take & beat_error;
            perf_fill <= accept_brick;
        end
    end

    // word buffer
    logic [1:0]        write_entry;
    logic [1:0]        read_entry;
    logic [2:0]        word_count;
    logic              pop;
    logic              beat_zero;
    logic [3:0][511:0] entry_data;
    logic [3:0][3:0]   entry_zero;
    logic [3:0][12:0]  entry_info;
    logic [12:0]       word_info;

    // An error beat of a pyramid burst stands for code 0 everywhere it covers. The lane keeps
    // the raw beat and a zero flag, and the buffer head clears the lane, because a mask on
    // the response ahead of all 2,048 lane flops missed timing after placement.
    assign beat_zero = beat_error & (head_kind != BRICK);
    assign word_info = {
        head_kind,
        head_id,
        (head_kind == BRICK) ? {1'b0, beat[5:2]} : beat[5:1],
        beat_last,
        beat_last & (burst_error | beat_error)
    };

    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic        clk_info;
        logic [12:0] info;

        clock_gate u_info_gate (
            .clk        (clk),
            .enable     ((word_done & (write_entry == 2'(e))) | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_info)
        );

        assert property (@(posedge clk) rst |-> u_info_gate.enable);

        always_ff @(posedge clk_info) begin
            info <= word_info;
        end

        assign entry_info[e] = info;

        for (genvar l = 0; l < 4; l++) begin : g_lane
            logic         clk_lane;
            logic [127:0] lane;
            logic         lane_zero;

            clock_gate u_lane_gate (
                .clk        (clk),
                .enable     ((beat_take & (write_entry == 2'(e)) & (lane_index == 2'(l))) | rst),
                .test_enable(scan_en),
                .gated_clk  (clk_lane)
            );

            assert property (@(posedge clk) rst |-> u_lane_gate.enable);

            // The gate is the load enable.
            always_ff @(posedge clk_lane) begin
                lane <= beat_data;
                lane_zero <= beat_zero;
            end

            assign entry_data[e][128*l+:128] = lane;
            assign entry_zero[e][l] = lane_zero;
        end
    end

    // word count
    // The late beat and pop strobes only select among counts formed from the flops.
    // R is held off one word early. A beat accepted in the cycle before rready falls is
    // still in the port register and may finish a word, and the beat after it then needs
    // an entry of its own.
    logic [2:0] word_count_next;
    logic [2:0] word_count_up;
    logic [2:0] word_count_down;
    logic [1:0] read_entry_next;

    assign word_count_up = word_count + 3'd1;
    assign word_count_down = word_count - 3'd1;
    assign read_entry_next = pop ? read_entry + 2'd1 : read_entry;

    always_comb begin
        word_count_next = word_count;
        if (word_done & ~pop) begin
            word_count_next = word_count_up;
        end
        if (pop & ~word_done) begin
            word_count_next = word_count_down;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_entry <= '0;
            read_entry <= '0;
            word_count <= '0;
            buffer_empty <= 1'b1;
            axi_rready <= 1'b0;
        end else begin
            if (word_done) begin
                write_entry <= write_entry + 2'd1;
            end
            read_entry <= read_entry_next;
            word_count <= word_count_next;
            buffer_empty <= (word_count_next == 3'd0);
            axi_rready <= word_count_next < 3'd3;
        end
    end

    // buffer head
    logic         head_valid;
    logic [1:0]   out_kind;
    logic [3:0]   out_id;
    logic [4:0]   out_index;
    logic [511:0] out_data;

    assign head_valid = (word_count != 3'd0);
    assign {out_kind, out_id, out_index, fill_wr_last, fill_wr_error} = entry_info[read_entry];

    // head select with the zero flags folded in
    for (genvar l = 0; l < 4; l++) begin : g_head_lane
        logic [3:0] lane_pick;

        for (genvar e = 0; e < 4; e++) begin : g_pick
            assign lane_pick[e] = (read_entry == 2'(e)) & ~entry_zero[e][l];
        end

        for (genvar b = 0; b < 128; b++) begin : g_bit
            logic [3:0] column;

            for (genvar e = 0; e < 4; e++) begin : g_column
                assign column[e] = entry_data[e][128*l+b];
            end

            assign out_data[128*l+b] = |(column & lane_pick);
        end
    end

    // brick word at the head
    // The loop's issue and several of its clock gates wait on fill_wr_valid, so it comes from
    // a flop that loads the next head's count and kind, with the word being written in this
    // cycle standing in for its entry. It always equals head_valid & (out_kind == BRICK).
    logic       head_brick;
    logic [1:0] next_head_kind;

    assign next_head_kind = (word_done & (write_entry == read_entry_next))
                          ? head_kind
                          : entry_info[read_entry_next][12:11];

    always_ff @(posedge clk) begin
        if (rst) begin
            head_brick <= 1'b0;
        end else begin
            head_brick <= (word_count_next != 3'd0) & (next_head_kind == BRICK);
        end
    end

    assign fill_wr_valid = head_brick;
    assign fill_wr_slot = out_id;
    assign fill_wr_word = out_index[3:0];

    // Beat l holds lane l of every bank, with the parity-p voxel at bits 16p.
    for (genvar p = 0; p < 8; p++) begin : g_bank
        for (genvar l = 0; l < 4; l++) begin : g_bank_lane
            assign fill_wr_data[64*p+16*l+:16] = out_data[128*l+16*p+:16];
        end
    end

    assign pyr_wr_valid = head_valid & (out_kind == FINE);
    assign pyr_wr_macro = out_id[3];
    assign pyr_wr_addr = {out_id[2:0], out_index};
    assign pyr_wr_data = out_data[255:0];
    assign coarse_wr_valid = head_valid & (out_kind == COARSE);
    assign coarse_wr_data = out_data[255:0];

    assign pop = (fill_wr_valid & fill_wr_ready) | pyr_wr_valid | coarse_wr_valid;

    // status
    // Fill idle is the AND of two flops, one on each clock, that load the next state of the
    // counts and the pyramid flag. It equals both counts at zero with no pyramid load in
    // every cycle, and it reaches the root clock gate without the comparisons.
    assign fill_idle = requests_idle & buffer_empty;
    assign pyr_load_done = pyr_active & (pyr_next == 5'd17) & (queue_count == 3'd0) & (word_count == 3'd0);

endmodule
