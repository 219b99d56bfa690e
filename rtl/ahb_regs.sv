// Fabric-side AHB-Lite register file, command request and snapshot copy.
// Writes land in software registers, each behind a clock gate opened by its own write.
// A CTRL write with no command pending copies the registers into the shadow copy that the
// core captures later, and raises req. The counters arrive as a snapshot held by the core
// and are copied here once its acknowledge has been synchronized.
module ahb_regs (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         ahb_hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,

    input  logic         ack_sync,
    input  logic         snap_ack_sync,
    input  logic         frame_valid_sync,
    input  logic         rays_sync,
    input  logic         fill_error_sync,
    input  logic         core_reset_sync,
    input  logic [191:0] snapshot,

    output logic         req,
    output logic         snap_req,
    output logic         shadow_frame_start,
    output logic [39:10] shadow_volume_base,
    output logic [39:10] shadow_pyramid_base,
    output logic [15:0]  shadow_min_step,
    output logic [15:0]  shadow_step_scale,
    output logic [255:0] shadow_fine_skip,
    output logic [255:0] shadow_coarse_skip
);

    localparam logic [9:0] CTRL = 10'h000;
    localparam logic [9:0] STATUS = 10'h001;
    localparam logic [9:0] VOLUME_BASE_LO = 10'h002;
    localparam logic [9:0] VOLUME_BASE_HI = 10'h003;
    localparam logic [9:0] PYRAMID_BASE_LO = 10'h004;
    localparam logic [9:0] PYRAMID_BASE_HI = 10'h005;
    localparam logic [9:0] MIN_STEP = 10'h006;
    localparam logic [9:0] STEP_SCALE = 10'h007;
    localparam logic [9:0] SNAPSHOT = 10'h008;
    localparam logic [9:0] FINE_SKIP = 10'h010;
    localparam logic [9:0] COARSE_SKIP = 10'h020;
    localparam logic [9:0] PERF = 10'h040;

    // address phase, free running
    logic       phase_valid;
    logic       phase_write;
    logic       phase_size_ok;
    logic [9:0] phase_addr;
    logic       error_first;
    logic       error_second;

    assign error_first = phase_valid & ~phase_size_ok;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase_valid <= 1'b0;
            phase_write <= 1'b0;
            phase_size_ok <= 1'b0;
            phase_addr <= '0;
            // An ERROR response begun at the edge that enters reset still gets its second
            // cycle: the reset drops the transfer, not the response.
            error_second <= error_first;
        end else begin
            if (ahb_hready) begin
                phase_valid <= ahb_hsel & ahb_htrans[1];
                phase_write <= ahb_hwrite;
                phase_size_ok <= (ahb_hsize == 3'd2);
                phase_addr <= ahb_haddr[11:2];
            end else if (error_first) begin
                phase_valid <= 1'b0;
            end
            error_second <= error_first;
        end
    end

    assign ahb_hreadyout = ~error_first;
    assign ahb_hresp = error_first | error_second;

    // write decode
    logic write;
    logic write_volume_lo;
    logic write_volume_hi;
    logic write_pyramid_lo;
    logic write_pyramid_hi;
    logic write_min_step;
    logic write_step_scale;

    assign write = phase_valid & phase_write & phase_size_ok & ~rst;
    assign write_volume_lo = write & (phase_addr == VOLUME_BASE_LO);
    assign write_volume_hi = write & (phase_addr == VOLUME_BASE_HI);
    assign write_pyramid_lo = write & (phase_addr == PYRAMID_BASE_LO);
    assign write_pyramid_hi = write & (phase_addr == PYRAMID_BASE_HI);
    assign write_min_step = write & (phase_addr == MIN_STEP);
    assign write_step_scale = write & (phase_addr == STEP_SCALE);

    // software registers
    // Every register below loads on each edge of its own gated clock, whose enable is
    // exactly its write or the reset.
    logic [31:10] volume_base_lo;
    logic [39:32] volume_base_hi;
    logic [31:10] pyramid_base_lo;
    logic [39:32] pyramid_base_hi;
    logic [15:0]  min_step;
    logic [15:0]  step_scale;
    logic [255:0] fine_skip;
    logic [255:0] coarse_skip;
    logic         clk_volume_lo;
    logic         clk_volume_hi;
    logic         clk_pyramid_lo;
    logic         clk_pyramid_hi;
    logic         clk_min_step;
    logic         clk_step_scale;

    clock_gate u_volume_lo_gate (
        .clk        (clk),
        .enable     (write_volume_lo | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_volume_lo)
    );

    clock_gate u_volume_hi_gate (
        .clk        (clk),
        .enable     (write_volume_hi | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_volume_hi)
    );

    clock_gate u_pyramid_lo_gate (
        .clk        (clk),
        .enable     (write_pyramid_lo | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_pyramid_lo)
    );

    clock_gate u_pyramid_hi_gate (
        .clk        (clk),
        .enable     (write_pyramid_hi | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_pyramid_hi)
    );

    clock_gate u_min_step_gate (
        .clk        (clk),
        .enable     (write_min_step | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_min_step)
    );

    clock_gate u_step_scale_gate (
        .clk        (clk),
        .enable     (write_step_scale | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_step_scale)
    );

    always_ff @(posedge clk_volume_lo) begin
        volume_base_lo <= rst ? '0 : ahb_hwdata[31:10];
    end

    always_ff @(posedge clk_volume_hi) begin
        volume_base_hi <= rst ? '0 : ahb_hwdata[7:0];
    end

    always_ff @(posedge clk_pyramid_lo) begin
        pyramid_base_lo <= rst ? '0 : ahb_hwdata[31:10];
    end

    always_ff @(posedge clk_pyramid_hi) begin
        pyramid_base_hi <= rst ? '0 : ahb_hwdata[7:0];
    end

    always_ff @(posedge clk_min_step) begin
        min_step <= rst ? 16'h0040 : ahb_hwdata[15:0];
    end

    always_ff @(posedge clk_step_scale) begin
        step_scale <= rst ? 16'h1000 : ahb_hwdata[15:0];
    end

    for (genvar i = 0; i < 16; i++) begin : g_skip
        logic        write_fine;
        logic        write_coarse;
        logic        clk_fine;
        logic        clk_coarse;
        logic [15:0] fine_entry;
        logic [15:0] coarse_entry;

        assign write_fine = write & (phase_addr == FINE_SKIP + 10'(i));
        assign write_coarse = write & (phase_addr == COARSE_SKIP + 10'(i));

        clock_gate u_fine_gate (
            .clk        (clk),
            .enable     (write_fine | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_fine)
        );

        clock_gate u_coarse_gate (
            .clk        (clk),
            .enable     (write_coarse | rst),
            .test_enable(scan_en),
            .gated_clk  (clk_coarse)
        );

        always_ff @(posedge clk_fine) begin
            fine_entry <= rst ? '0 : ahb_hwdata[15:0];
        end

        always_ff @(posedge clk_coarse) begin
            coarse_entry <= rst ? '0 : ahb_hwdata[15:0];
        end

        assign fine_skip[16*i+:16] = fine_entry;
        assign coarse_skip[16*i+:16] = coarse_entry;
    end

    // command request
    logic pending;
    logic issue;

    assign pending = req | ack_sync;
    assign issue = write & (phase_addr == CTRL) & ~pending & (ahb_hwdata[0] | ahb_hwdata[1]);

    always_ff @(posedge clk) begin
        if (rst) begin
            req <= 1'b0;
        end else if (issue) begin
            req <= 1'b1;
        end else if (ack_sync) begin
            req <= 1'b0;
        end
    end

    // shadow copy
    // Its gate opens only on issue, never on reset, so a fabric reset leaves the values
    // the core may be capturing intact.
    logic clk_shadow;

    clock_gate u_shadow_gate (
        .clk        (clk),
        .enable     (issue),
        .test_enable(scan_en),
        .gated_clk  (clk_shadow)
    );

    always_ff @(posedge clk_shadow) begin
        shadow_frame_start <= ahb_hwdata[0];
        shadow_volume_base <= {volume_base_hi, volume_base_lo};
        shadow_pyramid_base <= {pyramid_base_hi, pyramid_base_lo};
        shadow_min_step <= min_step;
        shadow_step_scale <= step_scale;
        shadow_fine_skip <= fine_skip;
        shadow_coarse_skip <= coarse_skip;
    end

    // counter snapshot
    logic         snap_pending;
    logic         snap_issue;
    logic         snap_copy;
    logic         clk_perf;
    logic [191:0] perf;

    assign snap_pending = snap_req | snap_ack_sync;
    assign snap_issue = write & (phase_addr == SNAPSHOT) & ~snap_pending;
    assign snap_copy = snap_req & snap_ack_sync & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            snap_req <= 1'b0;
        end else if (snap_issue) begin
            snap_req <= 1'b1;
        end else if (snap_ack_sync) begin
            snap_req <= 1'b0;
        end
    end

    clock_gate u_perf_gate (
        .clk        (clk),
        .enable     (snap_copy | rst),
        .test_enable(scan_en),
        .gated_clk  (clk_perf)
    );

    always_ff @(posedge clk_perf) begin
        perf <= rst ? '0 : snapshot;
    end

    // read data
    logic [5:0] status;

    assign status = {snap_pending, core_reset_sync, fill_error_sync, rays_sync, frame_valid_sync, pending};

    always_comb begin
        ahb_hrdata = '0;
        if (phase_valid & ~phase_write & phase_size_ok) begin
            case (phase_addr)
                STATUS: ahb_hrdata = {26'd0, status};
                VOLUME_BASE_LO: ahb_hrdata = {volume_base_lo, 10'd0};
                VOLUME_BASE_HI: ahb_hrdata = {24'd0, volume_base_hi};
                PYRAMID_BASE_LO: ahb_hrdata = {pyramid_base_lo, 10'd0};
                PYRAMID_BASE_HI: ahb_hrdata = {24'd0, pyramid_base_hi};
                MIN_STEP: ahb_hrdata = {16'd0, min_step};
                STEP_SCALE: ahb_hrdata = {16'd0, step_scale};
                default: begin
                    if (phase_addr[9:4] == FINE_SKIP[9:4]) begin
                        ahb_hrdata = {16'd0, fine_skip[16*phase_addr[3:0]+:16]};
                    end else if (phase_addr[9:4] == COARSE_SKIP[9:4]) begin
                        ahb_hrdata = {16'd0, coarse_skip[16*phase_addr[3:0]+:16]};
                    end else if (phase_addr[9:3] == PERF[9:3] & phase_addr[2:0] < 3'd6) begin
                        ahb_hrdata = perf[32*phase_addr[2:0]+:32];
                    end
                end
            endcase
        end
    end

endmodule
