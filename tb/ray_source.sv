// Ray producer for the raycaster bench, with random gaps on ray_valid
`timescale 1ns/1ps

module ray_source (
    input  logic         clk,
    input  logic         judge,
    input  logic         core_quiet,

    output logic         ray_valid,
    output logic [171:0] ray_data,
    input  logic         ray_ready
);

    logic [171:0] pending [$];
    int           gap_percent;
    bit           pause;
    int           accepted;
    int           failures;
    longint       last_accept_cycle;
    longint       cycle;

    initial begin
        ray_valid = 1'b0;
        ray_data = '0;
        gap_percent = 0;
        pause = 1'b0;
        accepted = 0;
        failures = 0;
        last_accept_cycle = 0;
        cycle = 0;
    end

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL ray: %s (at %0t)", message, $time);
    endfunction

    function automatic void push(input logic [171:0] ray);
        pending.push_back(ray);
    endfunction

    function automatic int remaining();
        return pending.size();
    endfunction

    // A presented ray stays on the port, unchanged, until it is taken. Inputs change
    // 0.1 ns after the edge, because flops behind the design's clock gates sample in a
    // later delta of the same edge.
    always @(posedge clk) begin
        cycle++;
        if (ray_valid && ray_ready) begin
            if (judge && core_quiet)
                fail($sformatf("ray %h accepted while the core is in reset", ray_data[171:149]));
            accepted++;
            last_accept_cycle = cycle;
            void'(pending.pop_front());
        end

        if (!ray_valid || ray_ready) begin
            if (pending.size() > 0 && !pause && $urandom_range(99) >= gap_percent) begin
                ray_valid <= #0.1 1'b1;
                ray_data <= #0.1 pending[0];
            end else begin
                ray_valid <= #0.1 1'b0;
            end
        end
    end

endmodule
