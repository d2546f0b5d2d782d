// Readback FIFO, clk_q to clk_bb

module readback_fifo (
    input  logic        clk_q,
    input  logic        clk_q_free,
    input  logic        scan_en,
    input  logic        rst_q,
    input  logic        wr_valid,
    input  logic [63:0] wr_data,
    input  logic        wr_last,
    output logic [6:0]  wr_free,
    output logic        wr_clear,
    output logic        q_busy,
    output logic        flush_busy,

    input  logic        clk_bb,
    input  logic        rst_bb,
    output logic        rb_packet_ready,
    output logic        rb_valid,
    output logic [63:0] rb_data,
    output logic        rb_last,
    input  logic        rb_take,
    input  logic        rb_accept,
    input  logic        rb_accept_last,
    output logic        rb_clear_pending,
    output logic        rb_lost_valid,
    output logic [5:0]  rb_lost_count
);

    // Flush handshake flags
    logic q_req;
    logic q_ack;
    logic q_clear;
    logic q_ready;
    logic bb_req;
    logic bb_ack;
    logic bb_clear;
    logic bb_respond;
    logic bb_ready;

    // Write side, clk_q
    logic [6:0] wptr;
    logic [6:0] wgray;
    logic [5:0] pcount;
    logic [5:0] pgray;
    logic [6:0] rgray_seen;
    logic [6:0] accepted_seen;
    logic [6:0] wptr_next;
    logic [5:0] pcount_next;

    // Read side, clk_bb
    logic [6:0] fptr;
    logic [6:0] aptr;
    logic [6:0] rgray;
    logic       fetch;
    logic [1:0] in_flight;
    logic       head_first;

    sync_2ff #(
        .WIDTH (7)
    ) u_sync_rptr (
        .clk (clk_q),
        .rst (rst_q),
        .d   (rgray),
        .q   (rgray_seen)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 7; bit_index++)
            accepted_seen[bit_index] = ^(rgray_seen >> bit_index);
    end

    fifo_flush u_flush_q (
        .clk       (clk_q),
        .rst       (rst_q),
        .far_req   (bb_req),
        .far_ack   (bb_ack),
        .far_empty (accepted_seen == 7'd0),
        .hold      (wr_valid),
        .req       (q_req),
        .ack       (q_ack),
        .clear     (q_clear),
        .respond   (),
        .ready     (q_ready)
    );

    assign wptr_next = wptr + 7'd1;
    assign pcount_next = pcount + 6'd1;

    // Keep the pointers through a clk_q reset, so that the clk_bb side can finish and count
    always_ff @(posedge clk_q) begin
        if (q_clear) begin
            wptr <= '0;
            wgray <= '0;
            pcount <= '0;
            pgray <= '0;
        end else if (wr_valid) begin
            wptr <= wptr_next;
            wgray <= wptr_next ^ (wptr_next >> 1);
            if (wr_last) begin
                pcount <= pcount_next;
                pgray <= pcount_next ^ (pcount_next >> 1);
            end
        end
    end

    assign wr_free = q_ready ? 7'd64 - (wptr - accepted_seen) : 7'd0;
    assign wr_clear = q_clear;
    assign q_busy = !q_ready || wptr != accepted_seen;

    // Open the capture gate while a clk_bb flush waits for this side
    logic flush_seen;

    sync_2ff #(
        .WIDTH (1)
    ) u_sync_flush (
        .clk (clk_q_free),
        .rst (rst_q),
        .d   (bb_req),
        .q   (flush_seen)
    );

    assign flush_busy = flush_seen || q_ack;

    // Register file
    logic [63:0] head_data;

    sram_regfile u_ram (
        .wclk      (clk_q),
        .rclk      (clk_bb),
        .scan_en   (scan_en),
        .wen_in    (wr_valid),
        .ren_in    (fetch),
        .waddr_in  (wptr[5:0]),
        .raddr_in  (fptr[5:0]),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (head_data)
    );

    logic [6:0] wgray_seen;
    logic [5:0] pgray_seen;
    logic [6:0] written_seen;
    logic [5:0] published_seen;

    sync_2ff #(
        .WIDTH (7)
    ) u_sync_wptr (
        .clk (clk_bb),
        .rst (rst_bb),
        .d   (wgray),
        .q   (wgray_seen)
    );

    sync_2ff #(
        .WIDTH (6)
    ) u_sync_pcount (
        .clk (clk_bb),
        .rst (rst_bb),
        .d   (pgray),
        .q   (pgray_seen)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 7; bit_index++)
            written_seen[bit_index] = ^(wgray_seen >> bit_index);
        for (int bit_index = 0; bit_index < 6; bit_index++)
            published_seen[bit_index] = ^(pgray_seen >> bit_index);
    end

    // Answer a flush only between packets on out, counting the cycle that takes a header
    fifo_flush u_flush_bb (
        .clk       (clk_bb),
        .rst       (rst_bb),
        .far_req   (q_req),
        .far_ack   (q_ack),
        .far_empty (written_seen == 7'd0 && published_seen == 6'd0),
        .hold      (in_flight != 2'd0 || (rb_take && head_first)),
        .req       (bb_req),
        .ack       (bb_ack),
        .clear     (bb_clear),
        .respond   (bb_respond),
        .ready     (bb_ready)
    );

    logic [6:0] aptr_next;
    logic [5:0] words_left;
    logic       need_length;
    logic       head_valid;
    logic       head_last;
    logic [5:0] fetched;
    logic [5:0] taken;
    logic       live;
    logic       head_free;
    logic [6:0] head_count;
    logic [5:0] head_length;
    logic [5:0] left_now;
    logic       word_ready;
    logic       fetch_body;
    logic       fetch_header;

    // Fetch ahead into the macro's output register, whole published packets only
    assign head_free = !head_valid || rb_take;
    assign head_count = head_data[47:41];
    assign head_length = 6'd2 + 6'((head_count + 7'd1) >> 1);
    assign left_now = need_length ? head_length - 6'd1 : words_left;
    assign word_ready = fptr != written_seen;
    assign fetch_body = head_free && left_now != 6'd0 && word_ready;
    assign fetch_header = head_free && left_now == 6'd0 && bb_ready && published_seen != fetched && word_ready;
    assign fetch = fetch_body || fetch_header;
    assign aptr_next = aptr + 7'd1;

    always_ff @(posedge clk_bb) begin
        if (rst_bb || bb_clear) begin
            fptr <= '0;
            aptr <= '0;
            rgray <= '0;
            words_left <= '0;
            need_length <= 1'b0;
            head_valid <= 1'b0;
            head_first <= 1'b0;
            head_last <= 1'b0;
            fetched <= '0;
            taken <= '0;
            in_flight <= '0;
        end else begin
            if (fetch) begin
                fptr <= fptr + 7'd1;
                head_valid <= 1'b1;
                head_first <= fetch_header;
                head_last <= fetch_body && left_now == 6'd1;
            end else if (rb_take) begin
                head_valid <= 1'b0;
            end

            if (fetch_header) begin
                fetched <= fetched + 6'd1;
                need_length <= 1'b1;
                words_left <= '0;
            end else if (fetch_body) begin
                need_length <= 1'b0;
                words_left <= left_now - 6'd1;
            end

            // Remove words only as they are accepted on out
            if (rb_accept) begin
                aptr <= aptr_next;
                rgray <= aptr_next ^ (aptr_next >> 1);
            end

            // Count packets started on out and not yet ended, up to two in the slice
            if (rb_take && head_first)
                taken <= taken + 6'd1;
            in_flight <= in_flight + 2'(rb_take && head_first) - 2'(rb_accept && rb_accept_last);
        end
    end

    // Count the published packets that a clk_q reset takes away
    always_ff @(posedge clk_bb) begin
        if (rst_bb) begin
            live <= 1'b0;
            rb_lost_valid <= 1'b0;
            rb_lost_count <= '0;
        end else begin
            rb_lost_valid <= bb_respond && live;
            if (bb_respond && live) begin
                rb_lost_count <= published_seen - taken;
                live <= 1'b0;
            end else if (bb_ready) begin
                live <= 1'b1;
            end
        end
    end

    assign rb_packet_ready = head_valid && head_first && bb_ready;
    assign rb_valid = head_valid;
    assign rb_data = head_data;
    assign rb_last = head_last;
    assign rb_clear_pending = !bb_ready && !bb_req && !bb_ack;

endmodule
