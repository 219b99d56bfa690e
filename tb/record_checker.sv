// Hit port consumer that matches every record against the expected record of its pixel
`timescale 1ns/1ps

module record_checker (
    input  logic        clk,
    input  logic        judge,
    input  logic        core_span,

    input  logic        hit_valid,
    output logic        hit_ready,
    input  logic [95:0] hit_data
);

    localparam byte UNSENT = 0;
    localparam byte OUTSTANDING = 1;
    localparam byte DONE = 2;
    localparam byte DROPPED = 3;

    logic [95:0] expected [int];
    byte         state [int];

    // hit_ready patterns: 0 always high, 1 random, 2 long stretches low, 3 held low
    int ready_mode;
    int ready_percent;
    int stretch_low;
    int stretch_high;
    int stretch_count;

    int outstanding;
    int received;
    int dropped;
    int failures;
    int mismatches;
    int status_count [4];

    logic        held;
    logic [95:0] held_data;

    initial begin
        hit_ready = 1'b0;
        ready_mode = 0;
        ready_percent = 0;
        stretch_low = 0;
        stretch_high = 0;
        stretch_count = 0;
        outstanding = 0;
        received = 0;
        dropped = 0;
        failures = 0;
        mismatches = 0;
        held = 1'b0;
        held_data = '0;
        for (int i = 0; i < 4; i++)
            status_count[i] = 0;
    end

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL record: %s (at %0t)", message, $time);
    endfunction

    function automatic string fields(input logic [95:0] record);
        return $sformatf("pixel %0d status %0d t %h grad %h %h %h weight %0d", record[22:0], record[24:23],
                         record[43:25], record[59:44], record[75:60], record[91:76], record[95:92]);
    endfunction

    // Table upkeep
    function automatic void clear();
        if (outstanding != 0)
            fail($sformatf("table cleared with %0d rays outstanding", outstanding));
        expected.delete();
        state.delete();
        outstanding = 0;
    endfunction

    function automatic void expect_record(input logic [95:0] record);
        int pixel;
        pixel = int'(record[22:0]);
        if (state.exists(pixel) && state[pixel] == OUTSTANDING)
            fail($sformatf("pixel %0d sent again while outstanding", pixel));
        expected[pixel] = record;
        state[pixel] = UNSENT;
    endfunction

    function automatic void accepted(input int pixel);
        if (!state.exists(pixel)) begin
            fail($sformatf("accepted pixel %0d that the bench never sent", pixel));
        end else if (state[pixel] == OUTSTANDING || state[pixel] == DONE) begin
            fail($sformatf("pixel %0d accepted twice", pixel));
        end else begin
            state[pixel] = OUTSTANDING;
            outstanding++;
        end
    endfunction

    // A core reset drops every ray that has not given its record
    function automatic void drop_outstanding();
        foreach (state[pixel]) begin
            if (state[pixel] == OUTSTANDING) begin
                state[pixel] = DROPPED;
                dropped++;
            end
        end
        outstanding = 0;
    endfunction

    function automatic string outstanding_pixels();
        string text;
        int    count;
        text = "";
        count = 0;
        foreach (state[pixel]) begin
            if (state[pixel] == OUTSTANDING && count < 8) begin
                text = {text, $sformatf(" %0d", pixel)};
                count++;
            end
        end
        return text;
    endfunction

    function automatic bit is_dropped(input int pixel);
        return state.exists(pixel) && state[pixel] == DROPPED;
    endfunction

    // Records. hit_ready changes 0.1 ns after the edge, clear of the gated flops.
    always @(posedge clk) begin
        if (judge && hit_valid && hit_ready) begin
            int pixel;
            pixel = int'(hit_data[22:0]);
            if (!state.exists(pixel)) begin
                fail($sformatf("record for unknown pixel: %s", fields(hit_data)));
            end else if (state[pixel] == DONE) begin
                fail($sformatf("second record: %s", fields(hit_data)));
            end else if (state[pixel] == DROPPED) begin
                fail($sformatf("record for a ray dropped by the core reset: %s", fields(hit_data)));
            end else if (state[pixel] == UNSENT) begin
                fail($sformatf("record for a ray never accepted: %s", fields(hit_data)));
            end else begin
                if (hit_data != expected[pixel]) begin
                    mismatches++;
                    fail($sformatf("record %s, expected %s", fields(hit_data), fields(expected[pixel])));
                end
                state[pixel] = DONE;
                outstanding--;
                received++;
                status_count[hit_data[24:23]]++;
            end
        end

        // A record on offer stays until taken, except across a core reset
        if (judge && held && !core_span && (!hit_valid || hit_data != held_data))
            fail("hit_valid dropped or hit_data changed before hit_ready");
        held = hit_valid && !hit_ready;
        held_data = hit_data;

        case (ready_mode)
            0: hit_ready <= #0.1 1'b1;
            1: hit_ready <= #0.1 ($urandom_range(99) >= ready_percent);
            2: begin
                stretch_count++;
                if (stretch_count >= stretch_low + stretch_high)
                    stretch_count = 0;
                hit_ready <= #0.1 (stretch_count >= stretch_low);
            end
            default: hit_ready <= #0.1 1'b0;
        endcase
    end

endmodule
