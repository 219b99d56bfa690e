// Self-checking top-level testbench of the raycaster
`timescale 1ns/1ps

module raycaster_tb;

    // Register map
    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] VOLUME_BASE_LO = 12'h008;
    localparam logic [11:0] VOLUME_BASE_HI = 12'h00C;
    localparam logic [11:0] PYRAMID_BASE_LO = 12'h010;
    localparam logic [11:0] PYRAMID_BASE_HI = 12'h014;
    localparam logic [11:0] MIN_STEP = 12'h018;
    localparam logic [11:0] STEP_SCALE = 12'h01C;
    localparam logic [11:0] SNAPSHOT = 12'h020;
    localparam logic [11:0] FINE_SKIP = 12'h040;
    localparam logic [11:0] COARSE_SKIP = 12'h080;
    localparam logic [11:0] PERF_SAMPLES = 12'h100;
    localparam logic [11:0] PERF_MISSES = 12'h104;
    localparam logic [11:0] PERF_FILLS = 12'h108;
    localparam logic [11:0] PERF_RAYS = 12'h10C;
    localparam logic [11:0] PERF_RECORDS = 12'h110;
    localparam logic [11:0] PERF_BUSY = 12'h114;

    localparam logic [31:0] PENDING = 32'h01;
    localparam logic [31:0] FRAME_VALID = 32'h02;
    localparam logic [31:0] IN_FLIGHT = 32'h04;
    localparam logic [31:0] FILL_ERROR = 32'h08;
    localparam logic [31:0] CORE_IN_RESET = 32'h10;
    localparam logic [31:0] SNAPSHOT_PENDING = 32'h20;

    localparam int MAX_RAYS = 4096;
    localparam int MAX_CONFIG = 256;

    // Clocks
    real  period_ns;
    logic clk_core;
    logic clk_fabric;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        clk_core = 1'b0;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // The fabric clock keeps an odd phase against the core clock, so no edges meet
    localparam realtime FABRIC_PERIOD = 2.0;

    initial begin
        clk_fabric = 1'b0;
        #0.37;
        forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
    end

    // Ports
    logic         rst_core_n;
    logic         rst_fabric_n;
    logic         judge;

    logic         ray_valid;
    logic         ray_ready;
    logic [171:0] ray_data;
    logic         hit_valid;
    logic         hit_ready;
    logic [95:0]  hit_data;

    logic         axi_arvalid;
    logic         axi_arready;
    logic [39:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [127:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;

    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;

    logic [16:0]  scan_out;

    // Reset windows
    logic core_quiet;
    logic core_span;
    logic fabric_quiet;

    raycaster dut (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .clk_fabric   (clk_fabric),
        .rst_fabric_n (rst_fabric_n),
        .ray_valid    (ray_valid),
        .ray_ready    (ray_ready),
        .ray_data     (ray_data),
        .hit_valid    (hit_valid),
        .hit_ready    (hit_ready),
        .hit_data     (hit_data),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (axi_arready),
        .axi_araddr   (axi_araddr),
        .axi_arlen    (axi_arlen),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp),
        .axi_rlast    (axi_rlast),
        .ahb_hsel     (ahb_hsel),
        .ahb_haddr    (ahb_haddr),
        .ahb_htrans   (ahb_htrans),
        .ahb_hwrite   (ahb_hwrite),
        .ahb_hsize    (ahb_hsize),
        .ahb_hwdata   (ahb_hwdata),
        .ahb_hready   (ahb_hreadyout),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hrdata   (ahb_hrdata),
        .ahb_hresp    (ahb_hresp),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (17'h0),
        .scan_out     (scan_out)
    );

    ray_source u_rays (
        .clk        (clk_core),
        .judge      (judge),
        .core_quiet (core_quiet),
        .ray_valid  (ray_valid),
        .ray_data   (ray_data),
        .ray_ready  (ray_ready)
    );

    record_checker u_records (
        .clk       (clk_core),
        .judge     (judge),
        .core_span (core_span),
        .hit_valid (hit_valid),
        .hit_ready (hit_ready),
        .hit_data  (hit_data)
    );

    // The NoC port is reset with the core, so no read survives a core reset
    axi_read_slave u_axi (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .judge   (judge),
        .arvalid (axi_arvalid),
        .arready (axi_arready),
        .araddr  (axi_araddr),
        .arlen   (axi_arlen),
        .rvalid  (axi_rvalid),
        .rready  (axi_rready),
        .rdata   (axi_rdata),
        .rresp   (axi_rresp),
        .rlast   (axi_rlast)
    );

    ahb_master u_ahb (
        .clk       (clk_fabric),
        .judge     (judge),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hreadyout (ahb_hreadyout),
        .hrdata    (ahb_hrdata),
        .hresp     (ahb_hresp)
    );

    // Bench state
    string  test;
    int     failures;
    longint core_cycle;
    longint fabric_cycle;
    int     core_low_edges;
    int     core_high_edges;
    int     fabric_low_edges;
    int     fabric_high_edges;

    // Intake closing: 0 open, 1 until a coarse load completes, 2 until no brick fill
    // is outstanding, 3 until the test opens it
    int     intake_rule;
    int     intake_target;
    string  intake_reason;

    initial begin
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        judge = 1'b0;
        failures = 0;
        core_cycle = 0;
        fabric_cycle = 0;
        core_low_edges = 0;
        core_high_edges = 0;
        fabric_low_edges = 0;
        fabric_high_edges = 0;
        core_quiet = 1'b0;
        core_span = 1'b1;
        fabric_quiet = 1'b0;
        intake_rule = 0;
        intake_target = 0;
        intake_reason = "";
    end

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL tb: %s (at %0t)", message, $time);
    endfunction

    // Windows are updated on falling edges, so checks on rising edges see settled flags.
    // The logic is certainly in reset from 6 edges after a pin falls to 3 edges after it rises.
    always @(negedge clk_core) begin
        if (!rst_core_n) begin
            core_low_edges++;
            core_high_edges = 0;
            core_quiet = (core_low_edges >= 6);
        end else begin
            core_high_edges++;
            core_low_edges = 0;
            core_quiet = core_quiet && (core_high_edges <= 3);
        end
        core_span = !rst_core_n || (core_high_edges <= 6);

        if (intake_rule == 1 && u_axi.coarse_done >= intake_target)
            intake_rule = 0;
        if (intake_rule == 2 && u_axi.brick_outstanding == 0)
            intake_rule = 0;
    end

    always @(negedge clk_fabric) begin
        if (!rst_fabric_n) begin
            fabric_low_edges++;
            fabric_high_edges = 0;
            fabric_quiet = (fabric_low_edges >= 6);
        end else begin
            fabric_high_edges++;
            fabric_low_edges = 0;
            fabric_quiet = fabric_quiet && (fabric_high_edges <= 3);
        end
    end

    // Port checks
    always @(posedge clk_core) begin
        core_cycle++;
        if (judge && core_quiet && (ray_ready || hit_valid || axi_arvalid || axi_rready))
            fail($sformatf("core in reset with ray_ready %b hit_valid %b axi_arvalid %b axi_rready %b",
                           ray_ready, hit_valid, axi_arvalid, axi_rready));
        if (judge && ray_valid && ray_ready) begin
            if (intake_rule != 0)
                fail($sformatf("ray %0d accepted %s", ray_data[171:149], intake_reason));
            u_records.accepted(int'(ray_data[171:149]));
        end
    end

    always @(posedge clk_fabric) begin
        fabric_cycle++;
        if (judge && fabric_quiet && (!ahb_hreadyout || ahb_hresp))
            fail("fabric in reset with HREADYOUT low or HRESP high");
    end

    // Cycle helpers
    task automatic core_wait(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic fabric_wait(input int cycles);
        repeat (cycles) @(posedge clk_fabric);
    endtask

    // Test cases
    logic [171:0] case_rays [2][MAX_RAYS];
    logic [95:0]  case_records [2][MAX_RAYS];
    logic [31:0]  case_config [2][MAX_CONFIG];
    int           ray_count [2];
    int           config_count [2];
    int           next_ray [2];
    string        case_name [2];
    logic [39:0]  case_volume_base [2];
    logic [39:0]  case_pyramid_base [2];

    task automatic load_case(input int slot, input string name, input bit with_errors);
        logic [171:0] ray_file [MAX_RAYS];
        logic [95:0]  record_file [MAX_RAYS];
        logic [31:0]  config_file [MAX_CONFIG];
        string        directory;
        int           records;
        logic [31:0]  base_words [4];

        directory = {"tests/cases/", name};
        case_name[slot] = name;
        for (int i = 0; i < MAX_RAYS; i++) begin
            ray_file[i] = '0;
            record_file[i] = '0;
        end
        for (int i = 0; i < MAX_CONFIG; i++)
            config_file[i] = '0;
        $readmemh({directory, "/rays.hex"}, ray_file);
        $readmemh({directory, "/expected.hex"}, record_file);
        $readmemh({directory, "/config.hex"}, config_file);

        // Files end with all ones, and a missing terminator means a missing or cut file
        ray_count[slot] = -1;
        for (int i = 0; i < MAX_RAYS && ray_count[slot] < 0; i++)
            if (ray_file[i] == {172{1'b1}})
                ray_count[slot] = i;
        records = -1;
        for (int i = 0; i < MAX_RAYS && records < 0; i++)
            if (record_file[i] == {96{1'b1}})
                records = i;
        config_count[slot] = -1;
        for (int i = 0; i + 1 < MAX_CONFIG && config_count[slot] < 0; i += 2)
            if (config_file[i] == 32'hFFFF_FFFF && config_file[i + 1] == 32'hFFFF_FFFF)
                config_count[slot] = i / 2;
        if (ray_count[slot] <= 0 || records != ray_count[slot] || config_count[slot] < 0) begin
            fail($sformatf("case %s: %0d rays, %0d records, %0d configuration pairs", name, ray_count[slot], records,
                           config_count[slot]));
            ray_count[slot] = 0;
            config_count[slot] = 0;
        end

        for (int i = 0; i < ray_count[slot]; i++) begin
            case_rays[slot][i] = ray_file[i];
            case_records[slot][i] = record_file[i];
            if (ray_file[i][171:149] != record_file[i][22:0])
                fail($sformatf("case %s: ray %0d has pixel %0d, its record %0d", name, i, ray_file[i][171:149],
                               record_file[i][22:0]));
        end

        // Bases as software leaves them after the configuration
        base_words[0] = 32'h0;
        base_words[1] = 32'h0;
        base_words[2] = 32'h0200_0000;
        base_words[3] = 32'h0;
        for (int i = 0; i < 2 * config_count[slot]; i += 2) begin
            case_config[slot][i] = config_file[i];
            case_config[slot][i + 1] = config_file[i + 1];
            if (config_file[i] >= 32'h8 && config_file[i] <= 32'h14)
                base_words[(config_file[i] - 32'h8) / 4] = config_file[i + 1];
        end
        case_volume_base[slot] = {base_words[1][7:0], base_words[0][31:10], 10'h0};
        case_pyramid_base[slot] = {base_words[3][7:0], base_words[2][31:10], 10'h0};
        next_ray[slot] = 0;

        u_axi.load_image(slot, directory, with_errors);
    endtask

    // Configuration
    task automatic write_defaults();
        u_ahb.write(VOLUME_BASE_LO, 32'h0);
        u_ahb.write(VOLUME_BASE_HI, 32'h0);
        u_ahb.write(PYRAMID_BASE_LO, 32'h0200_0000);
        u_ahb.write(PYRAMID_BASE_HI, 32'h0);
        u_ahb.write(MIN_STEP, 32'h40);
        u_ahb.write(STEP_SCALE, 32'h1000);
        for (int i = 0; i < 16; i++) begin
            u_ahb.write(FINE_SKIP + 12'(4 * i), 32'h0);
            u_ahb.write(COARSE_SKIP + 12'(4 * i), 32'h0);
        end
    endtask

    task automatic configure(input int slot);
        write_defaults();
        for (int i = 0; i < 2 * config_count[slot]; i += 2)
            u_ahb.write(case_config[slot][i][11:0], case_config[slot][i + 1]);
        u_axi.volume_base = case_volume_base[slot];
        u_axi.pyramid_base = case_pyramid_base[slot];
    endtask

    // Status polling
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_cycles,
                               input string what);
        logic [31:0] status;
        longint      start;
        start = core_cycle;
        forever begin
            u_ahb.read(STATUS, status);
            if ((status & mask) == value)
                break;
            if (core_cycle - start > timeout_cycles) begin
                fail($sformatf("%s: STATUS %h after %0d cycles", what, status, timeout_cycles));
                finish_run();
            end
            fabric_wait(16);
        end
    endtask

    task automatic snapshot();
        u_ahb.write(SNAPSHOT, 32'h1);
        wait_status(SNAPSHOT_PENDING, 32'h0, 2000, "snapshot");
    endtask

    // Commands. The intake must close once the core sees the request, a few cycles after
    // the write, and stay closed until the pyramid load is done.
    task automatic issue_frame_start(input int slot, input logic [31:0] code = 32'h1);
        u_axi.next_image = slot;
        u_ahb.write(CTRL, code);
        core_wait(12);
        intake_target = u_axi.coarse_done + 1;
        intake_reason = "during a frame start";
        intake_rule = 1;
    endtask

    task automatic finish_frame_start(input string what);
        int loads;
        loads = intake_target - 1;
        wait_status(PENDING | FRAME_VALID, FRAME_VALID, 100000, what);
        if (u_axi.coarse_done != loads + 1)
            fail($sformatf("%s: %0d pyramid loads, expected one", what, u_axi.coarse_done - loads));
        intake_rule = 0;
    endtask

    task automatic frame_start(input int slot);
        issue_frame_start(slot);
        finish_frame_start({"frame start of ", case_name[slot]});
    endtask

    task automatic invalidate();
        u_ahb.write(CTRL, 32'h2);
        core_wait(12);
        intake_reason = "while an invalidate waits for fills";
        intake_rule = 2;
        wait_status(PENDING, 32'h0, 100000, "invalidate");
    endtask

    // Rays in case order. Runs that only need rays in flight can take hits alone, which end
    // on a surface after a few bricks, and leave out the misses that cross the volume.
    task automatic send_rays(input int slot, input int count, input bit hits_only = 1'b0);
        int sent;
        int skipped;
        sent = 0;
        skipped = 0;
        while (sent < count) begin
            int index;
            index = next_ray[slot];
            next_ray[slot] = (index + 1) % ray_count[slot];
            if (!hits_only || case_records[slot][index][24:23] == 2'd0) begin
                u_records.expect_record(case_records[slot][index]);
                u_rays.push(case_rays[slot][index]);
                sent++;
                skipped = 0;
            end else if (++skipped == ray_count[slot]) begin
                fail($sformatf("case %s has no hit record", case_name[slot]));
                break;
            end
        end
    endtask

    task automatic send_ray_at(input int slot, input int index);
        u_records.expect_record(case_records[slot][index]);
        u_rays.push(case_rays[slot][index]);
    endtask

    task automatic wait_records(input int timeout_cycles, input string what);
        longint start;
        start = core_cycle;
        while (u_rays.remaining() > 0 || u_records.outstanding > 0) begin
            if (core_cycle - start > timeout_cycles) begin
                fail($sformatf("%s: %0d rays unsent and %0d records missing after %0d cycles (pixels%s)", what,
                               u_rays.remaining(), u_records.outstanding, timeout_cycles,
                               u_records.outstanding_pixels()));
                finish_run();
            end
            core_wait(16);
        end
    endtask

    // Scattered rays need more bricks than the cache holds, so most runs send them in
    // small batches to keep each run short
    task automatic run_batches(input int slot, input int count, input int batch, input string what,
                               input bit hits_only = 1'b0);
        for (int sent = 0; sent < count; sent += batch) begin
            send_rays(slot, (count - sent < batch) ? count - sent : batch, hits_only);
            wait_records(50000, what);
        end
    endtask

    // Rays whose expected record has the given status, from the start of the case
    task automatic send_status(input int slot, input logic [1:0] status, input int limit);
        int count;
        count = 0;
        for (int i = 0; i < ray_count[slot] && count < limit; i++) begin
            if (case_records[slot][i][24:23] == status) begin
                u_records.expect_record(case_records[slot][i]);
                u_rays.push(case_rays[slot][i]);
                count++;
            end
        end
        if (count == 0)
            fail($sformatf("case %s has no record of status %0d", case_name[slot], status));
    endtask

    // Every ray dropped by a core reset is sent again after the next frame start
    task automatic resend_dropped(input int slot);
        int count;
        count = 0;
        for (int i = 0; i < ray_count[slot]; i++) begin
            if (u_records.is_dropped(int'(case_rays[slot][i][171:149]))) begin
                u_records.expect_record(case_records[slot][i]);
                u_rays.push(case_rays[slot][i]);
                count++;
            end
        end
        $display("resent %0d rays dropped by the core reset", count);
    endtask

    task automatic traffic(input int ray_gap, input int hit_mode, input int hit_percent, input int ar_gap,
                           input int r_gap, input int latency_min, input int latency_max);
        u_rays.gap_percent = ray_gap;
        u_records.ready_mode = hit_mode;
        u_records.ready_percent = hit_percent;
        u_axi.ar_gap_percent = ar_gap;
        u_axi.r_gap_percent = r_gap;
        u_axi.latency_min = latency_min;
        u_axi.latency_max = latency_max;
    endtask

    // A ray that misses sleeps until a fill completes, so misses stay within a fixed
    // multiple of the fills (derived in the bench documentation)
    localparam int MISSES_PER_FILL = 2 * 24 + 16 + 1;

    function automatic void check_miss_bound(input string what, input logic [31:0] misses,
                                             input logic [31:0] fills);
        if (longint'(misses) > longint'(MISSES_PER_FILL) * longint'(fills))
            fail($sformatf("%s: %0d misses for %0d fills, more than %0d per fill", what, misses, fills,
                           MISSES_PER_FILL));
    endfunction

    task automatic expect_counters(input string what, input int rays, input int records, input int fills);
        logic [31:0] samples;
        logic [31:0] misses;
        logic [31:0] busy;
        snapshot();
        u_ahb.read_expect(PERF_RAYS, 32'hFFFF_FFFF, 32'(rays), {what, " PERF_RAYS"});
        u_ahb.read_expect(PERF_RECORDS, 32'hFFFF_FFFF, 32'(records), {what, " PERF_RECORDS"});
        u_ahb.read_expect(PERF_FILLS, 32'hFFFF_FFFF, 32'(fills), {what, " PERF_FILLS"});
        u_ahb.read(PERF_SAMPLES, samples);
        u_ahb.read(PERF_MISSES, misses);
        u_ahb.read(PERF_BUSY, busy);
        if (samples < 32'(records) || misses > samples)
            fail($sformatf("%s: PERF_SAMPLES %0d, PERF_MISSES %0d for %0d records", what, samples, misses,
                           records));
        check_miss_bound(what, misses, 32'(fills));
        if (longint'(busy) > core_cycle)
            fail($sformatf("%s: PERF_BUSY %0d exceeds the %0d cycles run", what, busy, core_cycle));
    endtask

    // Reset pins change a quarter cycle after a rising edge, clear of both edges
    task automatic core_reset_pulse(input int cycles);
        @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
        u_records.drop_outstanding();
    endtask

    // Sets of register values
    function automatic logic [31:0] register_mask(input logic [11:0] offset);
        if (offset == VOLUME_BASE_LO || offset == PYRAMID_BASE_LO)
            return 32'hFFFF_FC00;
        if (offset == VOLUME_BASE_HI || offset == PYRAMID_BASE_HI)
            return 32'h0000_00FF;
        return 32'h0000_FFFF;
    endfunction

    function automatic logic [31:0] register_default(input logic [11:0] offset);
        if (offset == MIN_STEP)
            return 32'h40;
        if (offset == STEP_SCALE)
            return 32'h1000;
        return 32'h0;
    endfunction

    logic [11:0] rw_registers [38];

    initial begin
        rw_registers[0] = VOLUME_BASE_LO;
        rw_registers[1] = VOLUME_BASE_HI;
        rw_registers[2] = PYRAMID_BASE_LO;
        rw_registers[3] = PYRAMID_BASE_HI;
        rw_registers[4] = MIN_STEP;
        rw_registers[5] = STEP_SCALE;
        for (int i = 0; i < 16; i++) begin
            rw_registers[6 + i] = FINE_SKIP + 12'(4 * i);
            rw_registers[22 + i] = COARSE_SKIP + 12'(4 * i);
        end
    end

    task automatic expect_defaults(input string what);
        foreach (rw_registers[i])
            u_ahb.read_expect(rw_registers[i], 32'hFFFF_FFFF, register_default(rw_registers[i]), what);
        u_ahb.read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, what);
        u_ahb.read_expect(SNAPSHOT, 32'hFFFF_FFFF, 32'h0, what);
        for (int i = 0; i < 6; i++)
            u_ahb.read_expect(PERF_SAMPLES + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, what);
    endtask

    // Runs
    task automatic wait_received(input int count);
        while (u_records.received < count)
            core_wait(8);
    endtask

    task automatic run_workload();
        logic [31:0] start_samples;
        logic [31:0] end_samples;
        longint      start_cycle;
        longint      end_cycle;
        longint      start_ns;
        longint      end_ns;
        int          total;

        load_case(0, "workload", 1'b0);
        traffic(0, 0, 0, 0, 0, 4, 8);
        configure(0);
        frame_start(0);
        total = (ray_count[0] < 400) ? ray_count[0] : 400;
        send_rays(0, total);

        // Steady window, from a tenth of the records until the intake runs dry. Both
        // snapshot writes end on a fabric edge with the same phase to the core clock, so
        // their requests reach the core counters exactly core_cycle apart.
        wait_received(total / 10);
        u_ahb.write(SNAPSHOT, 32'h1);
        start_cycle = core_cycle;
        start_ns = longint'($time);
        wait_status(SNAPSHOT_PENDING, 32'h0, 2000, "window start snapshot");
        u_ahb.read(PERF_SAMPLES, start_samples);

        while (u_rays.remaining() > 4)
            core_wait(8);
        u_ahb.write(SNAPSHOT, 32'h1);
        end_cycle = core_cycle;
        end_ns = longint'($time);
        wait_status(SNAPSHOT_PENDING, 32'h0, 2000, "window end snapshot");
        u_ahb.read(PERF_SAMPLES, end_samples);

        $display("window of %0d cycles, %0d samples", end_cycle - start_cycle, end_samples - start_samples);
        $display("FIGURE samples_per_kcycle %.1f", 1000.0 * real'(end_samples - start_samples) /
                 real'(end_cycle - start_cycle));
        $display("FIGURE busy_start_ns %0d", start_ns);
        $display("FIGURE busy_end_ns %0d", end_ns);

        wait_records(50000, "workload");
        expect_counters("workload", total, total, u_axi.brick_requests);
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, FRAME_VALID, "STATUS after the workload");

        // Idle window, nothing but the clocks running
        core_wait(500);
        $display("FIGURE idle_start_ns %0d", longint'($time));
        core_wait(5000);
        $display("FIGURE idle_end_ns %0d", longint'($time));
    endtask

    // One ray of the replace case reads one brick, two rays for each of its 21 bricks.
    // Rays go one at a time, so the recency order and every fill are known.
    logic [39:0] brick_address [21];

    task automatic visit_brick(input int brick, input int fills, input string what);
        int requests;
        requests = u_axi.brick_requests;
        send_ray_at(1, 2 * brick + (brick_address[brick] == '0 ? 0 : 1));
        wait_records(20000, what);
        if (u_axi.brick_requests != requests + fills)
            fail($sformatf("%s: %0d fills for brick %0d, expected %0d", what, u_axi.brick_requests - requests,
                           brick, fills));
        else if (fills == 1 && brick_address[brick] == '0)
            brick_address[brick] = u_axi.brick_log[$];
        else if (fills == 1 && u_axi.brick_log[$] != brick_address[brick])
            fail($sformatf("%s: fill at %h, brick %0d is at %h", what, u_axi.brick_log[$], brick,
                           brick_address[brick]));
    endtask

    task automatic run_replacement();
        logic [31:0] misses_before;
        logic [31:0] fills_before;
        logic [31:0] misses;
        logic [31:0] fills;
        int          received;
        int          requests;
        longint      start;

        load_case(1, "replace", 1'b0);
        traffic(0, 0, 0, 0, 0, 8, 8);
        configure(1);
        frame_start(1);
        foreach (brick_address[i])
            brick_address[i] = '0;

        // Bricks 0 to 15 take the slots in order, bricks 16 to 19 replace the four oldest
        // (slots 0 to 3), and brick 3 comes back into slot 4
        for (int brick = 0; brick < 20; brick++)
            visit_brick(brick, 1, "replacement order");
        visit_brick(3, 1, "brick replaced from slot 3");
        visit_brick(19, 0, "brick 19 resident");

        // Brick 20 takes slot 5 and stays filling while every other slot is hit, brick 16 in
        // slot 0 first, so the filling slot is the oldest and slot 0 the oldest valid one.
        // Brick 5 must still get a victim at once.
        traffic(0, 0, 0, 0, 0, 1500, 1500);
        requests = u_axi.brick_requests;
        send_ray_at(1, 40);
        while (u_axi.brick_outstanding == 0)
            core_wait(1);
        received = u_records.received;
        send_ray_at(1, 33);
        wait_received(received + 1);
        for (int brick = 6; brick < 20; brick++)
            if (brick != 16)
                send_ray_at(1, 2 * brick + 1);
        send_ray_at(1, 7);
        wait_received(received + 15);
        if (u_axi.brick_outstanding != 1)
            fail($sformatf("%0d brick fills outstanding after the hits, expected brick 20 alone",
                           u_axi.brick_outstanding));
        send_ray_at(1, 11);
        start = core_cycle;
        while (u_axi.brick_outstanding < 2 && core_cycle - start < 400)
            core_wait(1);
        if (u_axi.brick_outstanding < 2)
            fail("no fill for brick 5 while the oldest slot is filling");
        else if (u_axi.brick_log[$] != brick_address[5])
            fail($sformatf("fill at %h, brick 5 is at %h", u_axi.brick_log[$], brick_address[5]));
        wait_records(20000, "rays behind the filling slot");
        if (u_axi.brick_requests != requests + 2)
            fail($sformatf("%0d fills behind the filling slot, expected bricks 20 and 5 once each",
                           u_axi.brick_requests - requests));
        traffic(0, 0, 0, 0, 0, 8, 8);
        visit_brick(16, 1, "brick 16 replaced by brick 5");

        // The same with a filling slot of another index, slot 14 older than slot 5
        invalidate();
        for (int brick = 0; brick < 16; brick++)
            visit_brick(brick, 1, "slots refilled in order");
        received = u_records.received;
        for (int brick = 0; brick < 16; brick++)
            if (brick != 14)
                send_ray_at(1, 2 * brick + 1);
        wait_received(received + 15);
        traffic(0, 0, 0, 0, 0, 1500, 1500);
        requests = u_axi.brick_requests;
        send_ray_at(1, 32);
        while (u_axi.brick_outstanding == 0)
            core_wait(1);
        received = u_records.received;
        send_ray_at(1, 10);
        wait_received(received + 1);
        for (int brick = 0; brick < 16; brick++)
            if (brick != 5 && brick != 14)
                send_ray_at(1, 2 * brick);
        wait_received(received + 15);
        send_ray_at(1, 34);
        start = core_cycle;
        while (u_axi.brick_outstanding < 2 && core_cycle - start < 400)
            core_wait(1);
        if (u_axi.brick_outstanding < 2)
            fail("no fill for brick 17 while slot 14 is filling");
        else if (u_axi.brick_log[$] != brick_address[17])
            fail($sformatf("fill at %h, brick 17 is at %h", u_axi.brick_log[$], brick_address[17]));
        wait_records(20000, "rays behind filling slot 14");
        if (u_axi.brick_requests != requests + 2)
            fail($sformatf("%0d fills behind filling slot 14, expected bricks 16 and 17 once each",
                           u_axi.brick_requests - requests));
        traffic(0, 0, 0, 0, 0, 8, 8);

        // Twenty rays on twenty bricks at once with slow fills: four fills are outstanding
        // and the other rays must sleep, not retry, until one completes
        invalidate();
        traffic(0, 0, 0, 0, 0, 600, 600);
        snapshot();
        u_ahb.read(PERF_MISSES, misses_before);
        u_ahb.read(PERF_FILLS, fills_before);
        for (int brick = 0; brick < 20; brick++)
            send_ray_at(1, 2 * brick);
        wait_records(50000, "twenty bricks at once");
        snapshot();
        u_ahb.read(PERF_MISSES, misses);
        u_ahb.read(PERF_FILLS, fills);
        $display("twenty bricks at once: %0d misses for %0d fills", misses - misses_before, fills - fills_before);
        if (fills - fills_before < 20)
            fail($sformatf("%0d fills for twenty bricks", fills - fills_before));
        check_miss_bound("twenty bricks at once", misses - misses_before, fills - fills_before);
        u_records.clear();
    endtask

    // Cache replacement with slow fills, and an invalidate issued while fills are outstanding
    task automatic run_misses();
        int total;

        run_replacement();
        load_case(0, "thrash", 1'b0);
        traffic(20, 1, 20, 30, 30, 30, 120);
        configure(0);
        frame_start(0);
        total = 24;
        send_rays(0, total);

        while (u_axi.brick_outstanding < 3 || u_records.received < 2)
            core_wait(1);
        invalidate();

        wait_records(50000, "misses");
        if (u_axi.brick_requests <= 16)
            fail($sformatf("only %0d brick fills, the case must exceed the cache", u_axi.brick_requests));
        expect_counters("misses", u_rays.accepted, u_records.received, u_axi.brick_requests);
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, FRAME_VALID, "STATUS after the misses");
    endtask

    // hit_ready low for long stretches while many rays finish, with gaps on every other port
    task automatic run_backpressure();
        int total;

        load_case(0, "stall", 1'b0);
        traffic(40, 2, 0, 50, 50, 8, 40);
        u_records.stretch_low = 1500;
        u_records.stretch_high = 60;
        configure(0);
        frame_start(0);
        total = ray_count[0];
        send_rays(0, total);
        wait_records(50000, "backpressure");
        expect_counters("backpressure", total, total, u_axi.brick_requests);
    endtask

    task automatic run_ahb();
        logic [11:0] unmapped [10];
        logic [31:0] data;
        int          starts;
        int          fills;

        // Reset values
        expect_defaults("reset value");
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");

        // Read-back of every field, then distinct values to catch aliasing
        foreach (rw_registers[i]) begin
            u_ahb.write(rw_registers[i], 32'hFFFF_FFFF);
            u_ahb.read_expect(rw_registers[i], 32'hFFFF_FFFF, register_mask(rw_registers[i]), "all ones");
            u_ahb.write(rw_registers[i], 32'hA5A5_A5A5);
            u_ahb.read_expect(rw_registers[i], 32'hFFFF_FFFF, 32'hA5A5_A5A5 & register_mask(rw_registers[i]),
                              "pattern A5");
            u_ahb.write(rw_registers[i], 32'h5A5A_5A5A);
            u_ahb.read_expect(rw_registers[i], 32'hFFFF_FFFF, 32'h5A5A_5A5A & register_mask(rw_registers[i]),
                              "pattern 5A");
        end
        foreach (rw_registers[i])
            u_ahb.write(rw_registers[i], 32'((i + 1) * 32'h0001_0C01));
        foreach (rw_registers[i])
            u_ahb.read_expect(rw_registers[i], 32'hFFFF_FFFF, 32'((i + 1) * 32'h0001_0C01) &
                              register_mask(rw_registers[i]), "distinct value");

        // Unmapped offsets and read-only registers ignore writes
        unmapped[0] = 12'h024;
        unmapped[1] = 12'h028;
        unmapped[2] = 12'h03C;
        unmapped[3] = 12'h0C0;
        unmapped[4] = 12'h0FC;
        unmapped[5] = 12'h118;
        unmapped[6] = 12'h200;
        unmapped[7] = 12'h518;
        unmapped[8] = 12'h800;
        unmapped[9] = 12'hFFC;
        foreach (unmapped[i]) begin
            u_ahb.write(unmapped[i], 32'hFFFF_FFFF);
            u_ahb.read_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped offset");
        end
        for (int i = 0; i < 6; i++) begin
            u_ahb.write(PERF_SAMPLES + 12'(4 * i), 32'hFFFF_FFFF);
            u_ahb.read_expect(PERF_SAMPLES + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, "read-only counter");
        end
        u_ahb.write(STATUS, 32'hFFFF_FFFF);
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
        foreach (rw_registers[i])
            u_ahb.read_expect(rw_registers[i], 32'hFFFF_FFFF, 32'((i + 1) * 32'h0001_0C01) &
                              register_mask(rw_registers[i]), "after unmapped writes");

        // HADDR[1:0] are ignored
        u_ahb.write(MIN_STEP + 12'h2, 32'h1234);
        u_ahb.read_expect(MIN_STEP + 12'h3, 32'hFFFF_FFFF, 32'h1234, "byte lanes of the address");
        u_ahb.read_expect(MIN_STEP, 32'hFFFF_FFFF, 32'h1234, "byte lanes of the address");

        // Other sizes get ERROR and do nothing
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                u_ahb.expect_error(1'b1, MIN_STEP, 3'(size));
                u_ahb.expect_error(1'b0, MIN_STEP, 3'(size));
            end
        end
        u_ahb.read_expect(MIN_STEP, 32'hFFFF_FFFF, 32'h1234, "after ERROR writes");
        write_defaults();
        u_ahb.expect_error(1'b1, CTRL, 3'd0);
        u_ahb.expect_error(1'b1, SNAPSHOT, 3'd1);
        fabric_wait(50);
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a byte write to CTRL");
        if (u_axi.pyramid_starts != 0)
            fail("a byte write to CTRL started a frame");

        // A small frame, then the snapshot
        load_case(0, "lostwake", 1'b0);
        traffic(10, 1, 10, 10, 10, 8, 40);
        configure(0);
        frame_start(0);
        send_rays(0, ray_count[0]);
        wait_records(50000, "first frame");
        expect_counters("first snapshot", ray_count[0], ray_count[0], u_axi.brick_requests);

        // Counters hold between snapshots
        send_rays(0, 10);
        wait_records(50000, "rays after the snapshot");
        u_ahb.read_expect(PERF_RAYS, 32'hFFFF_FFFF, 32'(ray_count[0]), "PERF_RAYS before a new snapshot");
        expect_counters("second snapshot", ray_count[0] + 10, ray_count[0] + 10, u_axi.brick_requests);

        // Invalidate while idle makes the same bricks load again
        fills = u_axi.brick_requests;
        invalidate();
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, FRAME_VALID, "STATUS after an invalidate");
        send_rays(0, 10);
        wait_records(50000, "rays after the invalidate");
        if (u_axi.brick_requests == fills)
            fail("no brick fill after a cache invalidate");

        // CTRL writes while a command is pending are ignored
        u_records.ready_mode = 3;
        send_rays(0, 30);
        core_wait(400);
        starts = u_axi.pyramid_starts;
        issue_frame_start(0);
        fabric_wait(20);
        u_ahb.read_expect(STATUS, PENDING | IN_FLIGHT, PENDING | IN_FLIGHT, "STATUS with rays held");
        u_ahb.write(CTRL, 32'h1);
        u_ahb.write(CTRL, 32'h2);
        u_ahb.write(CTRL, 32'h3);
        u_ahb.read_expect(STATUS, PENDING, PENDING, "STATUS after CTRL writes while pending");
        u_records.ready_mode = 1;
        finish_frame_start("frame start behind held rays");
        wait_records(50000, "held rays");
        core_wait(3000);
        if (u_axi.pyramid_starts != starts + 1)
            fail($sformatf("%0d pyramid loads after CTRL writes while pending, expected one",
                           u_axi.pyramid_starts - starts));
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, FRAME_VALID, "STATUS after the pending command");

        // Frame start wins over invalidate
        issue_frame_start(0, 32'h3);
        finish_frame_start("CTRL = 3");
        send_rays(0, 10);
        wait_records(50000, "rays after CTRL = 3");
        expect_counters("last snapshot", u_rays.accepted, u_records.received, u_axi.brick_requests);

        // Frame start and invalidate against a held stream of rays, one core cycle apart
        traffic(0, 0, 0, 0, 0, 8, 8);
        for (int phase = 0; phase < 8; phase++) begin
            stream_command(32'h1, phase);
            stream_command(32'h2, phase);
        end
        expect_counters("command sweep", u_rays.accepted, u_records.received, u_axi.brick_requests);
    endtask

    // The stream starts phase core cycles after a fabric edge and the CTRL write six fabric
    // cycles after it, so each phase moves the command's arrival by one accepted ray
    task automatic stream_command(input logic [31:0] code, input int phase);
        string  what;
        int     first;
        int     accepted;
        longint written;
        longint last;

        what = $sformatf("%s at phase %0d", code == 32'h1 ? "frame start" : "invalidate", phase);
        first = u_rays.accepted;
        @(posedge clk_fabric);
        fork
            begin
                core_wait(phase);
                send_rays(0, 24);
            end
            begin
                fabric_wait(6);
                u_axi.next_image = 0;
                u_ahb.write(CTRL, code);
                written = core_cycle;
                accepted = u_rays.accepted;
                if (u_rays.remaining() == 0)
                    fail({what, ": the ray stream ran dry before the CTRL write"});
            end
        join

        // The request passes two flops and ray_ready may be registered, so the intake
        // must be closed from the third core edge after the write
        last = written;
        while (core_cycle < written + 12) begin
            core_wait(1);
            if (u_rays.accepted != accepted) begin
                accepted = u_rays.accepted;
                last = core_cycle;
            end
        end
        if (last > written + 3)
            fail($sformatf("%s: ray taken %0d core cycles after the CTRL write", what, last - written));
        if (code == 32'h1) begin
            intake_target = u_axi.coarse_done + 1;
            intake_reason = {"during a ", what};
            intake_rule = 1;
            finish_frame_start(what);
        end else begin
            intake_reason = {"while an ", what, " waits for fills"};
            intake_rule = 2;
            wait_status(PENDING, 32'h0, 100000, what);
        end
        wait_records(20000, what);
        $display("%s: %0d rays taken before the intake closed, the last %0d cycles after the CTRL write",
                 what, accepted - first, last - written);
    endtask

    // A holder that finds no output credit keeps the token, so while the hit port is held
    // low every other ray must make do with three fill places. In the errors case, ray 152
    // gives its fill-error record in the sample that misses on brick 430, ray 239 needs four
    // bricks in its only sample, and the other rays need one or two bricks each.
    task automatic hold_token_without_credit();
        int     skipping [11];
        int     others [15];
        int     requests;
        longint start;

        skipping = '{154, 156, 167, 178, 190, 192, 203, 205, 214, 216, 218};
        others = '{155, 168, 179, 202, 204, 213, 217, 224, 228, 229, 252, 253, 262, 263, 264};
        invalidate();
        traffic(0, 3, 0, 0, 0, 100, 100);

        // Rays that only skip fill the hit unit and take every credit
        foreach (skipping[i])
            send_ray_at(0, skipping[i]);
        while (u_rays.remaining() > 0)
            core_wait(8);
        core_wait(600);

        // Ray 152 takes the free token with its miss
        requests = u_axi.brick_requests;
        send_ray_at(0, 152);
        while (u_axi.brick_requests == requests || u_axi.brick_outstanding != 0)
            core_wait(1);
        core_wait(100);

        // Ray 239 gets a quick first fill, so it asks for its next bricks while the slow
        // fills of the others are outstanding
        requests = u_axi.brick_requests;
        send_ray_at(0, 239);
        while (u_axi.brick_requests == requests)
            core_wait(1);
        traffic(0, 3, 0, 0, 0, 1500, 1500);
        foreach (others[i])
            send_ray_at(0, others[i]);
        start = core_cycle;
        while (core_cycle - start < 2000 && u_axi.brick_outstanding <= 3)
            core_wait(1);
        $display("holder without credit: %0d fills in %0d cycles", u_axi.brick_requests - requests,
                 core_cycle - start);
        if (u_axi.brick_outstanding > 3)
            fail($sformatf("%0d brick fills outstanding while the token holder waits for a credit",
                           u_axi.brick_outstanding));

        traffic(10, 1, 10, 20, 20, 8, 40);
        wait_records(50000, "rays behind a holder without credit");
    endtask

    // Error beats on the pyramid and on bricks, then a clean frame clears the sticky bit,
    // and so does a core reset after another pyramid error
    task automatic run_axi_errors();
        int pyramid_error_rays [9];
        int error_beats;

        // The fine pyramid beat in error loads as code 0, which changes these rays' records
        pyramid_error_rays = '{51, 52, 53, 63, 64, 65, 75, 76, 77};
        load_case(0, "errors", 1'b1);
        load_case(1, "sphere", 1'b0);
        traffic(10, 1, 10, 20, 20, 8, 40);
        configure(0);
        frame_start(0);
        if (u_axi.error_beats == 0)
            fail("no error beat in the pyramid load");
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, FRAME_VALID | FILL_ERROR, "STATUS after a pyramid error");
        send_status(0, 2'd2, 12);
        wait_records(50000, "rays on error bricks");
        foreach (pyramid_error_rays[i])
            send_ray_at(0, pyramid_error_rays[i]);
        wait_records(50000, "rays behind the pyramid error beat");
        hold_token_without_credit();
        if (u_records.status_count[2] == 0)
            fail("no fill-error record");
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, FRAME_VALID | FILL_ERROR, "STATUS after brick errors");

        u_records.clear();
        configure(1);
        frame_start(1);
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, FRAME_VALID, "STATUS after a clean frame start");
        run_batches(1, 4, 4, "clean frame");
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, FRAME_VALID, "STATUS after a clean frame");

        // Sticky bit through a core reset
        error_beats = u_axi.error_beats;
        configure(0);
        frame_start(0);
        if (u_axi.error_beats == error_beats)
            fail("no error beat in the second pyramid load");
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, FRAME_VALID | FILL_ERROR, "STATUS before the core reset");

        // The read samples STATUS about 16 core cycles into the 24-cycle pulse, after the
        // reset has reached the status flops and passed the fabric synchronizers
        fork
            core_reset_pulse(24);
            begin
                core_wait(4);
                fabric_wait(4);
                u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, CORE_IN_RESET,
                                  "STATUS during a core reset after a fill error");
            end
        join
        fabric_wait(8);
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a core reset after a fill error");

        // The root clock gate closes once the idle core leaves reset, so the status flops
        // keep their reset values. A snapshot opens the gate and lets them load again.
        expect_counters("after a core reset after a fill error", 0, 0, 0);
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a snapshot behind the core reset");
    endtask

    // A second frame with its own volume, pyramid and configuration, issued behind running rays
    task automatic run_frame_change();
        load_case(0, "sphere", 1'b0);
        load_case(1, "frame2", 1'b0);
        traffic(20, 1, 20, 20, 20, 8, 60);
        configure(0);
        frame_start(0);
        run_batches(0, 4, 4, "sphere");
        send_rays(0, 4);
        while (u_rays.remaining() > 0)
            core_wait(8);
        configure(1);
        if (u_records.outstanding == 0)
            fail("no sphere ray in flight at the frame start of frame2");
        issue_frame_start(1);
        finish_frame_start("frame start of frame2 behind sphere rays");
        wait_records(50000, "sphere");
        u_records.clear();
        run_batches(1, 8, 8, "frame2");
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, FRAME_VALID, "STATUS after frame2");
    endtask

    task automatic run_lostwake();
        int latency [5];

        latency[0] = 20;
        latency[1] = 60;
        latency[2] = 150;
        latency[3] = 300;
        latency[4] = 500;
        load_case(0, "lostwake", 1'b0);
        configure(0);
        frame_start(0);
        foreach (latency[i]) begin
            traffic(0, 0, 0, 0, 0, latency[i], latency[i]);
            if (i > 0)
                invalidate();
            send_rays(0, ray_count[0]);
            wait_records(50000, $sformatf("lostwake with fill latency %0d", latency[i]));
        end

        // Fill completion swept across the T to W window of two later rays. Rays 0 to 31
        // of the case all read the same brick.
        traffic(0, 0, 0, 0, 0, 8, 8);
        for (int delay = 0; delay < 32; delay++) begin
            int     holds;
            int     requests;
            int     first;
            longint start;

            invalidate();
            u_axi.last_delay = delay;
            holds = u_axi.last_beats;
            requests = u_axi.brick_requests;
            first = (3 * delay) % 30;
            send_ray_at(0, first);
            while (u_axi.last_beats == holds)
                core_wait(1);
            start = core_cycle;
            send_ray_at(0, first + 1);
            send_ray_at(0, first + 2);
            wait_records(3000, $sformatf("three rays with the last fill beat held %0d cycles", delay));
            $display("last beat held %0d cycles: records within %0d cycles", delay, core_cycle - start);
            if (u_axi.brick_requests != requests + 1)
                fail($sformatf("%0d fills for three rays on one brick, last beat held %0d cycles",
                               u_axi.brick_requests - requests, delay));
        end
        u_axi.last_delay = 0;
    endtask

    task automatic run_faces_skips();
        load_case(0, "faces", 1'b0);
        load_case(1, "skips", 1'b0);
        traffic(10, 1, 10, 10, 10, 8, 30);
        configure(0);
        frame_start(0);
        run_batches(0, 32, 16, "faces");
        u_records.clear();
        configure(1);
        frame_start(1);

        // One batch, since the skips rays read few bricks and the longest of them (1,256
        // samples) bounds the run however they are batched
        run_batches(1, ray_count[1], ray_count[1], "skips");

        // Random codes and then every one inverted, with all skip entries different
        u_records.clear();
        load_case(0, "codes", 1'b0);
        configure(0);
        frame_start(0);
        run_batches(0, ray_count[0], 16, "codes");
        u_records.clear();
        load_case(1, "codes_inverse", 1'b0);
        configure(1);
        frame_start(1);
        run_batches(1, ray_count[1], 16, "codes_inverse");
    endtask

    task automatic run_reset_core();
        int rays_base;
        int records_base;
        int fills_base;
        int loads;
        int starts;
        int fine;

        load_case(0, "sphere", 1'b0);
        traffic(0, 0, 0, 0, 0, 40, 80);
        configure(0);
        frame_start(0);
        run_batches(0, 4, 4, "rays before the idle reset", 1'b1);

        // Idle reset with the root clock gate closed; rays are offered from the reset on
        core_wait(300);
        intake_reason = "after a core reset, before a frame start";
        intake_rule = 3;
        fork
            core_reset_pulse(24);
            begin
                core_wait(4);
                send_rays(0, 4, 1'b1);
                core_wait(12);
                u_ahb.read_expect(STATUS, CORE_IN_RESET, CORE_IN_RESET, "STATUS during the core reset");
            end
        join
        rays_base = u_rays.accepted;
        records_base = u_records.received;
        fills_base = u_axi.brick_requests;
        core_wait(400);
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after an idle core reset");
        expect_counters("after an idle core reset", 0, 0, 0);
        frame_start(0);
        wait_records(50000, "rays after the idle reset");
        expect_counters("after the frame start", u_rays.accepted - rays_base, u_records.received - records_base,
                        u_axi.brick_requests - fills_base);

        // Reset of the minimum length during rays and slow fills
        traffic(0, 0, 0, 0, 20, 60, 150);
        send_rays(0, 8, 1'b1);
        records_base = u_records.received;
        while (u_axi.brick_outstanding < 2 || u_records.received < records_base + 2)
            core_wait(1);
        intake_rule = 3;
        core_reset_pulse(8);
        rays_base = u_rays.accepted;
        records_base = u_records.received;
        fills_base = u_axi.brick_requests;
        fabric_wait(8);
        u_ahb.read_expect(STATUS, FRAME_VALID, 32'h0, "frame valid after a core reset in traffic");
        core_wait(300);
        frame_start(0);
        resend_dropped(0);
        wait_records(50000, "rays after the reset in traffic");
        expect_counters("after the reset in traffic", u_rays.accepted - rays_base,
                        u_records.received - records_base, u_axi.brick_requests - fills_base);

        // Reset in the middle of a pyramid load: the request is still high, so the core
        // loads again from burst 0, and no ray may enter before that load completes
        loads = u_axi.coarse_done;
        starts = u_axi.pyramid_starts;
        fine = u_axi.fine_requests;
        issue_frame_start(0);
        send_rays(0, 4, 1'b1);
        while (u_axi.fine_requests < fine + 6)
            core_wait(1);
        core_reset_pulse(8);
        fabric_wait(12);
        u_ahb.read_expect(STATUS, PENDING | FRAME_VALID, PENDING, "STATUS after a core reset in a pyramid load");
        finish_frame_start("frame start run again after the core reset");
        if (u_axi.pyramid_starts != starts + 2)
            fail($sformatf("%0d pyramid loads started, expected the stopped one and one more",
                           u_axi.pyramid_starts - starts));
        wait_records(50000, "rays after the reset in a pyramid load");

        // Idle reset with no ray offered, so that the reset alone must open the root gate
        core_wait(300);
        intake_reason = "after an idle core reset, before a frame start";
        intake_rule = 3;
        core_reset_pulse(12);
        fabric_wait(8);
        u_ahb.read_expect(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a core reset with the root gate closed");
        expect_counters("after a core reset with the root gate closed", 0, 0, 0);
        for (int i = 0; i < 200; i++) begin
            if (ray_ready)
                fail("ray_ready high after a core reset, before a frame start");
            core_wait(1);
        end
        traffic(0, 0, 0, 0, 0, 8, 8);
        frame_start(0);
        rays_base = u_rays.accepted;
        records_base = u_records.received;
        fills_base = u_axi.brick_requests;
        run_batches(0, 4, 4, "rays after the reset with the root gate closed", 1'b1);
        expect_counters("after the reset with the root gate closed", u_rays.accepted - rays_base,
                        u_records.received - records_base, u_axi.brick_requests - fills_base);
    endtask

    // Fabric reset at a sweep of phases through a frame start issued behind running rays.
    // Trigger 0 counts fabric cycles from the end of the CTRL write, 1 from the first fine
    // burst, 2 from the end of the coarse burst, and 3 from the start of the CTRL write.
    task automatic run_reset_fabric();
        int     trigger [4];
        int     delay [4];
        real    offset [4];
        int     current;
        int     other;
        int     loads;
        int     starts;
        int     accepted;
        longint fall_cycle;

        trigger = '{3, 0, 1, 2};
        delay = '{1, 0, 100, 1};
        offset = '{0.3, 0.5, 0.9, 1.2};

        load_case(0, "sphere", 1'b0);
        load_case(1, "frame2", 1'b0);
        traffic(0, 0, 0, 0, 0, 8, 40);
        configure(0);
        frame_start(0);
        current = 0;

        foreach (trigger[point]) begin
            other = 1 - current;
            accepted = u_rays.accepted;
            send_rays(current, 4, 1'b1);
            while (u_rays.accepted < accepted + 4)
                core_wait(1);
            configure(other);
            if (u_records.outstanding == 0)
                fail($sformatf("point %0d: no ray in flight at the CTRL write", point));
            loads = u_axi.coarse_done;
            starts = u_axi.pyramid_starts;
            u_axi.next_image = other;

            if (trigger[point] == 3) begin
                fork
                    u_ahb.write(CTRL, 32'h1);
                    begin
                        fabric_wait(delay[point]);
                        #(offset[point]);
                        rst_fabric_n = 1'b0;
                    end
                join
            end else begin
                u_ahb.write(CTRL, 32'h1);
                if (trigger[point] == 1)
                    wait (u_axi.pyramid_starts > starts);
                if (trigger[point] == 2)
                    wait (u_axi.coarse_done > loads);
                fabric_wait(delay[point]);
                #(offset[point]);
                rst_fabric_n = 1'b0;
            end
            fall_cycle = fabric_cycle;

            // Transfers inside the reset read 0 and change nothing. Odd points hold the
            // reset for the minimum of 8 cycles, which leaves room for the read alone.
            fabric_wait(3);
            u_ahb.read_expect(MIN_STEP, 32'hFFFF_FFFF, 32'h0, "read during the fabric reset");
            if (point % 2 == 0)
                u_ahb.write(MIN_STEP, 32'h1234);
            while (fabric_cycle < fall_cycle + ((point % 2 == 0) ? 12 : 8))
                fabric_wait(1);
            #0.6;
            rst_fabric_n = 1'b1;

            // The first transfer has its address phase on the fifth edge after the rise
            fabric_wait(3);
            if (point % 2 == 0) begin
                u_ahb.read_expect(MIN_STEP, 32'hFFFF_FFFF, 32'h40, "first read after the fabric reset");
            end else begin
                u_ahb.write(STEP_SCALE, 32'h2345);
                u_ahb.read_expect(STEP_SCALE, 32'hFFFF_FFFF, 32'h2345, "first write after the fabric reset");
                u_ahb.write(STEP_SCALE, 32'h1000);
            end
            expect_defaults("after the fabric reset");

            // Either the core captured intact values and loads the new frame, or the
            // command was dropped and is issued again
            wait_records(50000, "rays in flight across the fabric reset");
            core_wait(200);
            if (u_axi.pyramid_starts > starts)
                wait (u_axi.coarse_done > loads);
            core_wait(100);
            wait_status(PENDING, 32'h0, 20000, "command after the fabric reset");
            if (u_axi.coarse_done > loads) begin
                $display("point %0d: command captured", point);
                u_ahb.read_expect(STATUS, FRAME_VALID, FRAME_VALID, "frame valid after a captured command");
            end else begin
                $display("point %0d: command dropped", point);
                u_ahb.read_expect(STATUS, FRAME_VALID, FRAME_VALID, "frame valid after a dropped command");
                configure(other);
                frame_start(other);
            end
            u_records.clear();
            send_rays(other, 4, 1'b1);
            wait_records(50000, "rays of the new frame");
            current = other;
        end
    endtask

    // Four of the five rays run along brick corner lines and need four bricks for each
    // sample, eight where x crosses a brick. The port takes an address only with no burst
    // outstanding, so an address waits at ARVALID for most of every fill, and a design
    // whose token holder must find the request handshake free starves the holder.
    task automatic run_holder_port();
        int     fills;
        longint start;

        load_case(0, "holder", 1'b0);
        traffic(0, 0, 0, 0, 0, 0, 0);
        u_axi.one_burst = 1'b1;
        configure(0);
        frame_start(0);
        fills = u_axi.brick_requests;
        start = core_cycle;
        send_rays(0, ray_count[0]);
        wait_records(30000, "rays behind a port that takes one burst at a time");
        $display("holder port: %0d records in %0d cycles, %0d fills", ray_count[0], core_cycle - start,
                 u_axi.brick_requests - fills);
        if (u_axi.brick_peak > 1)
            fail($sformatf("%0d brick fills outstanding at a port that takes one burst at a time",
                           u_axi.brick_peak));
        u_axi.one_burst = 1'b0;
    endtask

    // Fabric reset against one non-word transfer. The pin falls between edges 0 and 1 and
    // the logic acts on the reset from edge 3, so an address phase at edge 2 or earlier
    // must get both ERROR cycles and one at edge 3 or later OKAY at once. From edge 3 to
    // the end of the reset the slave shows HREADYOUT high and HRESP low, except in the
    // second ERROR cycle of an address phase at edge 2.
    task automatic reset_against_transfer(input bit write, input logic [2:0] size, input int address_edge,
                                          input realtime offset);
        string       what;
        string       kind;
        realtime     sync_time;
        realtime     address_time;
        realtime     planned_time;
        logic [31:0] data;
        bit          error;
        int          waits;

        kind = "halfword";
        if (size == 3'd0)
            kind = "byte";
        if (write)
            kind = {kind, " write"};
        else
            kind = {kind, " read"};
        what = $sformatf("%s with the address phase at edge %0d", kind, address_edge);
        @(posedge clk_fabric);
        sync_time = $realtime;
        fork
            begin
                fabric_wait(address_edge + 2);
                #0.5;
                u_ahb.probe(write, FINE_SKIP + 12'h4, size, 32'hFFFF_FFFF, data, error, waits, address_time);
            end
            begin
                fabric_wait(4);
                #(offset);
                rst_fabric_n = 1'b0;
                fabric_wait(3);
                for (int edge_number = 3; edge_number < 15; edge_number++) begin
                    bit second_error;
                    if (edge_number == 10) begin
                        #0.6;
                        rst_fabric_n = 1'b1;
                    end
                    second_error = (address_edge == 2 && edge_number == 3);
                    @(negedge clk_fabric);
                    if (!ahb_hreadyout || ahb_hresp != second_error)
                        fail($sformatf("%s: HREADYOUT %b HRESP %b after edge %0d, in the reset", what,
                                       ahb_hreadyout, ahb_hresp, edge_number));
                    @(posedge clk_fabric);
                end
            end
        join

        planned_time = sync_time + (address_edge + 4) * FABRIC_PERIOD;
        if (address_time < planned_time - 0.01 || address_time > planned_time + 0.01)
            fail($sformatf("%s: address phase at %0t, the bench meant %0t", what, address_time, planned_time));
        if (address_edge <= 2 && (!error || waits != 1))
            fail($sformatf("%s: HRESP %b after %0d wait states, expected the two-cycle ERROR", what, error, waits));
        if (address_edge > 2 && (error || waits != 0))
            fail($sformatf("%s: HRESP %b after %0d wait states, expected OKAY at once", what, error, waits));
        if (address_edge > 2 && !write && data != 32'h0)
            fail($sformatf("%s: read %h during the reset", what, data));
        fabric_wait(2);
    endtask

    task automatic run_reset_error();
        realtime offset [2];

        offset = '{0.3, 1.5};
        for (int write = 0; write < 2; write++)
            for (int size = 0; size < 2; size++)
                for (int address_edge = -2; address_edge <= 4; address_edge++)
                    foreach (offset[i])
                        reset_against_transfer(write[0], 3'(size), address_edge, offset[i]);

        u_ahb.read_expect(FINE_SKIP + 12'h4, 32'hFFFF_FFFF, 32'h0, "FINE_SKIP[1] after the resets");
        u_ahb.write(FINE_SKIP + 12'h4, 32'h0400);
        u_ahb.read_expect(FINE_SKIP + 12'h4, 32'hFFFF_FFFF, 32'h0400, "word write after the resets");
        u_ahb.expect_error(1'b1, FINE_SKIP + 12'h4, 3'd1);
    endtask

    // Sequence
    task automatic finish_run();
        failures += u_rays.failures + u_records.failures + u_axi.failures + u_ahb.failures;
        $display("FIGURE cycles %0d", core_cycle);
        $display("records %0d (hit %0d, miss %0d, fill error %0d), dropped %0d, fills %0d, AHB transfers %0d",
                 u_records.received, u_records.status_count[0], u_records.status_count[1],
                 u_records.status_count[2], u_records.dropped, u_axi.brick_requests, u_ahb.transfers);
        if (failures != 0)
            $display("BENCH FAIL %0d errors in run %s", failures, test);
        else
            $display("BENCH PASS");
        $finish;
    endtask

    // Watchdog limits, about three times each run's length on a working design
    function automatic longint run_limit_us(input string name);
        case (name)
            "workload": return 120;
            "lostwake": return 50;
            "misses", "backpressure": return 60;
            "ahb": return 90;
            "reset_fabric": return 200;
            "holder_port": return 50;
            "reset_error": return 8;
            default: return 150;
        endcase
    endfunction

    initial begin
        string  name;
        longint timeout_us;
        if (!$value$plusargs("test=%s", name))
            name = "";
        if (!$value$plusargs("timeout_us=%d", timeout_us))
            timeout_us = run_limit_us(name);
        #(timeout_us * 1000);
        fail($sformatf("watchdog: run %s still going after %0d us", test, timeout_us));
        finish_run();
    end

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "";

        // Both resets from time zero, judged once the synchronizers have acted
        #12;
        judge = 1'b1;
        repeat (11) @(posedge clk_fabric);
        #0.6;
        rst_fabric_n = 1'b1;
        @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
        fabric_wait(8);

        case (test)
            "workload": run_workload();
            "misses": run_misses();
            "backpressure": run_backpressure();
            "ahb": run_ahb();
            "axi_errors": run_axi_errors();
            "frame_change": run_frame_change();
            "reset_core": run_reset_core();
            "reset_fabric": run_reset_fabric();
            "lostwake": run_lostwake();
            "faces_skips": run_faces_skips();
            "holder_port": run_holder_port();
            "reset_error": run_reset_error();
            default: fail($sformatf("unknown run '%s'", test));
        endcase
        if (u_rays.remaining() != 0 || u_records.outstanding != 0)
            fail($sformatf("run ends with %0d rays unsent and %0d records missing", u_rays.remaining(),
                           u_records.outstanding));
        finish_run();
    end

endmodule
