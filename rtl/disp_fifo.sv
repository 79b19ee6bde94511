// Display FIFO from the core to the pixel domain, with span tags on a side store.
module disp_fifo (
    // CORE DOMAIN
    input  logic        clk_core,
    input  logic        core_rst,
    input  logic        fifo_wr_valid,
    input  logic [33:0] fifo_wr_data,
    input  logic        fifo_wr_first,
    input  logic [19:0] fifo_wr_tag,
    output logic        fifo_credit_ok,

    // PIXEL DOMAIN
    input  logic        clk_pix,
    input  logic        pix_rst,
    output logic        head_valid,
    output logic [19:0] head_tag,
    output logic        head_complete,
    output logic [33:0] rd_data,
    input  logic        rd_word,
    input  logic        rd_discard
);

    localparam int DEPTH = 64;
    localparam int PTR_W = 7;
    localparam int SPAN_WORDS = 32;
    localparam int IN_FLIGHT = 10;          // words the lanes may start before the flag drops

    logic [33:0] word_mem [DEPTH];
    logic [19:0] tag_mem [2];               // one tag for each half of the store

    // CORE SIDE

    logic [PTR_W-1:0] wr_ptr_q;
    logic [PTR_W-1:0] wr_gray_q;
    logic [PTR_W-1:0] rd_gray_core;
    logic [PTR_W-1:0] rd_ptr_core;
    logic             flush_req_core;
    logic             wr_flush_q;
    logic             core_req_q;
    logic             wr_blocked;
    logic [PTR_W-1:0] wr_ptr_next;
    logic [PTR_W-1:0] count_next;
    logic             flush_req_q;
    logic [PTR_W-1:0] rd_gray_q;

    sync_2ff u_sync_flush_req (
        .clk (clk_core),
        .d   (flush_req_q),
        .q   (flush_req_core)
    );

    sync_2ff #(.WIDTH(PTR_W)) u_sync_rd_gray (
        .clk (clk_core),
        .d   (rd_gray_q),
        .q   (rd_gray_core)
    );

    always_comb begin
        rd_ptr_core[PTR_W-1] = rd_gray_core[PTR_W-1];
        for (int i = PTR_W - 2; i >= 0; i--) begin
            rd_ptr_core[i] = rd_ptr_core[i+1] ^ rd_gray_core[i];
        end
    end

    // FLUSH HANDSHAKE
    // The pixel side owns the request. A core reset is held until that request is seen, and the
    // write pointer is cleared only while the reader is flushing.
    always_ff @(posedge clk_core) begin
        core_req_q <= core_rst | (core_req_q & ~flush_req_core);
        wr_flush_q <= flush_req_core;
    end

    assign wr_blocked = core_rst | core_req_q | flush_req_core | wr_flush_q;

    // WRITE
    always_ff @(posedge clk_core) begin
        if (wr_flush_q) begin
            wr_ptr_q  <= '0;
            wr_gray_q <= '0;
        end else if (fifo_wr_valid) begin
            wr_ptr_q  <= wr_ptr_q + 1'b1;
            wr_gray_q <= (wr_ptr_q + 1'b1) ^ ((wr_ptr_q + 1'b1) >> 1);
        end
    end

    always_ff @(posedge clk_core) begin
        if (fifo_wr_valid) begin
            word_mem[wr_ptr_q[5:0]] <= fifo_wr_data;
        end
    end

    always_ff @(posedge clk_core) begin
        if (fifo_wr_valid && fifo_wr_first) begin
            tag_mem[wr_ptr_q[5]] <= fifo_wr_tag;
        end
    end

    // CREDITS
    // The lanes start a word only while the flag is 1 and write it at most eight cycles later, so
    // the flag keeps room for the words that can still be in flight when it falls.
    assign wr_ptr_next = wr_ptr_q + {{(PTR_W-1){1'b0}}, fifo_wr_valid};
    assign count_next  = wr_ptr_next - rd_ptr_core;

    always_ff @(posedge clk_core) begin
        fifo_credit_ok <= ~wr_blocked & ({1'b0, count_next} + (PTR_W+1)'(IN_FLIGHT) <= (PTR_W+1)'(DEPTH));
    end

    // CHECKS
    // Spans arrive whole, so every span starts on a half of the store and its tag has a place.
    always_ff @(posedge clk_core) begin
        if (!wr_blocked && fifo_wr_valid) begin
            a_no_overflow: assert (wr_ptr_q - rd_ptr_core < PTR_W'(DEPTH));
            a_span_aligned: assert (fifo_wr_first == (wr_ptr_q[4:0] == 5'd0));
        end
    end

    // PIXEL SIDE

    logic [PTR_W-1:0] wr_gray_pix;
    logic [PTR_W-1:0] wr_ptr_pix;
    logic             core_req_pix;
    logic             flush_ack_pix;
    logic             rd_flush;
    logic [PTR_W-1:0] rd_ptr_q;
    logic [PTR_W-1:0] rd_pub_q;
    logic [PTR_W-1:0] rd_count;

    sync_2ff #(.WIDTH(PTR_W)) u_sync_wr_gray (
        .clk (clk_pix),
        .d   (wr_gray_q),
        .q   (wr_gray_pix)
    );

    sync_2ff u_sync_core_req (
        .clk (clk_pix),
        .d   (core_req_q),
        .q   (core_req_pix)
    );

    sync_2ff u_sync_flush_ack (
        .clk (clk_pix),
        .d   (wr_flush_q),
        .q   (flush_ack_pix)
    );

    always_comb begin
        wr_ptr_pix[PTR_W-1] = wr_gray_pix[PTR_W-1];
        for (int i = PTR_W - 2; i >= 0; i--) begin
            wr_ptr_pix[i] = wr_ptr_pix[i+1] ^ wr_gray_pix[i];
        end
    end

    // FLUSH REQUEST
    always_ff @(posedge clk_pix) begin
        flush_req_q <= pix_rst | core_req_pix | (flush_req_q & ~flush_ack_pix);
    end

    assign rd_flush = flush_req_q | flush_ack_pix;

    // READ POINTER
    always_ff @(posedge clk_pix) begin
        if (rd_flush) begin
            rd_ptr_q <= '0;
        end else if (rd_discard) begin
            rd_ptr_q <= {rd_ptr_q[PTR_W-1:5] + 1'b1, 5'd0};
        end else if (rd_word) begin
            rd_ptr_q <= rd_ptr_q + 1'b1;
        end
    end

    // PUBLISHED READ POINTER
    // A discard moves the read pointer by up to 32 words at once, which no Gray code can carry
    // safely, so the pointer seen by the core follows one word a clock. Lagging only costs credits.
    always_ff @(posedge clk_pix) begin
        if (rd_flush) begin
            rd_pub_q  <= '0;
            rd_gray_q <= '0;
        end else if (rd_pub_q != rd_ptr_q) begin
            rd_pub_q  <= rd_pub_q + 1'b1;
            rd_gray_q <= (rd_pub_q + 1'b1) ^ ((rd_pub_q + 1'b1) >> 1);
        end
    end

    // HEAD
    assign rd_count      = wr_ptr_pix - rd_ptr_q;
    assign head_valid    = ~rd_flush & (rd_count != '0);
    assign head_complete = ~rd_flush & ({1'b0, rd_count} + {3'd0, rd_ptr_q[4:0]} >= (PTR_W+1)'(SPAN_WORDS));
    assign head_tag      = tag_mem[rd_ptr_q[5]];
    assign rd_data       = word_mem[rd_ptr_q[5:0]];

endmodule
