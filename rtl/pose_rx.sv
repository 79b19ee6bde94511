// Pose and control packet decoder with homography sets, depth slots, registers and flags.
module pose_rx (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 rst_early,
    input  logic                 pix_flush,    // the pixel domain is in reset

    // PORT
    input  logic [63:0]          pose_tdata,
    input  logic                 pose_tvalid,
    input  logic                 pose_tlast,
    output logic                 pose_tready,
    output logic                 pose_irq,

    // CONFIGURATION
    output logic                 cfg_enable,
    output logic                 cfg_rate_b,
    output logic [10:0]          cfg_cam_rows,
    output logic [10:0]          cfg_active_width,
    output logic [10:0]          cfg_active_lines,
    output logic [11:0]          cfg_total_width,
    output logic [10:0]          cfg_total_lines,
    output logic [15:0]          cfg_perf_words,

    // HOMOGRAPHY SETS AND DEPTH SLOTS
    output logic [2*2*9*32-1:0]  hom_coef,    // ((set*2+plane)*9+k)*32
    output logic [1:0]           hom_valid,
    input  logic [1:0]           hom_free,
    output logic [2*32*16-1:0]   depth_wa,    // (slot*32+region)*16
    output logic [2*32*16-1:0]   depth_wb,
    output logic [1:0][6:0]      depth_row,
    output logic [1:0]           depth_valid,
    input  logic [1:0]           depth_free,

    // FLAGS
    input  logic [8:0]           flag_set,

    // PIXEL SHADOW SOURCE
    output logic                 shadow_req,
    input  logic                 shadow_ack,   // from the pixel domain
    output logic                 shadow_rate_b,
    output logic                 shadow_rate_write,  // the copy carries a CONTROL write
    output logic [9:0]           shadow_active_words,
    output logic [10:0]          shadow_active_lines,
    output logic [10:0]          shadow_total_words,
    output logic [10:0]          shadow_total_lines,
    output logic [23:0]          shadow_fill
);

    localparam logic [7:0] TYPE_HOMOGRAPHY = 8'h01;
    localparam logic [7:0] TYPE_DEPTH      = 8'h02;
    localparam logic [7:0] TYPE_CONFIG     = 8'h03;

    localparam logic [15:0] ADDR_CONTROL    = 16'h0000;
    localparam logic [15:0] ADDR_CAM_ROWS   = 16'h0001;
    localparam logic [15:0] ADDR_ACTIVE     = 16'h0002;
    localparam logic [15:0] ADDR_TOTAL      = 16'h0003;
    localparam logic [15:0] ADDR_FILL       = 16'h0004;
    localparam logic [15:0] ADDR_IRQ_MASK   = 16'h0005;
    localparam logic [15:0] ADDR_FLAG_CLEAR = 16'h0006;
    localparam logic [15:0] ADDR_PERF_WORDS = 16'h0007;

    localparam int FLAG_PKT_ERR = 0;
    localparam int FLAG_PERF    = 8;

    // PACKET STATE
    typedef enum logic [1:0] {
        P_IDLE,    // waiting for a header
        P_CHECK,   // header seen, not yet accepted
        P_HEAD,    // header accepted on the next handshake
        P_BODY
    } packet_state_t;

    typedef enum logic [1:0] {
        K_DROP,
        K_HOMOGRAPHY,
        K_DEPTH,
        K_CONFIG
    } packet_kind_t;

    packet_state_t state_q;
    packet_kind_t  kind_q;
    logic          tready_q;
    logic [7:0]    header_type_q;
    logic          header_set_q;
    logic [10:0]   header_row_q;
    logic [5:0]    body_index_q;
    logic          header_take;
    logic          body_take;
    logic          packet_go;
    logic          packet_wait;
    packet_kind_t  packet_kind;
    logic          length_ok;
    logic          packet_done;
    logic          packet_error;

    logic          hom_next_q;             // set that the next HOMOGRAPHY must name
    logic          depth_slot_q;           // slot that the next DEPTH fills
    logic [6:0]    depth_row_next_q;
    logic          disable_write;
    logic [6:0]    region_rows;
    logic [4:0]    spans;

    assign header_take = pose_tvalid & pose_tready & (state_q == P_HEAD);
    assign body_take   = pose_tvalid & pose_tready & (state_q == P_BODY);
    assign region_rows = cfg_active_lines[10:4];
    assign spans       = cfg_active_width[10:6];

    // ADMISSION
    // The header is held on the port, pose_tready low, until the set or slot that it fills is
    // free. A header that names the wrong set or row is taken at once and dropped.
    always_comb begin
        packet_go   = 1'b1;
        packet_kind = K_DROP;
        case (header_type_q)
            TYPE_HOMOGRAPHY: begin
                if (header_set_q == hom_next_q) begin
                    packet_kind = K_HOMOGRAPHY;
                    packet_go   = hom_free[hom_next_q];
                end
            end
            TYPE_DEPTH: begin
                if (header_row_q == {4'd0, depth_row_next_q}) begin
                    packet_kind = K_DEPTH;
                    packet_go   = depth_free[depth_slot_q];
                end
            end
            TYPE_CONFIG: begin
                packet_kind = K_CONFIG;
            end
            default: begin
            end
        endcase
    end

    assign packet_wait = ~packet_go;

    always_comb begin
        case (kind_q)
            K_HOMOGRAPHY: length_ok = body_index_q == 6'd8;
            K_DEPTH:      length_ok = body_index_q == {1'b0, spans - 1'b1};
            K_CONFIG:     length_ok = 1'b1;
            default:      length_ok = 1'b0;
        endcase
    end

    assign packet_done  = body_take & pose_tlast & length_ok;
    assign packet_error = (header_take & pose_tlast) | (body_take & pose_tlast & ~length_ok);

    always_ff @(posedge clk) begin
        if (rst) begin
            state_q  <= P_IDLE;
            kind_q   <= K_DROP;
            tready_q <= 1'b0;
        end else begin
            case (state_q)
                P_IDLE: begin
                    if (pose_tvalid) begin
                        state_q <= P_CHECK;
                    end
                end
                P_CHECK: begin
                    if (!packet_wait) begin
                        state_q  <= P_HEAD;
                        kind_q   <= packet_kind;
                        tready_q <= 1'b1;
                    end
                end
                P_HEAD: begin
                    if (header_take) begin
                        state_q  <= pose_tlast ? P_IDLE : P_BODY;
                        tready_q <= ~pose_tlast;
                    end
                end
                default: begin
                    if (body_take && pose_tlast) begin
                        state_q  <= P_IDLE;
                        tready_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign pose_tready = tready_q & ~rst_early;

    // HEADER FIELDS
    always_ff @(posedge clk) begin
        if (state_q == P_IDLE) begin
            header_type_q <= pose_tdata[63:56];
            header_set_q  <= pose_tdata[0];
            header_row_q  <= pose_tdata[10:0];
        end
    end

    always_ff @(posedge clk) begin
        if (header_take) begin
            body_index_q <= '0;
        end else if (body_take && body_index_q != 6'd63) begin
            body_index_q <= body_index_q + 1'b1;
        end
    end

    // HOMOGRAPHY SETS
    logic [31:0] hom_q [2][2][9];

    always_ff @(posedge clk) begin
        if (body_take && kind_q == K_HOMOGRAPHY) begin
            for (int k = 0; k < 9; k++) begin
                if (body_index_q == 6'(k)) begin
                    hom_q[header_set_q][0][k] <= pose_tdata[31:0];
                    hom_q[header_set_q][1][k] <= pose_tdata[63:32];
                end
            end
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_hom_set
        for (genvar p = 0; p < 2; p++) begin : g_hom_plane
            for (genvar k = 0; k < 9; k++) begin : g_hom_coef
                assign hom_coef[((s*2+p)*9+k)*32 +: 32] = hom_q[s][p][k];
            end
        end
    end

    // A set stays valid until the header that overwrites it is taken.
    always_ff @(posedge clk) begin
        if (rst) begin
            hom_next_q <= 1'b0;
            hom_valid  <= '0;
        end else begin
            if (state_q == P_CHECK && !packet_wait && packet_kind == K_HOMOGRAPHY) begin
                hom_valid[hom_next_q] <= 1'b0;
            end
            if (packet_done && kind_q == K_HOMOGRAPHY) begin
                hom_valid[header_set_q] <= 1'b1;
                hom_next_q              <= ~hom_next_q;
            end
            if (disable_write) begin
                hom_valid  <= '0;
                hom_next_q <= 1'b0;
            end
        end
    end

    // DEPTH SLOTS
    logic [15:0] depth_wa_q [2][32];
    logic [15:0] depth_wb_q [2][32];

    always_ff @(posedge clk) begin
        if (body_take && kind_q == K_DEPTH && !body_index_q[5]) begin
            depth_wa_q[depth_slot_q][body_index_q[4:0]] <= pose_tdata[15:0];
            depth_wb_q[depth_slot_q][body_index_q[4:0]] <= pose_tdata[31:16];
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_depth_slot
        for (genvar r = 0; r < 32; r++) begin : g_depth_region
            assign depth_wa[(s*32+r)*16 +: 16] = depth_wa_q[s][r];
            assign depth_wb[(s*32+r)*16 +: 16] = depth_wb_q[s][r];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            depth_slot_q     <= 1'b0;
            depth_row_next_q <= '0;
            depth_valid      <= '0;
            depth_row        <= '0;
        end else begin
            if (state_q == P_CHECK && !packet_wait && packet_kind == K_DEPTH) begin
                depth_valid[depth_slot_q] <= 1'b0;
            end
            if (packet_done && kind_q == K_DEPTH) begin
                depth_valid[depth_slot_q] <= 1'b1;
                depth_row[depth_slot_q]   <= depth_row_next_q;
                depth_slot_q              <= ~depth_slot_q;
                depth_row_next_q          <= (depth_row_next_q + 1'b1 == region_rows) ? '0 : depth_row_next_q + 1'b1;
            end
            if (disable_write) begin
                depth_valid      <= '0;
                depth_row_next_q <= '0;
            end
        end
    end

    // CONFIG BEATS
    // Each beat is one register write and acts one cycle after it is taken.
    logic        config_valid_q;
    logic [15:0] config_addr_q;
    logic [26:0] config_value_q;
    logic        raster_write;
    logic        write_ok;
    logic        write_bad;
    logic        write_control;
    logic        write_shadowed;
    logic [7:0]  flag_clear;

    always_ff @(posedge clk) begin
        if (rst) begin
            config_valid_q <= 1'b0;
        end else begin
            config_valid_q <= body_take & (kind_q == K_CONFIG);
        end
    end

    always_ff @(posedge clk) begin
        if (body_take) begin
            config_addr_q  <= pose_tdata[47:32];
            config_value_q <= pose_tdata[26:0];
        end
    end

    // Raster registers refuse writes while enabled.
    assign raster_write = (config_addr_q == ADDR_CAM_ROWS) | (config_addr_q == ADDR_ACTIVE) | (config_addr_q == ADDR_TOTAL);
    assign write_bad    = config_valid_q & ((config_addr_q > ADDR_PERF_WORDS) | (raster_write & cfg_enable));
    assign write_ok     = config_valid_q & ~write_bad;

    assign write_control  = write_ok & (config_addr_q == ADDR_CONTROL);
    assign write_shadowed = write_control | (write_ok & ((config_addr_q == ADDR_ACTIVE) | (config_addr_q == ADDR_TOTAL) | (config_addr_q == ADDR_FILL)));

    // Display frames are counted again from the next enable, so a disable forgets the sets and
    // slots already sent and the order that the next packets must follow.
    assign disable_write  = write_control & ~config_value_q[0] & cfg_enable;
    assign flag_clear     = (write_ok && config_addr_q == ADDR_FLAG_CLEAR) ? config_value_q[7:0] : '0;

    // REGISTERS
    logic [8:0] irq_mask_q;
    logic [23:0] cfg_fill;

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_enable       <= 1'b0;
            cfg_rate_b       <= 1'b0;
            cfg_cam_rows     <= 11'd1536;
            cfg_active_width <= 11'd1920;
            cfg_active_lines <= 11'd1920;
            cfg_total_width  <= 12'd2000;
            cfg_total_lines  <= 11'd2000;
            cfg_fill         <= 24'h808010;
            irq_mask_q       <= '0;
            cfg_perf_words   <= '0;
        end else if (write_ok) begin
            case (config_addr_q)
                ADDR_CONTROL: begin
                    cfg_enable <= config_value_q[0];
                    cfg_rate_b <= config_value_q[1];
                end
                ADDR_CAM_ROWS: begin
                    cfg_cam_rows <= config_value_q[10:0];
                end
                ADDR_ACTIVE: begin
                    cfg_active_width <= config_value_q[10:0];
                    cfg_active_lines <= config_value_q[26:16];
                end
                ADDR_TOTAL: begin
                    cfg_total_width <= config_value_q[11:0];
                    cfg_total_lines <= config_value_q[26:16];
                end
                ADDR_FILL: begin
                    cfg_fill <= config_value_q[23:0];
                end
                ADDR_IRQ_MASK: begin
                    irq_mask_q <= config_value_q[8:0];
                end
                ADDR_PERF_WORDS: begin
                    cfg_perf_words <= config_value_q[15:0];
                end
                default: begin
                end
            endcase
        end
    end

    // FLAGS AND INTERRUPT
    // A set wins over a clear in the same cycle. PERF is an event and is not held.
    logic [7:0] flags_q;
    logic [8:0] flags_set_all;
    logic [8:0] flags_d;
    logic [8:0] irq_mask_d;

    assign flags_set_all = flag_set | (9'(packet_error | write_bad) << FLAG_PKT_ERR);
    assign flags_d       = {flags_set_all[FLAG_PERF], (flags_q & ~flag_clear) | flags_set_all[7:0]};
    assign irq_mask_d    = (write_ok && config_addr_q == ADDR_IRQ_MASK) ? config_value_q[8:0] : irq_mask_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            flags_q  <= '0;
            pose_irq <= 1'b0;
        end else begin
            flags_q  <= flags_d[7:0];
            pose_irq <= |(flags_d & irq_mask_d);
        end
    end

    // SHADOW SOURCE
    // The copy seen by the pixel domain changes only while no request is open. Writes that come
    // meanwhile are collected and sent together once the acknowledge is back. The rate goes with
    // a copy only after a CONTROL write, so a core reset followed by size writes keeps the rate.
    logic shadow_ack_core;
    logic shadow_dirty_q;
    logic rate_dirty_q;
    logic shadow_send;

    sync_2ff u_sync_shadow_ack (
        .clk (clk),
        .d   (shadow_ack),
        .q   (shadow_ack_core)
    );

    // Writes of one CONFIG packet go out as one copy, so the display never takes a new ACTIVE
    // with the old TOTAL of the same packet.
    logic config_open;

    assign config_open = ((state_q == P_BODY) & (kind_q == K_CONFIG)) | config_valid_q;
    assign shadow_send = shadow_dirty_q & (shadow_req == shadow_ack_core) & ~config_open & ~pix_flush;

    // The pixel side resets its acknowledge to 0, and in either reset the request follows the
    // acknowledge, so that no reset leaves a request open and the display never takes an old copy
    // again. Writes made during a pixel reset are sent after it.
    always_ff @(posedge clk) begin
        if (rst || pix_flush) begin
            shadow_req <= shadow_ack_core;
        end else begin
            shadow_req <= shadow_req ^ shadow_send;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            shadow_dirty_q    <= 1'b0;
            rate_dirty_q      <= 1'b0;
            shadow_rate_write <= 1'b0;
        end else begin
            shadow_dirty_q <= (shadow_dirty_q & ~shadow_send) | write_shadowed;
            rate_dirty_q   <= (rate_dirty_q & ~shadow_send) | write_control;
            if (shadow_send) begin
                shadow_rate_write <= rate_dirty_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (shadow_send) begin
            shadow_rate_b       <= cfg_rate_b;
            shadow_active_words <= cfg_active_width[10:1];
            shadow_active_lines <= cfg_active_lines;
            shadow_total_words  <= cfg_total_width[11:1];
            shadow_total_lines  <= cfg_total_lines;
            shadow_fill         <= cfg_fill;
        end
    end

endmodule
