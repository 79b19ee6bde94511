// Display raster and stream master with fill, late discard and shadow registers.
module disp_out (
    // PIXEL DOMAIN
    input  logic        clk_pix,
    input  logic        pix_rst,
    input  logic        pix_rst_early,
    output logic [31:0] disp_tdata,
    output logic        disp_tvalid,
    output logic        disp_tlast,
    output logic        disp_tuser,
    input  logic        disp_tready,
    input  logic        head_valid,
    input  logic [19:0] head_tag,
    input  logic        head_complete,
    input  logic [33:0] rd_data,
    output logic        rd_word,
    output logic        rd_discard,
    output logic        sel_b,

    // SHADOW SOURCE (core values held stable while a request is open)
    input  logic        shadow_req,
    input  logic        shadow_rate_b,
    input  logic        shadow_rate_write,    // the rate is part of this copy
    input  logic [9:0]  shadow_active_words,  // ACTIVE_WIDTH / 2
    input  logic [10:0] shadow_active_lines,
    input  logic [10:0] shadow_total_words,   // TOTAL_WIDTH / 2
    input  logic [10:0] shadow_total_lines,
    input  logic [23:0] shadow_fill,
    output logic        shadow_ack,

    // CORE DOMAIN
    input  logic        clk_core,
    input  logic        core_rst,
    input  logic        cfg_enable,
    input  logic        bind_point,
    output logic [10:0] disp_pos_line,
    output logic [3:0]  disp_pos_frame,
    output logic [10:0] disp_pos_total_lines,
    output logic        disp_pos_valid,
    output logic        disp_pos_new,
    output logic        core_flush,
    output logic        flag_all_late
);

    // PIXEL SIDE

    // SHADOW REGISTERS
    logic        sh_rate_b_q;
    logic [9:0]  sh_active_words_q;
    logic [10:0] sh_active_lines_q;
    logic [10:0] sh_total_words_q;
    logic [10:0] sh_total_lines_q;
    logic [23:0] sh_fill_q;
    logic        shadow_req_pix;
    logic        shadow_ack_q;

    // RASTER
    logic [10:0] x_q;                       // word time in the line
    logic [10:0] y_q;
    logic [3:0]  frame_q;
    logic        line_active;
    logic        word_active;
    logic        active;
    logic        span_start;
    logic [4:0]  span_index;
    logic        line_end;
    logic        frame_end;
    logic        load;
    logic        shadow_take;
    logic        size_change;

    // SPANS
    logic        showing_q;
    logic        show_start;
    logic [19:0] position_tag;
    logic [4:0]  earliest_span;
    logic [19:0] earliest_tag;
    logic        head_late;

    // OUTPUT
    logic [31:0] fill_word;
    logic [31:0] span_word;

    sync_2ff u_sync_shadow_req (
        .clk (clk_pix),
        .d   (shadow_req),
        .q   (shadow_req_pix)
    );

    assign line_active  = y_q < sh_active_lines_q;
    assign word_active  = x_q < {1'b0, sh_active_words_q};
    assign active       = line_active & word_active;
    assign span_start   = x_q[4:0] == 5'd0;
    assign span_index   = x_q[9:5];
    assign line_end     = x_q >= sh_total_words_q - 1'b1;
    assign frame_end    = line_end & (y_q >= sh_total_lines_q - 1'b1);
    assign load         = ~disp_tvalid | disp_tready;

    // SHADOW TAKE
    // The copy is taken at any word time in vertical blank. A new size restarts the blank at the
    // new first line, so the raster never runs on from a position that the new size lacks.
    assign shadow_take = load & ~line_active & (shadow_req_pix != shadow_ack_q);
    assign size_change = (shadow_active_words != sh_active_words_q) | (shadow_active_lines != sh_active_lines_q)
                       | (shadow_total_words != sh_total_words_q) | (shadow_total_lines != sh_total_lines_q);

    // LATE TEST
    // A span is late once none of its word times is still to come. That is any span before the
    // next word time's span, or before the span after it when that word time is inside a span.
    function automatic logic tag_before(input logic [19:0] a, input logic [19:0] b);
        logic [3:0] frame_diff;
        frame_diff = b[19:16] - a[19:16];
        if (frame_diff == 4'd0) begin
            return a[15:0] < b[15:0];
        end
        return ~frame_diff[3];
    endfunction

    assign position_tag  = {frame_q, y_q, span_index};
    assign earliest_span = ~word_active ? 5'd31 : (span_start ? span_index : span_index + 1'b1);
    assign earliest_tag  = {frame_q, y_q, earliest_span};
    assign head_late     = tag_before(head_tag, earliest_tag);

    assign show_start = load & active & span_start & head_valid & head_complete & (head_tag == position_tag);
    // The head of a span being shown is always present unless the FIFO was flushed by a reset,
    // so an empty head ends the span with fill and never pulls in words of a later span.
    assign rd_word    = load & active & (show_start | (showing_q & ~span_start & head_valid));
    assign rd_discard = head_valid & head_complete & head_late & ~showing_q;

    assign fill_word = {sh_fill_q[23:16], sh_fill_q[7:0], sh_fill_q[15:8], sh_fill_q[7:0]};
    assign span_word = {rd_data[33] ? fill_word[31:16] : rd_data[31:16],
                        rd_data[32] ? fill_word[15:0] : rd_data[15:0]};

    // RASTER AND SPAN STATE
    // A pixel reset starts the raster at the first line of the reset size's vertical blank.
    always_ff @(posedge clk_pix) begin
        if (pix_rst) begin
            x_q     <= '0;
            y_q     <= 11'd1920;
            frame_q <= '0;
        end else if (shadow_take && size_change) begin
            x_q <= '0;
            y_q <= shadow_active_lines;
        end else if (load) begin
            if (line_end) begin
                x_q <= '0;
                if (frame_end) begin
                    y_q     <= '0;
                    frame_q <= frame_q + 1'b1;
                end else begin
                    y_q <= y_q + 1'b1;
                end
            end else begin
                x_q <= x_q + 1'b1;
            end
        end
    end

    always_ff @(posedge clk_pix) begin
        if (pix_rst || !head_valid) begin
            showing_q <= 1'b0;
        end else if (load && active && span_start) begin
            showing_q <= show_start;
        end else if (load && active && x_q[4:0] == 5'd31) begin
            showing_q <= 1'b0;
        end
    end

    // STREAM OUTPUT
    // The early reset stops the stream on the edge at which the domain reset rises, before the
    // mux can hold the pixel clock for its switch back to the reset rate.
    always_ff @(posedge clk_pix) begin
        if (pix_rst || pix_rst_early) begin
            disp_tvalid <= 1'b0;
        end else if (load) begin
            disp_tvalid <= active;
        end
    end

    always_ff @(posedge clk_pix) begin
        if (load && active) begin
            disp_tdata <= rd_word ? span_word : fill_word;
        end
    end

    // Side-band flags are reset with the valid so that no control output is unknown after reset.
    always_ff @(posedge clk_pix) begin
        if (pix_rst) begin
            disp_tlast <= 1'b0;
            disp_tuser <= 1'b0;
        end else if (load && active) begin
            disp_tlast <= x_q == {1'b0, sh_active_words_q - 1'b1};
            disp_tuser <= (x_q == '0) & (y_q == '0);
        end
    end

    // SHADOW LOAD
    // A pixel reset clears the acknowledge, and the core's request follows it, so the values from
    // before the reset are not loaded again and the rate changes only on a new write.
    always_ff @(posedge clk_pix) begin
        if (pix_rst) begin
            shadow_ack_q      <= 1'b0;
            sh_active_words_q <= 10'd960;
            sh_active_lines_q <= 11'd1920;
            sh_total_words_q  <= 11'd1000;
            sh_total_lines_q  <= 11'd2000;
            sh_fill_q         <= 24'h808010;
        end else if (shadow_take) begin
            shadow_ack_q      <= shadow_req_pix;
            sh_active_words_q <= shadow_active_words;
            sh_active_lines_q <= shadow_active_lines;
            sh_total_words_q  <= shadow_total_words;
            sh_total_lines_q  <= shadow_total_lines;
            sh_fill_q         <= shadow_fill;
        end
    end

    always_ff @(posedge clk_pix) begin
        if (pix_rst) begin
            sh_rate_b_q <= 1'b0;
        end else if (shadow_take && shadow_rate_write) begin
            sh_rate_b_q <= shadow_rate_b;
        end
    end

    assign shadow_ack = shadow_ack_q;
    assign sel_b      = sh_rate_b_q;

    // FRAME REPORT
    // Each frame end sends whether a span was shown.
    logic shown_any_q;
    logic report_shown_q;
    logic report_toggle_q;

    always_ff @(posedge clk_pix) begin
        if (pix_rst) begin
            shown_any_q     <= 1'b0;
            report_shown_q  <= 1'b0;
            report_toggle_q <= 1'b0;
        end else if (load && frame_end) begin
            shown_any_q     <= 1'b0;
            report_shown_q  <= shown_any_q;
            report_toggle_q <= ~report_toggle_q;
        end else begin
            shown_any_q <= shown_any_q | show_start;
        end
    end

    // RASTER PUBLISH
    logic        pos_req_q;
    logic        pos_ack_pix;
    logic [25:0] pos_hold_q;                // total lines, frame tag and line
    logic        pos_ack_q;

    sync_2ff u_sync_pos_ack (
        .clk (clk_pix),
        .d   (pos_ack_q),
        .q   (pos_ack_pix)
    );

    // A word is sent only when the raster has moved to another line, so the core sees each line
    // once and can act on its first sight of a line.
    logic [25:0] pos_now;

    assign pos_now = {sh_total_lines_q, frame_q, y_q};

    always_ff @(posedge clk_pix) begin
        if (pix_rst) begin
            pos_req_q  <= 1'b0;
            pos_hold_q <= {11'd2000, 4'd0, 11'd1920};
        end else if (pos_req_q == pos_ack_pix && pos_now != pos_hold_q) begin
            pos_req_q  <= ~pos_req_q;
            pos_hold_q <= pos_now;
        end
    end

    // CORE SIDE

    logic pos_req_core;
    logic report_core;
    logic report_seen_q;
    logic [1:0] bind_enabled_q;

    sync_2ff u_sync_pos_req (
        .clk (clk_core),
        .d   (pos_req_q),
        .q   (pos_req_core)
    );

    sync_2ff u_sync_pix_rst (
        .clk (clk_core),
        .d   (pix_rst),
        .q   (core_flush)
    );

    sync_2ff u_sync_report (
        .clk (clk_core),
        .d   (report_toggle_q),
        .q   (report_core)
    );

    // The published word is copied only after its request toggle has crossed, so line, tag and
    // the raster's own line count always come from the same raster position.
    always_ff @(posedge clk_core) begin
        if (core_rst) begin
            pos_ack_q      <= 1'b0;
            disp_pos_valid <= 1'b0;
            disp_pos_new   <= 1'b0;
        end else begin
            pos_ack_q      <= pos_req_core;
            disp_pos_new   <= pos_req_core != pos_ack_q;
            disp_pos_valid <= disp_pos_valid | (pos_req_core != pos_ack_q);
        end
    end

    always_ff @(posedge clk_core) begin
        if (pos_req_core != pos_ack_q) begin
            disp_pos_total_lines <= pos_hold_q[25:15];
            disp_pos_frame       <= pos_hold_q[14:11];
            disp_pos_line        <= pos_hold_q[10:0];
        end
    end

    // ALL LATE
    // A frame counts when ENABLE was 1 at its own binding point and still is at its end. Its report
    // comes after the next binding point, in the frame's last line, so the enable of the one
    // before that is the frame's own.
    always_ff @(posedge clk_core) begin
        if (core_rst || core_flush) begin
            bind_enabled_q <= '0;
        end else if (bind_point) begin
            bind_enabled_q <= {bind_enabled_q[0], cfg_enable};
        end
    end

    // The toggle returns to 0 in a pixel reset, which the core must not count. core_flush always
    // arrives first, because the toggle clears one pixel clock after the reset rises. The report
    // bit is read only once the toggle has crossed, and it holds until the next frame end.
    always_ff @(posedge clk_core) begin
        if (core_rst || core_flush) begin
            report_seen_q <= report_core;
            flag_all_late <= 1'b0;
        end else if (report_core != report_seen_q) begin
            report_seen_q <= report_core;
            flag_all_late <= ~report_shown_q & bind_enabled_q[1] & cfg_enable;
        end else begin
            flag_all_late <= 1'b0;
        end
    end

endmodule
