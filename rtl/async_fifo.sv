// Two-clock flop FIFO

module async_fifo #(
    parameter int WIDTH = 64,
    parameter int ADDR_BITS = 2,
    parameter int COUNT_BITS = 3
) (
    input  logic                  wclk,
    input  logic                  wrst,
    input  logic                  scan_en,
    input  logic                  wr_valid,
    input  logic [WIDTH-1:0]      wr_data,
    input  logic                  wr_restart,
    input  logic                  wr_publish,
    output logic [COUNT_BITS-1:0] wr_free,
    output logic                  wr_ready,
    output logic [COUNT_BITS-1:0] wr_popped,
    output logic                  wr_flushed,

    input  logic                  rclk,
    input  logic                  rrst,
    output logic                  rd_valid,
    output logic [WIDTH-1:0]      rd_data,
    input  logic                  rd_pop,
    input  logic                  rd_pop_last,
    input  logic                  rd_hold,
    output logic                  rd_ready
);

    localparam int DEPTH = 1 << ADDR_BITS;

    // Flush handshake flags
    logic w_req;
    logic w_ack;
    logic w_clear;
    logic r_req;
    logic r_ack;
    logic r_clear;
    logic r_hold;

    // Crossing registers
    logic [COUNT_BITS-1:0] wgray;
    logic [COUNT_BITS-1:0] rgray;
    logic [DEPTH-1:0][WIDTH-1:0] mem;
    logic [WIDTH-1:0]      rdata;

    // Write side
    logic [COUNT_BITS-1:0] wptr;
    logic [COUNT_BITS-1:0] wstart;
    logic [COUNT_BITS-1:0] published;
    logic [COUNT_BITS-1:0] published_next;
    logic [COUNT_BITS-1:0] write_at;
    logic [COUNT_BITS-1:0] rgray_seen;
    logic [COUNT_BITS-1:0] rptr_seen;

    sync_2ff #(
        .WIDTH (COUNT_BITS)
    ) u_sync_rptr (
        .clk (wclk),
        .rst (wrst),
        .d   (rgray),
        .q   (rgray_seen)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < COUNT_BITS; bit_index++)
            rptr_seen[bit_index] = ^(rgray_seen >> bit_index);
    end

    fifo_flush u_flush_w (
        .clk       (wclk),
        .rst       (wrst),
        .far_req   (r_req),
        .far_ack   (r_ack),
        .far_empty (rptr_seen == '0),
        .hold      (1'b0),
        .req       (w_req),
        .ack       (w_ack),
        .clear     (w_clear),
        .respond   (),
        .ready     (wr_ready)
    );

    // Write at the packet's first entry to drop what follows it
    assign write_at = wr_restart ? wstart : wptr;
    assign published_next = published + 1'b1;

    // Gate each storage row with its write strobe
    for (genvar row = 0; row < DEPTH; row++) begin : g_row
        logic row_write;
        logic row_clk;

        assign row_write = wr_valid && write_at[ADDR_BITS-1:0] == ADDR_BITS'(row);

        clock_gate u_row_gate (
            .clk         (wclk),
            .enable      (row_write),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            mem[row] <= wr_data;
        end
    end

    // Keep the pointers through a reset until the read side has answered
    always_ff @(posedge wclk) begin
        if (w_clear) begin
            wptr <= '0;
            wstart <= '0;
            published <= '0;
            wgray <= '0;
        end else if (wr_valid) begin
            wptr <= write_at + 1'b1;
            if (wr_publish) begin
                wstart <= write_at + 1'b1;
                published <= published_next;
                wgray <= published_next ^ (published_next >> 1);
            end
        end
    end

    assign wr_free = wr_ready ? COUNT_BITS'(DEPTH) - (wptr - rptr_seen) : '0;
    assign wr_popped = rptr_seen;

    // Report the end of a flush that the read side asked for
    logic ack_seen_before;

    always_ff @(posedge wclk) begin
        if (wrst)
            ack_seen_before <= 1'b0;
        else
            ack_seen_before <= w_ack;
    end

    assign wr_flushed = ack_seen_before && !w_ack;

    // Read side
    logic [COUNT_BITS-1:0] rptr;
    logic [COUNT_BITS-1:0] rptr_next;
    logic [COUNT_BITS-1:0] done;
    logic [COUNT_BITS-1:0] done_next;
    logic [COUNT_BITS-1:0] wgray_seen;
    logic [COUNT_BITS-1:0] published_seen;
    logic                  in_packet;
    logic                  in_packet_next;
    logic                  available;

    sync_2ff #(
        .WIDTH (COUNT_BITS)
    ) u_sync_wptr (
        .clk (rclk),
        .rst (rrst),
        .d   (wgray),
        .q   (wgray_seen)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < COUNT_BITS; bit_index++)
            published_seen[bit_index] = ^(wgray_seen >> bit_index);
    end

    // Hold the answer in a pop cycle too, because a popped header commits the reader to the rest of its packet
    assign r_hold = rd_hold || in_packet || rd_pop;

    fifo_flush u_flush_r (
        .clk       (rclk),
        .rst       (rrst),
        .far_req   (w_req),
        .far_ack   (w_ack),
        .far_empty (published_seen == '0),
        .hold      (r_hold),
        .req       (r_req),
        .ack       (r_ack),
        .clear     (r_clear),
        .respond   (),
        .ready     (rd_ready)
    );

    // Load the next entry of a published packet behind the popped one
    assign rptr_next = rptr + COUNT_BITS'(rd_pop);
    assign done_next = done + COUNT_BITS'(rd_pop && rd_pop_last);
    assign in_packet_next = rd_pop ? !rd_pop_last : in_packet;
    assign available = published_seen != done_next && (rd_ready || in_packet_next);

    always_ff @(posedge rclk) begin
        if (r_clear) begin
            rptr <= '0;
            rgray <= '0;
            done <= '0;
        end else begin
            rptr <= rptr_next;
            rgray <= rptr_next ^ (rptr_next >> 1);
            done <= done_next;
        end
    end

    always_ff @(posedge rclk) begin
        if (rrst || r_clear) begin
            in_packet <= 1'b0;
            rd_valid <= 1'b0;
        end else begin
            in_packet <= in_packet_next;
            if (!rd_valid || rd_pop)
                rd_valid <= available;
        end
    end

    always_ff @(posedge rclk) begin
        if ((!rd_valid || rd_pop) && available)
            rdata <= mem[rptr_next[ADDR_BITS-1:0]];
    end

    assign rd_data = rdata;

endmodule
