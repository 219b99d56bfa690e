// TSDF raycaster top level: clocks, resets, crossings and the units around the march loop
module raycaster #(
    parameter int RAYS = 18
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         clk_fabric,
    input  logic         rst_fabric_n,

    input  logic         ray_valid,
    output logic         ray_ready,
    input  logic [171:0] ray_data,

    output logic         hit_valid,
    input  logic         hit_ready,
    output logic [95:0]  hit_data,

    output logic         axi_arvalid,
    input  logic         axi_arready,
    output logic [39:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    input  logic [127:0] axi_rdata,
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,

    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0]  scan_out
);

    localparam int OUT_DEPTH = 8;

    // Scan chains are stitched in the layout.
    assign scan_out = '0;

    // resets
    logic rst_core;
    logic rst_fabric;

    reset_sync u_core_reset (
        .clk      (clk_core),
        .rst_n_in (rst_core_n),
        .scan_mode(scan_mode),
        .rst_out  (rst_core)
    );

    reset_sync u_fabric_reset (
        .clk      (clk_fabric),
        .rst_n_in (rst_fabric_n),
        .scan_mode(scan_mode),
        .rst_out  (rst_fabric)
    );

    // fabric to core synchronizers
    logic req;
    logic snap_req;
    logic req_sync;
    logic snap_req_sync;

    sync_bit u_req_sync (
        .clk(clk_core),
        .d  (req),
        .q  (req_sync)
    );

    sync_bit u_snap_req_sync (
        .clk(clk_core),
        .d  (snap_req),
        .q  (snap_req_sync)
    );

    // core to fabric synchronizers
    logic ack;
    logic snap_ack;
    logic status_frame_valid;
    logic status_rays;
    logic status_fill_error;
    logic ack_sync;
    logic snap_ack_sync;
    logic frame_valid_sync;
    logic rays_sync;
    logic fill_error_sync;
    logic core_reset_sync;

    sync_bit u_ack_sync (
        .clk(clk_fabric),
        .d  (ack),
        .q  (ack_sync)
    );

    sync_bit u_snap_ack_sync (
        .clk(clk_fabric),
        .d  (snap_ack),
        .q  (snap_ack_sync)
    );

    sync_bit u_frame_valid_sync (
        .clk(clk_fabric),
        .d  (status_frame_valid),
        .q  (frame_valid_sync)
    );

    sync_bit u_rays_sync (
        .clk(clk_fabric),
        .d  (status_rays),
        .q  (rays_sync)
    );

    sync_bit u_fill_error_sync (
        .clk(clk_fabric),
        .d  (status_fill_error),
        .q  (fill_error_sync)
    );

    sync_bit u_core_reset_sync (
        .clk(clk_fabric),
        .d  (rst_core),
        .q  (core_reset_sync)
    );

    // root clock gate
    logic clk_root;
    logic root_enable;
    logic clock_running;
    logic cmd_busy;
    logic hit_busy;
    logic fill_idle;
    logic loop_idle;
    logic rays_in_flight;

    // Ray_valid opens the gate directly so that every edge that can complete an intake
    // transfer reaches the loop. Every other term comes straight from a flop (fill idle from
    // two), because the gate sits at the root and sees its clock about one insertion delay
    // before the flops that launch the enable.
    assign root_enable = rst_core
                       | ray_valid
                       | req_sync
                       | snap_req_sync
                       | cmd_busy
                       | rays_in_flight
                       | ~loop_idle
                       | ~fill_idle
                       | hit_busy;

    clock_gate u_root_gate (
        .clk        (clk_core),
        .enable     (root_enable),
        .test_enable(scan_en),
        .gated_clk  (clk_root)
    );

    assert property (@(posedge clk_core) rst_core |-> u_root_gate.enable);

    always_ff @(posedge clk_core) begin
        clock_running <= root_enable;
    end

    // fabric registers
    logic         shadow_frame_start;
    logic [39:10] shadow_volume_base;
    logic [39:10] shadow_pyramid_base;
    logic [15:0]  shadow_min_step;
    logic [15:0]  shadow_step_scale;
    logic [255:0] shadow_fine_skip;
    logic [255:0] shadow_coarse_skip;
    logic [191:0] snapshot;

    ahb_regs u_ahb_regs (
        .clk                (clk_fabric),
        .rst                (rst_fabric),
        .scan_en            (scan_en),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .ack_sync           (ack_sync),
        .snap_ack_sync      (snap_ack_sync),
        .frame_valid_sync   (frame_valid_sync),
        .rays_sync          (rays_sync),
        .fill_error_sync    (fill_error_sync),
        .core_reset_sync    (core_reset_sync),
        .snapshot           (snapshot),
        .req                (req),
        .snap_req           (snap_req),
        .shadow_frame_start (shadow_frame_start),
        .shadow_volume_base (shadow_volume_base),
        .shadow_pyramid_base(shadow_pyramid_base),
        .shadow_min_step    (shadow_min_step),
        .shadow_step_scale  (shadow_step_scale),
        .shadow_fine_skip   (shadow_fine_skip),
        .shadow_coarse_skip (shadow_coarse_skip)
    );

    // command control
    logic [39:0]  cfg_volume_base;
    logic [39:0]  cfg_pyramid_base;
    logic [15:0]  cfg_min_step;
    logic [15:0]  cfg_step_scale;
    logic [255:0] cfg_fine_skip;
    logic [255:0] cfg_coarse_skip;
    logic         intake_open;
    logic         cache_invalidate;
    logic         pyr_load_start;
    logic         pyr_load_done;
    logic         error_event;
    logic         perf_sample;
    logic         perf_miss;
    logic         perf_ray;
    logic         perf_fill;
    logic         credit_return;

    cmd_ctrl u_cmd_ctrl (
        .clk                (clk_root),
        .rst                (rst_core),
        .scan_en            (scan_en),
        .req_sync           (req_sync),
        .snap_req_sync      (snap_req_sync),
        .shadow_frame_start (shadow_frame_start),
        .shadow_volume_base (shadow_volume_base),
        .shadow_pyramid_base(shadow_pyramid_base),
        .shadow_min_step    (shadow_min_step),
        .shadow_step_scale  (shadow_step_scale),
        .shadow_fine_skip   (shadow_fine_skip),
        .shadow_coarse_skip (shadow_coarse_skip),
        .loop_idle          (loop_idle),
        .rays_in_flight     (rays_in_flight),
        .fill_idle          (fill_idle),
        .pyr_load_done      (pyr_load_done),
        .error_event        (error_event),
        .perf_sample        (perf_sample),
        .perf_miss          (perf_miss),
        .perf_fill          (perf_fill),
        .perf_ray           (perf_ray),
        .perf_record        (credit_return),
        .ack                (ack),
        .snap_ack           (snap_ack),
        .snapshot           (snapshot),
        .status_frame_valid (status_frame_valid),
        .status_rays        (status_rays),
        .status_fill_error  (status_fill_error),
        .cfg_volume_base    (cfg_volume_base),
        .cfg_pyramid_base   (cfg_pyramid_base),
        .cfg_min_step       (cfg_min_step),
        .cfg_step_scale     (cfg_step_scale),
        .cfg_fine_skip      (cfg_fine_skip),
        .cfg_coarse_skip    (cfg_coarse_skip),
        .intake_open        (intake_open),
        .cache_invalidate   (cache_invalidate),
        .pyr_load_start     (pyr_load_start),
        .busy               (cmd_busy)
    );

    // march loop
    logic         loop_ray_ready;
    logic         fill_req_valid;
    logic         fill_req_ready;
    logic [14:0]  fill_req_brick;
    logic [3:0]   fill_req_slot;
    logic         fill_wr_valid;
    logic         fill_wr_ready;
    logic [3:0]   fill_wr_slot;
    logic [3:0]   fill_wr_word;
    logic [511:0] fill_wr_data;
    logic         fill_wr_last;
    logic         fill_wr_error;
    logic         pyr_wr_valid;
    logic         pyr_wr_macro;
    logic [7:0]   pyr_wr_addr;
    logic [255:0] pyr_wr_data;
    logic         coarse_wr_valid;
    logic [255:0] coarse_wr_data;
    logic         hit_out_valid;
    logic [1:0]   hit_out_status;
    logic [22:0]  hit_out_pixel;
    logic [15:0]  hit_out_t;
    logic [15:0]  hit_out_step;
    logic [13:0]  hit_out_f_prev;
    logic [13:0]  hit_out_f_cur;
    logic [95:0]  hit_out_corners;
    logic [44:0]  hit_out_frac;
    logic [3:0]   hit_out_weight;

    // The loop sees and answers ray_valid only once its clock is known to run, so that
    // both sides agree on every intake transfer. The running flag reaches ray_ready through
    // the intake enable, which the loop takes straight into ray_ready, so that no gate sits
    // between the loop's late ray_ready and the port.
    logic loop_ray_valid;
    logic loop_intake_open;

    assign loop_ray_valid = ray_valid & clock_running;
    assign loop_intake_open = intake_open & clock_running;
    assign ray_ready = loop_ray_ready;

    march_loop #(
        .RAYS     (RAYS),
        .OUT_DEPTH(OUT_DEPTH)
    ) u_march_loop (
        .clk             (clk_root),
        .rst             (rst_core),
        .scan_en         (scan_en),
        .ray_valid       (loop_ray_valid),
        .ray_ready       (loop_ray_ready),
        .ray_data        (ray_data),
        .intake_open     (loop_intake_open),
        .loop_idle       (loop_idle),
        .cfg_min_step    (cfg_min_step),
        .cfg_step_scale  (cfg_step_scale),
        .cfg_fine_skip   (cfg_fine_skip),
        .cfg_coarse_skip (cfg_coarse_skip),
        .cache_invalidate(cache_invalidate),
        .fill_req_valid  (fill_req_valid),
        .fill_req_ready  (fill_req_ready),
        .fill_req_brick  (fill_req_brick),
        .fill_req_slot   (fill_req_slot),
        .fill_wr_valid   (fill_wr_valid),
        .fill_wr_ready   (fill_wr_ready),
        .fill_wr_slot    (fill_wr_slot),
        .fill_wr_word    (fill_wr_word),
        .fill_wr_data    (fill_wr_data),
        .fill_wr_last    (fill_wr_last),
        .fill_wr_error   (fill_wr_error),
        .pyr_wr_valid    (pyr_wr_valid),
        .pyr_wr_macro    (pyr_wr_macro),
        .pyr_wr_addr     (pyr_wr_addr),
        .pyr_wr_data     (pyr_wr_data),
        .coarse_wr_valid (coarse_wr_valid),
        .coarse_wr_data  (coarse_wr_data),
        .hit_out_valid   (hit_out_valid),
        .hit_out_status  (hit_out_status),
        .hit_out_pixel   (hit_out_pixel),
        .hit_out_t       (hit_out_t),
        .hit_out_step    (hit_out_step),
        .hit_out_f_prev  (hit_out_f_prev),
        .hit_out_f_cur   (hit_out_f_cur),
        .hit_out_corners (hit_out_corners),
        .hit_out_frac    (hit_out_frac),
        .hit_out_weight  (hit_out_weight),
        .credit_return   (credit_return),
        .perf_sample     (perf_sample),
        .perf_miss       (perf_miss),
        .perf_ray        (perf_ray),
        .rays_in_flight  (rays_in_flight)
    );

    // brick and pyramid fills
    fill_unit u_fill_unit (
        .clk             (clk_root),
        .rst             (rst_core),
        .scan_en         (scan_en),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_arlen       (axi_arlen),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .axi_rlast       (axi_rlast),
        .fill_req_valid  (fill_req_valid),
        .fill_req_ready  (fill_req_ready),
        .fill_req_brick  (fill_req_brick),
        .fill_req_slot   (fill_req_slot),
        .fill_wr_valid   (fill_wr_valid),
        .fill_wr_ready   (fill_wr_ready),
        .fill_wr_slot    (fill_wr_slot),
        .fill_wr_word    (fill_wr_word),
        .fill_wr_data    (fill_wr_data),
        .fill_wr_last    (fill_wr_last),
        .fill_wr_error   (fill_wr_error),
        .pyr_wr_valid    (pyr_wr_valid),
        .pyr_wr_macro    (pyr_wr_macro),
        .pyr_wr_addr     (pyr_wr_addr),
        .pyr_wr_data     (pyr_wr_data),
        .coarse_wr_valid (coarse_wr_valid),
        .coarse_wr_data  (coarse_wr_data),
        .cfg_volume_base (cfg_volume_base),
        .cfg_pyramid_base(cfg_pyramid_base),
        .pyr_load_start  (pyr_load_start),
        .pyr_load_done   (pyr_load_done),
        .fill_idle       (fill_idle),
        .error_event     (error_event),
        .perf_fill       (perf_fill)
    );

    // hit records
    hit_unit #(
        .OUT_DEPTH(OUT_DEPTH)
    ) u_hit_unit (
        .clk            (clk_root),
        .rst            (rst_core),
        .scan_en        (scan_en),
        .hit_out_valid  (hit_out_valid),
        .hit_out_status (hit_out_status),
        .hit_out_pixel  (hit_out_pixel),
        .hit_out_t      (hit_out_t),
        .hit_out_step   (hit_out_step),
        .hit_out_f_prev (hit_out_f_prev),
        .hit_out_f_cur  (hit_out_f_cur),
        .hit_out_corners(hit_out_corners),
        .hit_out_frac   (hit_out_frac),
        .hit_out_weight (hit_out_weight),
        .hit_valid      (hit_valid),
        .hit_ready      (hit_ready),
        .hit_data       (hit_data),
        .credit_return  (credit_return),
        .busy           (hit_busy)
    );

endmodule
