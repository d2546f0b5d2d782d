// Output stream transmitter

module transmitter (
    input  logic              clk,
    input  logic              rst,
    input  logic              bb_rst_n,
    input  logic              adc_reset,

    output logic [63:0]       out_tdata,
    output logic              out_tvalid,
    output logic              out_tlast,
    input  logic              out_tready,

    input  logic              rf_valid,
    input  logic [191:0]      rf_data,
    output logic              rf_pop,
    output logic              rf_hold,

    input  logic              status_valid,
    input  logic [127:0]      status_data,
    output logic              status_pop,
    output logic              status_hold,

    input  logic [1:0]        rb_packet_ready,
    input  logic [1:0]        rb_valid,
    input  logic [1:0][63:0]  rb_data,
    input  logic [1:0]        rb_last,
    output logic [1:0]        rb_take,
    output logic [1:0]        rb_accept,
    output logic              rb_accept_last,
    input  logic [1:0]        rb_clear_pending,
    input  logic [1:0]        rb_lost_valid,
    input  logic [1:0][5:0]   rb_lost_count
);

    localparam logic [1:0] SOURCE_RF = 2'd0;
    localparam logic [1:0] SOURCE_STATUS = 2'd1;
    localparam logic [1:0] SOURCE_PATH0 = 2'd2;
    localparam logic [1:0] SOURCE_PATH1 = 2'd3;
    localparam logic [7:0] CODE_RESET_DONE = 8'h08;

    // Count sample packets lost to clk_q resets
    logic [31:0] lost_total;

    always_ff @(posedge clk) begin
        if (rst)
            lost_total <= '0;
        else
            lost_total <= lost_total
                        + (rb_lost_valid[0] ? 32'(rb_lost_count[0]) : 32'd0)
                        + (rb_lost_valid[1] ? 32'(rb_lost_count[1]) : 32'd0);
    end

    // Slice between the packet sources and the output register
    logic [1:0]       slice_count;
    logic             slice_write;
    logic             slice_read;
    logic             slice_write_index;
    logic             slice_read_index;
    logic [63:0]      slice_data [2];
    logic [1:0]       slice_last;
    logic [1:0][1:0]  slice_source;
    logic [63:0]      beat_data;
    logic             beat_last;

    // Pick whole packets: RF, then status, then the paths in turn
    logic       sending;
    logic       draining;
    logic       start;
    logic [1:0] pick;
    logic [1:0] source;
    logic [1:0] current;
    logic [1:0] beat;
    logic       next_path;
    logic       status_ready;
    logic       status_reset_done;
    logic       path_ready;
    logic       path_pick;
    logic       room;
    logic       path_index;

    assign status_reset_done = status_data[55:48] == CODE_RESET_DONE;
    assign status_ready = status_valid && !(status_reset_done && rb_clear_pending != 2'b00);
    assign path_ready = rb_packet_ready != 2'b00;
    assign path_pick = rb_packet_ready[next_path] ? next_path : !next_path;
    assign room = slice_count != 2'd2;

    // Choose a packet only once the previous one has left out, and write its first beat in the same cycle.
    // The slice and the output register are then empty, so that beat is offered two cycles later whatever
    // out_tready does, and a packet that arrives meanwhile still takes its turn by the order above.
    // Start nothing while adc_rst_n is seen low here: the FIFO flushes that it causes reach this side later,
    // and a packet chosen before them would carry the old time base.
    assign start = !sending && !draining && !adc_reset && (rf_valid || status_ready || path_ready);
    assign pick = rf_valid ? SOURCE_RF : status_ready ? SOURCE_STATUS : path_pick ? SOURCE_PATH1 : SOURCE_PATH0;
    assign current = start ? pick : source;
    assign path_index = current[0];

    always_comb begin
        beat_data = rb_data[path_index];
        beat_last = rb_last[path_index];
        slice_write = 1'b0;
        rb_take = 2'b00;
        if ((sending || start) && room) begin
            case (current)
                SOURCE_RF: begin
                    slice_write = 1'b1;
                    beat_last = beat == 2'd2;
                    case (beat)
                        2'd0: beat_data = rf_data[63:0];
                        2'd1: beat_data = rf_data[127:64];
                        default: beat_data = rf_data[191:128];
                    endcase
                end
                SOURCE_STATUS: begin
                    slice_write = 1'b1;
                    beat_data = status_data[64 * beat[0] +: 64];
                    beat_last = beat[0];
                    if (beat[0] && status_reset_done)
                        beat_data = {32'd0, lost_total};
                end
                default: begin
                    slice_write = rb_valid[path_index];
                    rb_take[path_index] = rb_valid[path_index];
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sending <= 1'b0;
            source <= SOURCE_RF;
            beat <= '0;
            next_path <= 1'b0;
        end else begin
            if (start)
                source <= pick;
            if (slice_write) begin
                sending <= !beat_last;
                beat <= beat_last ? 2'd0 : beat + 2'd1;
                if (beat_last && current[1])
                    next_path <= !path_index;
            end
        end
    end

    // Keep the RF or status entry from its choice until its last beat is accepted
    assign rf_hold = (start || sending || draining) && current == SOURCE_RF;
    assign status_hold = (start || sending || draining) && current == SOURCE_STATUS;

    always_ff @(posedge clk) begin
        if (slice_write) begin
            slice_data[slice_write_index] <= beat_data;
            slice_last[slice_write_index] <= beat_last;
            slice_source[slice_write_index] <= current;
        end
    end

    // Output register, loaded whenever it is empty or its beat is taken
    logic       out_full;
    logic       out_load;
    logic [1:0] out_source;

    assign out_load = !out_full || out_tready;
    assign slice_read = out_load && slice_count != 2'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            slice_count <= '0;
            slice_write_index <= 1'b0;
            slice_read_index <= 1'b0;
            out_full <= 1'b0;
            out_tlast <= 1'b0;
        end else begin
            slice_count <= slice_count + 2'(slice_write) - 2'(slice_read);
            if (slice_write)
                slice_write_index <= !slice_write_index;
            if (slice_read)
                slice_read_index <= !slice_read_index;
            // Clear at the pin too, for a pulse that ends before the synchronized reset asserts
            if (!bb_rst_n)
                out_full <= 1'b0;
            else if (out_load)
                out_full <= slice_count != 2'd0;
            if (slice_read)
                out_tlast <= slice_last[slice_read_index];
        end
    end

    always_ff @(posedge clk) begin
        if (slice_read) begin
            out_tdata <= slice_data[slice_read_index];
            out_source <= slice_source[slice_read_index];
        end
    end

    // Close the port at the pin, because the synchronized reset arrives two edges late
    assign out_tvalid = out_full && !rst && bb_rst_n;

    // Register each accepted beat for the sources
    logic       accepted;
    logic       accepted_last;
    logic [1:0] accepted_source;

    always_ff @(posedge clk) begin
        if (rst)
            accepted <= 1'b0;
        else
            accepted <= out_tvalid && out_tready;
    end

    always_ff @(posedge clk) begin
        accepted_last <= out_tlast;
        accepted_source <= out_source;
    end

    // Wait for the last beat of the packet to be accepted
    always_ff @(posedge clk) begin
        if (rst)
            draining <= 1'b0;
        else if (accepted && accepted_last)
            draining <= 1'b0;
        else if (slice_write && beat_last)
            draining <= 1'b1;
    end

    assign rf_pop = accepted && accepted_last && accepted_source == SOURCE_RF;
    assign status_pop = accepted && accepted_last && accepted_source == SOURCE_STATUS;
    assign rb_accept[0] = accepted && accepted_source == SOURCE_PATH0;
    assign rb_accept[1] = accepted && accepted_source == SOURCE_PATH1;
    assign rb_accept_last = accepted_last;

endmodule
