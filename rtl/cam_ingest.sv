// Camera stream ingest: crossing FIFO, beat and row counting, and the word packer.
module cam_ingest (
    // CAMERA DOMAIN
    input  logic         clk_cam,
    input  logic         cam_rst,
    input  logic         cam_rst_early,
    input  logic [63:0]  cam_tdata,
    input  logic         cam_tvalid,
    input  logic         cam_tlast,
    input  logic         cam_tuser,
    output logic         cam_tready,

    // CORE DOMAIN
    input  logic         clk_core,
    input  logic         core_rst,
    input  logic [10:0]  cfg_cam_rows,
    output logic         wr_valid,
    input  logic         wr_ready,
    output logic [255:0] wr_data,
    output logic [6:0]   wr_word,
    output logic [10:0]  wr_row,
    output logic         wr_frame_start,
    output logic         wr_row_end,
    output logic         wr_row_bad,
    output logic         wr_abort,
    output logic         cam_frame_start_seen,
    output logic         flag_cam_short,
    output logic         flag_cam_long,
    output logic         flag_cam_abort
);

    localparam int DEPTH = 16;
    localparam int PTR_W = 5;
    localparam int ENTRY_W = 66;
    localparam logic [8:0] LAST_BEAT = 9'd383;
    localparam logic [6:0] LAST_WORD = 7'd95;

    // CAMERA SIDE

    logic [ENTRY_W-1:0] fifo_mem [DEPTH];   // beat, tlast, tuser
    logic [PTR_W-1:0]   wr_ptr_q;
    logic [PTR_W-1:0]   wr_gray_q;
    logic [PTR_W-1:0]   rd_gray_cam;
    logic [PTR_W-1:0]   rd_ptr_cam;
    logic               flush_req_cam;
    logic               wr_flush_q;
    logic               wr_settle_q;
    logic               tready_q;
    logic               cam_write;
    logic [PTR_W-1:0]   cam_count;
    logic               cam_blocked;

    // FLUSH HANDSHAKE
    // The write pointer is cleared only once the read side is flushing, so the reader never sees
    // a pointer that jumps back. After its own reset the camera side also waits for that request.
    logic flush_req_q;

    sync_2ff u_sync_flush_req (
        .clk (clk_cam),
        .d   (flush_req_q),
        .q   (flush_req_cam)
    );

    always_ff @(posedge clk_cam) begin
        wr_flush_q <= flush_req_cam;
    end

    always_ff @(posedge clk_cam) begin
        wr_settle_q <= cam_rst | (wr_settle_q & ~flush_req_cam);
    end

    // POINTERS
    logic [PTR_W-1:0] rd_gray_q;

    sync_2ff #(.WIDTH(PTR_W)) u_sync_rd_gray (
        .clk (clk_cam),
        .d   (rd_gray_q),
        .q   (rd_gray_cam)
    );

    always_comb begin
        rd_ptr_cam[PTR_W-1] = rd_gray_cam[PTR_W-1];
        for (int i = PTR_W - 2; i >= 0; i--) begin
            rd_ptr_cam[i] = rd_ptr_cam[i+1] ^ rd_gray_cam[i];
        end
    end

    assign cam_write = cam_tvalid & cam_tready;
    assign cam_count = wr_ptr_q - rd_ptr_cam;

    always_ff @(posedge clk_cam) begin
        if (wr_flush_q) begin
            wr_ptr_q  <= '0;
            wr_gray_q <= '0;
        end else if (cam_write) begin
            wr_ptr_q  <= wr_ptr_q + 1'b1;
            wr_gray_q <= (wr_ptr_q + 1'b1) ^ ((wr_ptr_q + 1'b1) >> 1);
        end
    end

    always_ff @(posedge clk_cam) begin
        if (cam_write) begin
            fifo_mem[wr_ptr_q[PTR_W-2:0]] <= {cam_tdata, cam_tlast, cam_tuser};
        end
    end

    // READY
    // A write is assumed whenever tready was 1, so the room test never looks at cam_tvalid.
    // The early reset and the flush request drop tready in the cycle before each takes effect.
    assign cam_blocked = cam_rst | cam_rst_early | wr_settle_q | flush_req_cam | wr_flush_q;

    always_ff @(posedge clk_cam) begin
        tready_q <= ~cam_blocked & ({1'b0, cam_count} + {5'd0, tready_q} < 6'(DEPTH));
    end

    assign cam_tready = tready_q & ~cam_rst_early & ~flush_req_cam;

    // CORE SIDE

    logic [PTR_W-1:0] wr_gray_core;
    logic             cam_rst_core;
    logic             flush_ack_core;
    logic             rd_flush;
    logic [PTR_W-1:0] rd_ptr_q;
    logic             fifo_empty;
    logic             beat_take;
    logic [63:0]      beat_data;
    logic             beat_last;
    logic             beat_user;

    sync_2ff #(.WIDTH(PTR_W)) u_sync_wr_gray (
        .clk (clk_core),
        .d   (wr_gray_q),
        .q   (wr_gray_core)
    );

    // The camera reset is sent held until the flush request comes back, so the core never misses
    // a short one.
    sync_2ff u_sync_cam_rst (
        .clk (clk_core),
        .d   (wr_settle_q),
        .q   (cam_rst_core)
    );

    sync_2ff u_sync_flush_ack (
        .clk (clk_core),
        .d   (wr_flush_q),
        .q   (flush_ack_core)
    );

    // FLUSH REQUEST
    always_ff @(posedge clk_core) begin
        flush_req_q <= core_rst | cam_rst_core | (flush_req_q & ~flush_ack_core);
    end

    assign rd_flush = flush_req_q | flush_ack_core;

    // READ POINTER
    always_ff @(posedge clk_core) begin
        if (rd_flush) begin
            rd_ptr_q  <= '0;
            rd_gray_q <= '0;
        end else if (beat_take) begin
            rd_ptr_q  <= rd_ptr_q + 1'b1;
            rd_gray_q <= (rd_ptr_q + 1'b1) ^ ((rd_ptr_q + 1'b1) >> 1);
        end
    end

    assign fifo_empty = rd_flush | (rd_gray_q == wr_gray_core);
    assign {beat_data, beat_last, beat_user} = fifo_mem[rd_ptr_q[PTR_W-2:0]];

    // ROW AND FRAME STATE
    typedef enum logic [2:0] {
        S_IDLE,    // no frame, beats dropped until tuser
        S_ROW,     // beats of a row
        S_LONG,    // tail of a long row, dropped up to tlast
        S_PAD,     // padding words of a bad row
        S_ABORT    // marker for a frame that ended early
    } state_t;

    state_t      state_q;
    state_t      state_d;
    logic [8:0]  beat_q;
    logic [8:0]  beat_d;
    logic [10:0] row_q;
    logic [10:0] row_d;
    logic        frame_full_q;
    logic        frame_full_d;
    logic        abort_pending_q;
    logic        abort_pending_d;
    logic        cam_rst_seen_q;
    logic        cam_reset_event;
    logic [191:0] pack_q;

    logic        out_free;
    logic        emit;
    logic        emit_data;
    logic        emit_row_end;
    logic        emit_bad;
    logic        emit_abort;
    logic [6:0]  emit_word;
    logic        flag_short_d;
    logic        flag_long_d;
    logic        flag_abort_d;
    logic        start_seen_d;
    logic        row_last;
    logic        frame_done;
    logic        frame_started;

    assign out_free        = ~wr_valid | wr_ready;
    assign cam_reset_event = cam_rst_core & ~cam_rst_seen_q;
    assign row_last        = (row_q + 1'b1) == cfg_cam_rows;
    assign frame_done      = row_q == cfg_cam_rows;
    assign frame_started   = (row_q != '0) | (beat_q != '0);

    always_comb begin
        state_d         = state_q;
        beat_d          = beat_q;
        row_d           = row_q;
        frame_full_d    = frame_full_q;
        abort_pending_d = abort_pending_q;
        beat_take       = 1'b0;
        emit            = 1'b0;
        emit_data       = 1'b0;
        emit_row_end    = 1'b0;
        emit_bad        = 1'b0;
        emit_abort      = 1'b0;
        emit_word       = beat_q[8:2];
        flag_short_d    = 1'b0;
        flag_long_d     = 1'b0;
        flag_abort_d    = 1'b0;
        start_seen_d    = 1'b0;

        // CAMERA RESET
        // The FIFO is flushed meanwhile, so no beat is taken in this cycle.
        if (cam_reset_event) begin
            frame_full_d = 1'b0;
            case (state_q)
                S_ROW: begin
                    flag_abort_d = 1'b1;
                    if (beat_q == '0) begin
                        state_d = S_ABORT;
                    end else begin
                        state_d         = S_PAD;
                        abort_pending_d = 1'b1;
                    end
                end
                S_LONG: begin
                    if (frame_done) begin
                        state_d = S_IDLE;
                    end else begin
                        state_d      = S_ABORT;
                        flag_abort_d = 1'b1;
                    end
                end
                S_PAD: begin
                    flag_abort_d    = ~abort_pending_q;
                    abort_pending_d = 1'b1;
                end
                default: begin
                end
            endcase
        end else begin
            case (state_q)
                S_IDLE: begin
                    // The start beat stays in the FIFO and is taken as beat 0 of row 0.
                    if (!fifo_empty) begin
                        if (beat_user) begin
                            state_d      = S_ROW;
                            row_d        = '0;
                            beat_d       = '0;
                            frame_full_d = 1'b0;
                            start_seen_d = 1'b1;
                        end else begin
                            beat_take = 1'b1;
                            if (frame_full_q) begin
                                frame_full_d = 1'b0;
                                flag_abort_d = 1'b1;
                            end
                        end
                    end
                end

                S_ROW: begin
                    if (!fifo_empty && beat_user && frame_started) begin
                        flag_abort_d = 1'b1;
                        if (beat_q == '0) begin
                            state_d = S_ABORT;
                        end else begin
                            state_d         = S_PAD;
                            abort_pending_d = 1'b1;
                        end
                    end else if (!fifo_empty && out_free) begin
                        beat_take = 1'b1;
                        beat_d    = beat_q + 1'b1;
                        if (beat_last || beat_q[1:0] == 2'd3) begin
                            emit      = 1'b1;
                            emit_data = 1'b1;
                        end
                        if (beat_q == LAST_BEAT) begin
                            emit_row_end = 1'b1;
                            beat_d       = '0;
                            row_d        = row_q + 1'b1;
                            if (!beat_last) begin
                                state_d     = S_LONG;
                                flag_long_d = 1'b1;
                            end else if (row_last) begin
                                state_d      = S_IDLE;
                                frame_full_d = 1'b1;
                            end
                        end else if (beat_last) begin
                            flag_short_d = 1'b1;
                            if (beat_q[8:2] == LAST_WORD) begin
                                emit_row_end = 1'b1;
                                emit_bad     = 1'b1;
                                beat_d       = '0;
                                row_d        = row_q + 1'b1;
                                if (row_last) begin
                                    state_d      = S_IDLE;
                                    frame_full_d = 1'b1;
                                end
                            end else begin
                                state_d = S_PAD;
                                beat_d  = {beat_q[8:2] + 1'b1, 2'b00};
                            end
                        end
                    end
                end

                S_LONG: begin
                    if (!fifo_empty) begin
                        if (beat_user) begin
                            if (frame_done) begin
                                state_d = S_IDLE;
                            end else begin
                                state_d      = S_ABORT;
                                flag_abort_d = 1'b1;
                            end
                        end else begin
                            beat_take = 1'b1;
                            if (beat_last) begin
                                if (frame_done) begin
                                    state_d      = S_IDLE;
                                    frame_full_d = 1'b1;
                                end else begin
                                    state_d = S_ROW;
                                end
                            end
                        end
                    end
                end

                S_PAD: begin
                    if (out_free) begin
                        emit     = 1'b1;
                        emit_bad = 1'b1;
                        beat_d   = {beat_q[8:2] + 1'b1, 2'b00};
                        if (beat_q[8:2] == LAST_WORD) begin
                            emit_row_end = 1'b1;
                            beat_d       = '0;
                            if (abort_pending_q) begin
                                state_d = S_ABORT;
                            end else begin
                                row_d = row_q + 1'b1;
                                if (row_last) begin
                                    state_d      = S_IDLE;
                                    frame_full_d = 1'b1;
                                end else begin
                                    state_d = S_ROW;
                                end
                            end
                        end
                    end
                end

                S_ABORT: begin
                    if (out_free) begin
                        emit            = 1'b1;
                        emit_abort      = 1'b1;
                        abort_pending_d = 1'b0;
                        state_d         = S_IDLE;
                    end
                end

                default: begin
                    state_d = S_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_rst) begin
            state_q         <= S_IDLE;
            beat_q          <= '0;
            row_q           <= '0;
            frame_full_q    <= 1'b0;
            abort_pending_q <= 1'b0;
            cam_rst_seen_q  <= 1'b0;
        end else begin
            state_q         <= state_d;
            beat_q          <= beat_d;
            row_q           <= row_d;
            frame_full_q    <= frame_full_d;
            abort_pending_q <= abort_pending_d;
            cam_rst_seen_q  <= cam_rst_core;
        end
    end

    // PACKER
    always_ff @(posedge clk_core) begin
        if (beat_take) begin
            pack_q <= {beat_data, pack_q[191:64]};
        end
    end

    // WRITE STREAM
    always_ff @(posedge clk_core) begin
        if (core_rst) begin
            wr_valid <= 1'b0;
        end else if (out_free) begin
            wr_valid <= emit;
        end
    end

    always_ff @(posedge clk_core) begin
        if (emit && out_free) begin
            wr_word        <= emit_word;
            wr_row         <= row_q;
            wr_frame_start <= ~emit_abort & (row_q == '0) & (emit_word == '0);
            wr_row_end     <= emit_row_end;
            wr_row_bad     <= emit_bad;
            wr_abort       <= emit_abort;
        end
    end

    always_ff @(posedge clk_core) begin
        if (emit_data && out_free) begin
            wr_data <= {beat_data, pack_q};
        end
    end

    // FLAGS
    always_ff @(posedge clk_core) begin
        if (core_rst) begin
            flag_cam_short       <= 1'b0;
            flag_cam_long        <= 1'b0;
            flag_cam_abort       <= 1'b0;
            cam_frame_start_seen <= 1'b0;
        end else begin
            flag_cam_short       <= flag_short_d;
            flag_cam_long        <= flag_long_d;
            flag_cam_abort       <= flag_abort_d;
            cam_frame_start_seen <= start_seen_d;
        end
    end

endmodule
