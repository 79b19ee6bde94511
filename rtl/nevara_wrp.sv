// Eye-offset reprojection scheduler and warper, one level.
module nevara_wrp #(
    parameter int LANES = 2
) (
    // CLOCKS AND RESETS
    input  logic        clk_core,
    input  logic        clk_cam,
    input  logic        clk_pix_a,
    input  logic        clk_pix_b,
    input  logic        test_clk,
    input  logic        rst_core_n,
    input  logic        rst_cam_n,
    input  logic        rst_pix_n,

    // TEST
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // CAMERA
    input  logic [63:0] cam_tdata,
    input  logic        cam_tvalid,
    input  logic        cam_tlast,
    input  logic        cam_tuser,
    output logic        cam_tready,

    // POSE AND CONTROL
    input  logic [63:0] pose_tdata,
    input  logic        pose_tvalid,
    input  logic        pose_tlast,
    output logic        pose_tready,
    output logic        pose_irq,

    // DISPLAY
    output logic [31:0] disp_tdata,
    output logic        disp_tvalid,
    output logic        disp_tlast,
    output logic        disp_tuser,
    input  logic        disp_tready,
    output logic        clk_pix_out
);

    localparam int SLICES = 12;
    localparam int REQUESTERS = 2 * LANES;

    // CLOCKS

    logic clk_core_g;
    logic clk_cam_m;
    logic clk_pix_root;
    logic clk_pix;
    logic pix_sel_b;

    dft_clock_mux u_core_clk_mux (
        .clk_func  (clk_core),
        .test_clk  (test_clk),
        .test_mode (test_mode),
        .clk_out   (clk_core_g)
    );

    dft_clock_mux u_cam_clk_mux (
        .clk_func  (clk_cam),
        .test_clk  (test_clk),
        .test_mode (test_mode),
        .clk_out   (clk_cam_m)
    );

    pix_clk_mux u_pix_clk_mux (
        .clk_a    (clk_pix_a),
        .clk_b    (clk_pix_b),
        .rst_n    (rst_pix_n),
        .sel_b    (pix_sel_b),
        .clk_out  (clk_pix_root),
        .clk_port (clk_pix_out)
    );

    dft_clock_mux u_pix_clk_dft_mux (
        .clk_func  (clk_pix_root),
        .test_clk  (test_clk),
        .test_mode (test_mode),
        .clk_out   (clk_pix)
    );

    // RESETS

    logic core_rst;
    logic core_rst_early;
    logic cam_rst;
    logic cam_rst_early;
    logic pix_rst;
    logic pix_rst_early;

    reset_sync u_core_rst (
        .clk       (clk_core_g),
        .rst_n     (rst_core_n),
        .rst_early (core_rst_early),
        .rst       (core_rst)
    );

    reset_sync u_cam_rst (
        .clk       (clk_cam_m),
        .rst_n     (rst_cam_n),
        .rst_early (cam_rst_early),
        .rst       (cam_rst)
    );

    reset_sync u_pix_rst (
        .clk       (clk_pix),
        .rst_n     (rst_pix_n),
        .rst_early (pix_rst_early),
        .rst       (pix_rst)
    );

    // SCAN
    // Chains are stitched in layout, so the RTL only holds the ports.
    logic unused_scan;

    assign unused_scan = ^{scan_in, scan_en};
    assign scan_out    = '0;

    // NETS

    // CONFIGURATION
    logic                cfg_enable;
    logic                cfg_rate_b;
    logic [10:0]         cfg_cam_rows;
    logic [10:0]         cfg_active_width;
    logic [10:0]         cfg_active_lines;
    logic [11:0]         cfg_total_width;
    logic [10:0]         cfg_total_lines;
    logic [15:0]         cfg_perf_words;

    // POSE TABLES
    logic [2*2*9*32-1:0] hom_coef;
    logic [1:0]          hom_valid;
    logic [1:0]          hom_free;
    logic [1:0]          hom_done;
    logic [2*32*16-1:0]  depth_wa;
    logic [2*32*16-1:0]  depth_wb;
    logic [1:0][6:0]     depth_row;
    logic [1:0]          depth_valid;
    logic [1:0]          depth_free;

    // FLAGS
    logic                flag_cam_short;
    logic                flag_cam_long;
    logic                flag_cam_abort;
    logic                flag_clamp;
    logic                flag_late;
    logic                flag_all_late;
    logic                flag_bound;
    logic                flag_perf;
    logic [8:0]          flag_set;

    // SHADOW REGISTERS
    logic                shadow_req;
    logic                shadow_ack;
    logic                shadow_rate_b;
    logic                shadow_rate_write;
    logic [9:0]          shadow_active_words;
    logic [10:0]         shadow_active_lines;
    logic [10:0]         shadow_total_words;
    logic [10:0]         shadow_total_lines;
    logic [23:0]         shadow_fill;

    // INGEST STREAM
    logic                wr_valid;
    logic                wr_ready;
    logic [255:0]        wr_data;
    logic [6:0]          wr_word;
    logic [10:0]         wr_row;
    logic                wr_frame_start;
    logic                wr_row_end;
    logic                wr_row_bad;
    logic                wr_abort;
    logic                cam_frame_start_seen;

    // RING
    logic [SLICES-1:0]   sl_wr_valid;
    logic [7:0]          sl_wr_addr;
    logic [255:0]        sl_wr_data;
    logic [SLICES-1:0]   sl_wr_stall;
    logic [SLICES-1:0]   sl_rd_valid;
    logic [SLICES*8-1:0] sl_rd_addr;
    logic [SLICES*256-1:0] sl_rd_data;
    logic [15:0]         arrived_abs;
    logic [15:0]         retire_ptr;
    logic [31:0]         slot_bad;
    logic                cam_frame_valid;
    logic                bound_ready;
    logic [15:0]         bound_base;
    logic [10:0]         bad_from;
    logic                frame_bind;
    logic                bind_point;
    logic                next_row_started;

    // BOUNDS QUEUE
    logic                bq_push;
    logic [19:0]         bq_tag;
    logic [15:0]         bq_base;
    logic [10:0]         bq_first;
    logic [10:0]         bq_last;
    logic [15:0]         bq_wc;
    logic                bq_set;
    logic                bq_fill;
    logic                bq_full;
    logic [15:0]         line_floor_abs;
    logic                line_floor_valid;
    logic [1:0]          set_busy;

    // HEAD SPAN
    logic                head_valid;
    logic [19:0]         head_tag;
    logic [15:0]         head_base;
    logic [10:0]         head_first;
    logic [10:0]         head_last;
    logic [15:0]         head_wc;
    logic                head_set;
    logic                head_fill;
    logic [10:0]         head_bad_from;
    logic                lanes_ready;
    logic                head_release;
    logic                span_done;

    // COORDINATES, ONE FIELD A LANE
    logic [LANES-1:0]    cg_ready;
    logic [LANES-1:0]    cg_drop;
    logic [LANES-1:0]    cg_pend_gen;
    logic [LANES-1:0]    cf_valid;
    logic [LANES-1:0]    cf_first;
    logic [LANES-1:0]    cf_gen;
    logic [LANES-1:0]    cf_inside;
    logic [LANES*11-1:0] cf_row1;
    logic [LANES*5-1:0]  cf_slot0;
    logic [LANES*5-1:0]  cf_slot1;
    logic [LANES*7-1:0]  cf_word_lo;
    logic [LANES*7-1:0]  cf_word_hi;
    logic [LANES*7-1:0]  cf_place_lo;
    logic [LANES*7-1:0]  cf_place_hi;
    logic [LANES*20-1:0] cf_col;
    logic [LANES*8-1:0]  cf_fu;
    logic [LANES*8-1:0]  cf_fv;
    logic [LANES*8-1:0]  cf_fc;
    logic                cf_pop;

    // FETCH AND FILTER
    logic [REQUESTERS-1:0]     rq_valid;
    logic [REQUESTERS*5-1:0]   rq_slot;
    logic [REQUESTERS*7-1:0]   rq_word;
    logic [REQUESTERS-1:0]     rq_grant;
    logic [REQUESTERS-1:0]     rd_valid;
    logic [REQUESTERS*256-1:0] rd_data;
    logic [LANES-1:0]          px_fill;
    logic [LANES*8-1:0]        px_fu;
    logic [LANES*8-1:0]        px_fv;
    logic [LANES*8-1:0]        px_fc;
    logic [LANES*20-1:0]       px_col;
    logic [LANES*4-1:0]        win_load;
    logic [LANES*16-1:0]       lane_pix;
    logic [LANES-1:0]          lane_pix_fill;

    // DISPLAY FIFO AND RASTER
    logic                fifo_wr_valid;
    logic [33:0]         fifo_wr_data;
    logic                fifo_wr_first;
    logic [19:0]         fifo_wr_tag;
    logic                fifo_credit_ok;
    logic                fifo_head_valid;
    logic [19:0]         fifo_head_tag;
    logic                fifo_head_complete;
    logic [33:0]         fifo_rd_data;
    logic                fifo_rd_word;
    logic                fifo_rd_discard;
    logic [10:0]         disp_pos_line;
    logic [3:0]          disp_pos_frame;
    logic [10:0]         disp_pos_total_lines;
    logic                disp_pos_valid;
    logic                disp_pos_new;
    logic                core_flush;

    // POSE AND CONTROL

    // The rate and the total size reach the pixel domain only through the shadow copy. Binding
    // takes the line count that the display publishes with its position, so it always matches
    // the raster that is running.
    logic unused_config;

    assign unused_config = ^{cfg_rate_b, cfg_total_width, cfg_total_lines};
    assign flag_set      = {flag_perf, flag_bound, flag_all_late, flag_late, flag_clamp,
                       flag_cam_abort, flag_cam_long, flag_cam_short, 1'b0};

    pose_rx u_pose_rx (
        .clk                 (clk_core_g),
        .rst                 (core_rst),
        .rst_early           (core_rst_early),
        .pix_flush           (core_flush),
        .pose_tdata          (pose_tdata),
        .pose_tvalid         (pose_tvalid),
        .pose_tlast          (pose_tlast),
        .pose_tready         (pose_tready),
        .pose_irq            (pose_irq),
        .cfg_enable          (cfg_enable),
        .cfg_rate_b          (cfg_rate_b),
        .cfg_cam_rows        (cfg_cam_rows),
        .cfg_active_width    (cfg_active_width),
        .cfg_active_lines    (cfg_active_lines),
        .cfg_total_width     (cfg_total_width),
        .cfg_total_lines     (cfg_total_lines),
        .cfg_perf_words      (cfg_perf_words),
        .hom_coef            (hom_coef),
        .hom_valid           (hom_valid),
        .hom_free            (hom_free),
        .depth_wa            (depth_wa),
        .depth_wb            (depth_wb),
        .depth_row           (depth_row),
        .depth_valid         (depth_valid),
        .depth_free          (depth_free),
        .flag_set            (flag_set),
        .shadow_req          (shadow_req),
        .shadow_ack          (shadow_ack),
        .shadow_rate_b       (shadow_rate_b),
        .shadow_rate_write   (shadow_rate_write),
        .shadow_active_words (shadow_active_words),
        .shadow_active_lines (shadow_active_lines),
        .shadow_total_words  (shadow_total_words),
        .shadow_total_lines  (shadow_total_lines),
        .shadow_fill         (shadow_fill)
    );

    // INGEST AND RING

    cam_ingest u_cam_ingest (
        .clk_cam              (clk_cam_m),
        .cam_rst              (cam_rst),
        .cam_rst_early        (cam_rst_early),
        .cam_tdata            (cam_tdata),
        .cam_tvalid           (cam_tvalid),
        .cam_tlast            (cam_tlast),
        .cam_tuser            (cam_tuser),
        .cam_tready           (cam_tready),
        .clk_core             (clk_core_g),
        .core_rst             (core_rst),
        .cfg_cam_rows         (cfg_cam_rows),
        .wr_valid             (wr_valid),
        .wr_ready             (wr_ready),
        .wr_data              (wr_data),
        .wr_word              (wr_word),
        .wr_row               (wr_row),
        .wr_frame_start       (wr_frame_start),
        .wr_row_end           (wr_row_end),
        .wr_row_bad           (wr_row_bad),
        .wr_abort             (wr_abort),
        .cam_frame_start_seen (cam_frame_start_seen),
        .flag_cam_short       (flag_cam_short),
        .flag_cam_long        (flag_cam_long),
        .flag_cam_abort       (flag_cam_abort)
    );

    ring_ctrl u_ring_ctrl (
        .clk                  (clk_core_g),
        .rst                  (core_rst),
        .cfg_cam_rows         (cfg_cam_rows),
        .wr_valid             (wr_valid),
        .wr_ready             (wr_ready),
        .wr_data              (wr_data),
        .wr_word              (wr_word),
        .wr_row               (wr_row),
        .wr_frame_start       (wr_frame_start),
        .wr_row_end           (wr_row_end),
        .wr_row_bad           (wr_row_bad),
        .wr_abort             (wr_abort),
        .cam_frame_start_seen (cam_frame_start_seen),
        .sl_wr_valid          (sl_wr_valid),
        .sl_wr_addr           (sl_wr_addr),
        .sl_wr_data           (sl_wr_data),
        .sl_wr_stall          (sl_wr_stall),
        .frame_bind           (frame_bind),
        .retire_ptr           (retire_ptr),
        .arrived_abs          (arrived_abs),
        .next_row_started     (next_row_started),
        .slot_bad             (slot_bad),
        .cam_frame_valid      (cam_frame_valid),
        .bound_ready          (bound_ready),
        .bound_base           (bound_base),
        .bad_from             (bad_from)
    );

    // Slice P*6+G holds column group G of the slots of parity P.
    for (genvar group = 0; group < 6; group++) begin : g_group
        for (genvar parity = 0; parity < 2; parity++) begin : g_parity
            localparam int S = parity * 6 + group;

            ring_slice u_slice (
                .clk         (clk_core_g),
                .rst         (core_rst),
                .sl_rd_valid (sl_rd_valid[S]),
                .sl_rd_addr  (sl_rd_addr[S*8 +: 8]),
                .sl_wr_valid (sl_wr_valid[S]),
                .sl_wr_addr  (sl_wr_addr),
                .sl_wr_data  (sl_wr_data),
                .sl_wr_stall (sl_wr_stall[S]),
                .sl_rd_data  (sl_rd_data[S*256 +: 256])
            );
        end
    end

    // SCHEDULER

    span_bounds u_span_bounds (
        .clk              (clk_core_g),
        .rst              (core_rst),
        .core_flush       (core_flush),
        .cfg_enable       (cfg_enable),
        .cfg_cam_rows     (cfg_cam_rows),
        .cfg_active_width (cfg_active_width),
        .cfg_active_lines (cfg_active_lines),
        .cfg_total_lines  (disp_pos_total_lines),
        .hom_coef         (hom_coef),
        .hom_valid        (hom_valid),
        .hom_free         (hom_done),
        .depth_wa         (depth_wa),
        .depth_wb         (depth_wb),
        .depth_row        (depth_row),
        .depth_valid      (depth_valid),
        .depth_free       (depth_free),
        .disp_pos_line    (disp_pos_line),
        .disp_pos_frame   (disp_pos_frame),
        .disp_pos_valid   (disp_pos_valid),
        .disp_pos_new     (disp_pos_new),
        .cam_frame_valid  (cam_frame_valid),
        .bound_ready      (bound_ready),
        .bound_base       (bound_base),
        .arrived_abs      (arrived_abs),
        .frame_bind       (frame_bind),
        .bind_point       (bind_point),
        .flag_bound       (flag_bound),
        .bq_push          (bq_push),
        .bq_tag           (bq_tag),
        .bq_base          (bq_base),
        .bq_first         (bq_first),
        .bq_last          (bq_last),
        .bq_wc            (bq_wc),
        .bq_set           (bq_set),
        .bq_fill          (bq_fill),
        .bq_full          (bq_full),
        .line_floor_abs   (line_floor_abs),
        .line_floor_valid (line_floor_valid),
        .set_busy         (set_busy)
    );

    // A set is written only while no span of it is queued, in flight or being set up, even
    // after a disable has made it invalid.
    assign hom_free = hom_done & ~set_busy;

    span_sched u_span_sched (
        .clk              (clk_core_g),
        .rst              (core_rst),
        .core_flush       (core_flush),
        .cfg_enable       (cfg_enable),
        .cfg_perf_words   (cfg_perf_words),
        .bq_push          (bq_push),
        .bq_tag           (bq_tag),
        .bq_base          (bq_base),
        .bq_first         (bq_first),
        .bq_last          (bq_last),
        .bq_wc            (bq_wc),
        .bq_set           (bq_set),
        .bq_fill          (bq_fill),
        .bq_full          (bq_full),
        .line_floor_abs   (line_floor_abs),
        .line_floor_valid (line_floor_valid),
        .frame_bind       (frame_bind),
        .set_busy         (set_busy),
        .arrived_abs      (arrived_abs),
        .next_row_started (next_row_started),
        .bound_base       (bound_base),
        .bad_from         (bad_from),
        .retire_ptr       (retire_ptr),
        .disp_pos_line    (disp_pos_line),
        .disp_pos_frame   (disp_pos_frame),
        .disp_pos_valid   (disp_pos_valid),
        .head_valid       (head_valid),
        .head_tag         (head_tag),
        .head_base        (head_base),
        .head_first       (head_first),
        .head_last        (head_last),
        .head_wc          (head_wc),
        .head_set         (head_set),
        .head_fill        (head_fill),
        .head_bad_from    (head_bad_from),
        .lanes_ready      (lanes_ready),
        .head_release     (head_release),
        .span_done        (span_done),
        .fifo_wr_valid    (fifo_wr_valid),
        .fifo_wr_first    (fifo_wr_first),
        .fifo_credit_ok   (fifo_credit_ok),
        .flag_clamp       (flag_clamp),
        .flag_late        (flag_late),
        .flag_perf        (flag_perf)
    );

    // LANES
    // One setup unit blends the coefficients and steps the span for every lane, so the lanes
    // share its handshake and coordinate FIFO control. Lane control takes one copy per lane.
    logic                setup_ready;
    logic                setup_drop;
    logic                setup_pend_gen;
    logic                setup_valid;
    logic                setup_first;
    logic                setup_gen;
    logic                sp_advance;
    logic                sp_start;
    logic                sp_num_start;
    logic signed [47:0]  sp_d_start;
    logic signed [47:0]  sp_nu_start;
    logic signed [47:0]  sp_nv_start;
    logic signed [33:0]  sp_a_d;
    logic signed [33:0]  sp_a_x;
    logic signed [33:0]  sp_a_y;
    logic signed [33:0]  sp_d_step;
    logic signed [33:0]  sp_nu_step;
    logic signed [33:0]  sp_nv_step;
    logic [10:0]         sp_first;
    logic [10:0]         sp_last;
    logic [4:0]          sp_base;
    logic                sp_fifo_write;
    logic                sp_fifo_wr_ptr;
    logic                sp_fifo_rd_ptr;

    span_setup u_span_setup (
        .clk            (clk_core_g),
        .rst            (core_rst),
        .flush          (core_flush),
        .head_valid     (head_valid),
        .head_tag       (head_tag),
        .head_base      (head_base[4:0]),
        .head_first     (head_first),
        .head_last      (head_last),
        .head_wc        (head_wc),
        .head_set       (head_set),
        .head_fill      (head_fill),
        .span_release   (head_release),
        .hom_coef       (hom_coef),
        .cg_ready       (setup_ready),
        .cg_drop        (setup_drop),
        .cg_pend_gen    (setup_pend_gen),
        .cf_valid       (setup_valid),
        .cf_first       (setup_first),
        .cf_gen         (setup_gen),
        .cf_pop         (cf_pop),
        .sp_advance     (sp_advance),
        .sp_start       (sp_start),
        .sp_num_start   (sp_num_start),
        .sp_d_start     (sp_d_start),
        .sp_nu_start    (sp_nu_start),
        .sp_nv_start    (sp_nv_start),
        .sp_a_d         (sp_a_d),
        .sp_a_x         (sp_a_x),
        .sp_a_y         (sp_a_y),
        .sp_d_step      (sp_d_step),
        .sp_nu_step     (sp_nu_step),
        .sp_nv_step     (sp_nv_step),
        .sp_first       (sp_first),
        .sp_last        (sp_last),
        .sp_base        (sp_base),
        .sp_fifo_write  (sp_fifo_write),
        .sp_fifo_wr_ptr (sp_fifo_wr_ptr),
        .sp_fifo_rd_ptr (sp_fifo_rd_ptr)
    );

    assign cg_ready    = {LANES{setup_ready}};
    assign cg_drop     = {LANES{setup_drop}};
    assign cg_pend_gen = {LANES{setup_pend_gen}};
    assign cf_valid    = {LANES{setup_valid}};
    assign cf_first    = {LANES{setup_first}};
    assign cf_gen      = {LANES{setup_gen}};

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        coord_gen #(
            .LANE (k)
        ) u_coord_gen (
            .clk            (clk_core_g),
            .sp_advance     (sp_advance),
            .sp_start       (sp_start),
            .sp_num_start   (sp_num_start),
            .sp_d_start     (sp_d_start),
            .sp_nu_start    (sp_nu_start),
            .sp_nv_start    (sp_nv_start),
            .sp_a_d         (sp_a_d),
            .sp_a_x         (sp_a_x),
            .sp_a_y         (sp_a_y),
            .sp_d_step      (sp_d_step),
            .sp_nu_step     (sp_nu_step),
            .sp_nv_step     (sp_nv_step),
            .sp_first       (sp_first),
            .sp_last        (sp_last),
            .sp_base        (sp_base),
            .sp_fifo_write  (sp_fifo_write),
            .sp_fifo_wr_ptr (sp_fifo_wr_ptr),
            .sp_fifo_rd_ptr (sp_fifo_rd_ptr),
            .cfg_cam_rows   (cfg_cam_rows),
            .cf_inside      (cf_inside[k]),
            .cf_row1        (cf_row1[k*11 +: 11]),
            .cf_slot0       (cf_slot0[k*5 +: 5]),
            .cf_slot1       (cf_slot1[k*5 +: 5]),
            .cf_word_lo     (cf_word_lo[k*7 +: 7]),
            .cf_word_hi     (cf_word_hi[k*7 +: 7]),
            .cf_place_lo    (cf_place_lo[k*7 +: 7]),
            .cf_place_hi    (cf_place_hi[k*7 +: 7]),
            .cf_col         (cf_col[k*20 +: 20]),
            .cf_fu          (cf_fu[k*8 +: 8]),
            .cf_fv          (cf_fv[k*8 +: 8]),
            .cf_fc          (cf_fc[k*8 +: 8])
        );

        bilinear_lane u_lane (
            .clk      (clk_core_g),
            .px_fill  (px_fill[k]),
            .px_fu    (px_fu[k*8 +: 8]),
            .px_fv    (px_fv[k*8 +: 8]),
            .px_fc    (px_fc[k*8 +: 8]),
            .px_col   (px_col[k*20 +: 20]),
            .win_load (win_load[k*4 +: 4]),
            .rd_data  (rd_data),
            .pix      (lane_pix[k*16 +: 16]),
            .pix_fill (lane_pix_fill[k])
        );
    end

    // The lanes address the ring by slot, which is the head base modulo 32.
    logic unused_head_base;

    assign unused_head_base = ^head_base[15:5];

    lane_ctrl u_lane_ctrl (
        .clk            (clk_core_g),
        .rst            (core_rst),
        .flush          (core_flush),
        .head_tag       (head_tag),
        .head_fill      (head_fill),
        .head_bad_from  (head_bad_from),
        .span_release   (head_release),
        .lanes_ready    (lanes_ready),
        .span_done      (span_done),
        .cg_ready       (cg_ready),
        .cg_drop        (cg_drop),
        .cg_pend_gen    (cg_pend_gen),
        .cf_valid       (cf_valid),
        .cf_first       (cf_first),
        .cf_gen         (cf_gen),
        .cf_inside      (cf_inside),
        .cf_row1        (cf_row1),
        .cf_slot0       (cf_slot0),
        .cf_slot1       (cf_slot1),
        .cf_word_lo     (cf_word_lo),
        .cf_word_hi     (cf_word_hi),
        .cf_place_lo    (cf_place_lo),
        .cf_place_hi    (cf_place_hi),
        .cf_col         (cf_col),
        .cf_fu          (cf_fu),
        .cf_fv          (cf_fv),
        .cf_fc          (cf_fc),
        .cf_pop         (cf_pop),
        .slot_bad       (slot_bad),
        .rq_valid       (rq_valid),
        .rq_slot        (rq_slot),
        .rq_word        (rq_word),
        .rq_grant       (rq_grant),
        .rd_valid       (rd_valid),
        .px_fill        (px_fill),
        .px_fu          (px_fu),
        .px_fv          (px_fv),
        .px_fc          (px_fc),
        .px_col         (px_col),
        .win_load       (win_load),
        .lane_pix       (lane_pix),
        .lane_pix_fill  (lane_pix_fill),
        .fifo_credit_ok (fifo_credit_ok),
        .fifo_wr_valid  (fifo_wr_valid),
        .fifo_wr_data   (fifo_wr_data),
        .fifo_wr_first  (fifo_wr_first),
        .fifo_wr_tag    (fifo_wr_tag)
    );

    read_xbar #(
        .LANES (LANES)
    ) u_read_xbar (
        .clk         (clk_core_g),
        .rst         (core_rst),
        .rq_valid    (rq_valid),
        .rq_slot     (rq_slot),
        .rq_word     (rq_word),
        .rq_grant    (rq_grant),
        .sl_rd_valid (sl_rd_valid),
        .sl_rd_addr  (sl_rd_addr),
        .sl_rd_data  (sl_rd_data),
        .rd_valid    (rd_valid),
        .rd_data     (rd_data)
    );

    // DISPLAY

    disp_fifo u_disp_fifo (
        .clk_core       (clk_core_g),
        .core_rst       (core_rst),
        .fifo_wr_valid  (fifo_wr_valid),
        .fifo_wr_data   (fifo_wr_data),
        .fifo_wr_first  (fifo_wr_first),
        .fifo_wr_tag    (fifo_wr_tag),
        .fifo_credit_ok (fifo_credit_ok),
        .clk_pix        (clk_pix),
        .pix_rst        (pix_rst),
        .head_valid     (fifo_head_valid),
        .head_tag       (fifo_head_tag),
        .head_complete  (fifo_head_complete),
        .rd_data        (fifo_rd_data),
        .rd_word        (fifo_rd_word),
        .rd_discard     (fifo_rd_discard)
    );

    disp_out u_disp_out (
        .clk_pix              (clk_pix),
        .pix_rst              (pix_rst),
        .pix_rst_early        (pix_rst_early),
        .disp_tdata           (disp_tdata),
        .disp_tvalid          (disp_tvalid),
        .disp_tlast           (disp_tlast),
        .disp_tuser           (disp_tuser),
        .disp_tready          (disp_tready),
        .head_valid           (fifo_head_valid),
        .head_tag             (fifo_head_tag),
        .head_complete        (fifo_head_complete),
        .rd_data              (fifo_rd_data),
        .rd_word              (fifo_rd_word),
        .rd_discard           (fifo_rd_discard),
        .sel_b                (pix_sel_b),
        .shadow_req           (shadow_req),
        .shadow_rate_b        (shadow_rate_b),
        .shadow_rate_write    (shadow_rate_write),
        .shadow_active_words  (shadow_active_words),
        .shadow_active_lines  (shadow_active_lines),
        .shadow_total_words   (shadow_total_words),
        .shadow_total_lines   (shadow_total_lines),
        .shadow_fill          (shadow_fill),
        .shadow_ack           (shadow_ack),
        .clk_core             (clk_core_g),
        .core_rst             (core_rst),
        .cfg_enable           (cfg_enable),
        .bind_point           (bind_point),
        .disp_pos_line        (disp_pos_line),
        .disp_pos_frame       (disp_pos_frame),
        .disp_pos_total_lines (disp_pos_total_lines),
        .disp_pos_valid       (disp_pos_valid),
        .disp_pos_new         (disp_pos_new),
        .core_flush           (core_flush),
        .flag_all_late        (flag_all_late)
    );

endmodule
