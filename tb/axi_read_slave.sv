// AXI4 read slave memory model with programmable gaps, latency and error beats
`timescale 1ns/1ps

module axi_read_slave #(
    parameter int BEATS = 'h210000,
    parameter int MAX_ERRORS = 4096
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         judge,

    input  logic         arvalid,
    output logic         arready,
    input  logic [39:0]  araddr,
    input  logic [7:0]   arlen,

    output logic         rvalid,
    input  logic         rready,
    output logic [127:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast
);

    // Two images, so that a run can switch volumes between frames without reloading
    logic [127:0] image0 [BEATS];
    logic [127:0] image1 [BEATS];
    logic         error0 [BEATS];
    logic         error1 [BEATS];
    int           active_image;
    int           next_image;
    bit           trace;

    // Knobs, set by the bench
    int          ar_gap_percent;
    int          r_gap_percent;
    int          latency_min;
    int          latency_max;
    int          last_delay;
    bit          one_burst;
    logic [39:0] volume_base;
    logic [39:0] pyramid_base;

    // Observed traffic
    int failures;
    int brick_requests;
    int brick_outstanding;
    int brick_peak;
    logic [39:0] brick_log [$];
    int pyramid_starts;
    int fine_requests;
    int coarse_done;
    int error_beats;
    int last_beats;
    int next_fine;
    longint cycle;

    typedef struct packed {
        logic [39:0] addr;
        logic [7:0]  len;
        logic        brick;
        logic        coarse;
        longint      due;
    } request_t;

    request_t queue [$];
    int       beat;
    bit       last_held;
    longint   last_due;

    logic        pending_ar;
    logic [39:0] pending_addr;
    logic [7:0]  pending_len;

    initial begin
        arready = 1'b0;
        rvalid = 1'b0;
        rdata = '0;
        rresp = '0;
        rlast = 1'b0;
        active_image = 0;
        next_image = -1;
        trace = $test$plusargs("axi_trace");
        ar_gap_percent = 0;
        r_gap_percent = 0;
        latency_min = 4;
        latency_max = 4;
        last_delay = 0;
        one_burst = 1'b0;
        volume_base = '0;
        pyramid_base = 40'h00_0200_0000;
        failures = 0;
        brick_requests = 0;
        brick_outstanding = 0;
        brick_peak = 0;
        pyramid_starts = 0;
        fine_requests = 0;
        coarse_done = 0;
        error_beats = 0;
        last_beats = 0;
        next_fine = -1;
        cycle = 0;
        beat = 0;
        last_held = 1'b0;
        last_due = 0;
        pending_ar = 1'b0;
        pending_addr = '0;
        pending_len = '0;
    end

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL axi: %s (at %0t)", message, $time);
    endfunction

    // Image loading
    task automatic load_image(input int index, input string directory, input bit with_errors);
        logic [31:0] error_list [MAX_ERRORS];
        int          count;
        bit          terminated;
        bit          any_data;

        for (int i = 0; i < BEATS; i++) begin
            if (index == 0) begin
                image0[i] = '0;
                error0[i] = 1'b0;
            end else begin
                image1[i] = '0;
                error1[i] = 1'b0;
            end
        end
        if (index == 0)
            $readmemh({directory, "/memory.hex"}, image0);
        else
            $readmemh({directory, "/memory.hex"}, image1);

        // A missing file only warns in the simulator, so an empty image is an error
        any_data = 1'b0;
        for (int i = 0; i < BEATS && !any_data; i++)
            any_data = (index == 0) ? (image0[i] != '0) : (image1[i] != '0);
        if (!any_data)
            fail($sformatf("%s/memory.hex is missing or empty", directory));

        if (with_errors) begin
            for (int i = 0; i < MAX_ERRORS; i++)
                error_list[i] = '0;
            $readmemh({directory, "/errors.hex"}, error_list);
            terminated = 1'b0;
            count = 0;
            for (int i = 0; i < MAX_ERRORS && !terminated; i++) begin
                if (error_list[i] == 32'hFFFF_FFFF) begin
                    terminated = 1'b1;
                end else if (error_list[i] >= BEATS) begin
                    fail($sformatf("errors.hex beat %h lies outside the memory", error_list[i]));
                end else begin
                    count++;
                    if (index == 0)
                        error0[error_list[i]] = 1'b1;
                    else
                        error1[error_list[i]] = 1'b1;
                end
            end
            if (!terminated || count == 0)
                fail($sformatf("%s/errors.hex is missing, empty or unterminated", directory));
        end
    endtask

    function automatic logic [127:0] read_beat(input int index);
        return (active_image == 0) ? image0[index] : image1[index];
    endfunction

    function automatic logic read_error(input int index);
        return (active_image == 0) ? error0[index] : error1[index];
    endfunction

    // Request checks
    function automatic void accept_request(input logic [39:0] addr, input logic [7:0] len);
        request_t    request;
        logic [39:0] fine_offset;
        logic [39:0] end_byte;

        request.addr = addr;
        request.len = len;
        request.brick = 1'b0;
        request.coarse = 1'b0;
        request.due = cycle + longint'($urandom_range(latency_max, latency_min));

        if (addr[9:0] != '0)
            fail($sformatf("ARADDR %h is not 1 KiB aligned", addr));
        end_byte = addr + 40'((int'(len) + 1) * 16);
        if (end_byte > 40'(BEATS) * 16)
            fail($sformatf("burst at %h, ARLEN %0d, runs past the memory", addr, len));

        fine_offset = addr - pyramid_base;
        if (len == 8'd1) begin
            if (addr != pyramid_base + 40'd16384)
                fail($sformatf("ARLEN 1 at %h, the coarse level is at %h", addr, pyramid_base + 40'd16384));
            else if (next_fine != 16)
                fail($sformatf("coarse burst after %0d fine bursts", next_fine < 0 ? 0 : next_fine));
            request.coarse = 1'b1;
            next_fine = -1;
        end else if (len != 8'd63) begin
            fail($sformatf("ARLEN %0d at %h, only 63 and 1 are issued", len, addr));
        end else if (addr >= pyramid_base && fine_offset < 40'd16384) begin
            fine_requests++;
            if (fine_offset[13:10] == 4'd0) begin
                pyramid_starts++;
                if (next_image >= 0) begin
                    active_image = next_image;
                    next_image = -1;
                end
                if (brick_outstanding != 0)
                    fail($sformatf("pyramid load started with %0d brick fills outstanding", brick_outstanding));
                next_fine = 1;
            end else if (next_fine != int'(fine_offset[13:10])) begin
                fail($sformatf("fine pyramid burst %0d out of order", fine_offset[13:10]));
                next_fine = -1;
            end else begin
                next_fine++;
            end
        end else if (addr >= volume_base && addr - volume_base < 40'h200_0000) begin
            request.brick = 1'b1;
            brick_requests++;
            brick_outstanding++;
            if (brick_outstanding > brick_peak)
                brick_peak = brick_outstanding;
            brick_log.push_back(addr);
            if (next_fine >= 0)
                fail($sformatf("brick fill at %h during a pyramid load", addr));
        end else begin
            fail($sformatf("ARADDR %h lies in neither the volume nor the pyramid", addr));
        end
        queue.push_back(request);
        if (queue.size() > 4)
            fail($sformatf("%0d bursts outstanding", queue.size()));
    endfunction

    // Channel behaviour. Outputs change 0.1 ns after the edge, clear of the gated flops.
    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            queue.delete();
            beat = 0;
            last_held = 1'b0;
            brick_outstanding = 0;
            next_fine = -1;
            pending_ar = 1'b0;
            arready <= #0.1 1'b0;
            rvalid <= #0.1 1'b0;
            rlast <= #0.1 1'b0;
            rresp <= #0.1 '0;
        end else begin

            // AR handshake and stability
            if (judge && pending_ar && (!arvalid || araddr != pending_addr || arlen != pending_len))
                fail("ARVALID dropped or ARADDR/ARLEN changed before ARREADY");
            pending_ar = arvalid && !arready;
            pending_addr = araddr;
            pending_len = arlen;
            if (arvalid && arready && judge) begin
                if (trace)
                    $display("AR %h len %0d at %0t", araddr, arlen, $time);
                accept_request(araddr, arlen);
            end

            // R handshake
            if (rvalid && rready) begin
                beat++;
                if (beat == int'(queue[0].len) + 1) begin
                    if (queue[0].brick)
                        brick_outstanding--;
                    if (queue[0].coarse)
                        coarse_done++;
                    void'(queue.pop_front());
                    beat = 0;
                    last_held = 1'b0;
                end
            end

            // With one_burst set, an address waits at ARVALID until the last beat of the
            // burst before it has been taken, as a NoC port without read buffers does
            arready <= #0.1 (queue.size() < (one_burst ? 1 : 6)) && ($urandom_range(99) >= ar_gap_percent);

            // Next beat, held while the master stalls. The last beat of a brick fill waits
            // another last_delay cycles once it is due.
            if (!(rvalid && !rready)) begin
                if (queue.size() > 0 && queue[0].brick && beat == int'(queue[0].len) && !last_held &&
                    queue[0].due <= cycle) begin
                    last_held = 1'b1;
                    last_due = cycle + longint'(last_delay);
                    last_beats++;
                end
                if (queue.size() > 0 && queue[0].due <= cycle && !(last_held && cycle < last_due) &&
                    $urandom_range(99) >= r_gap_percent) begin
                    int index;
                    index = int'(queue[0].addr >> 4) + beat;
                    rvalid <= #0.1 1'b1;
                    rdata <= #0.1 read_beat(index);
                    rresp <= #0.1 read_error(index) ? 2'b10 : 2'b00;
                    rlast <= #0.1 (beat == int'(queue[0].len));
                    if (read_error(index))
                        error_beats++;
                end else begin
                    rvalid <= #0.1 1'b0;
                    rlast <= #0.1 1'b0;
                end
            end
        end
    end

endmodule
