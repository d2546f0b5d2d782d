// Output stream transmitter

module transmitter (
    input  logic              clk,
    input  logic              rst,
    input  logic              bb_rst_n,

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
    logic [1:0] source;
    logic [1:0] beat;
    logic       next_path;
    logic       rf_wait;
    logic       status_wait;
    logic       rf_ready;
    logic       status_ready;
    logic       status_reset_done;
    logic       path_ready;
    logic       path_pick;
    logic       room;
    logic       path_index;

    assign status_reset_done = status_data[55:48] == CODE_RESET_DONE;
    assign rf_ready = rf_valid && !rf_wait;
    assign status_ready = status_valid && !status_wait && !(status_reset_done && rb_clear_pending != 2'b00);
    assign path_ready = rb_packet_ready != 2'b00;
    assign path_pick = rb_packet_ready[next_path] ? next_path : !next_path;
    assign room = slice_count != 2'd2;
    assign path_index = source[0];

    always_comb begin
        beat_data = rb_data[path_index];
        beat_last = rb_last[path_index];
        slice_write = 1'b0;
        rb_take = 2'b00;
        if (sending && room) begin
            case (source)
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
            rf_wait <= 1'b0;
            status_wait <= 1'b0;
        end else begin
            if (!sending) begin
                beat <= '0;
                if (rf_ready) begin
                    sending <= 1'b1;
                    source <= SOURCE_RF;
                end else if (status_ready) begin
                    sending <= 1'b1;
                    source <= SOURCE_STATUS;
                end else if (path_ready) begin
                    sending <= 1'b1;
                    source <= path_pick ? SOURCE_PATH1 : SOURCE_PATH0;
                end
            end else if (slice_write) begin
                beat <= beat + 2'd1;
                if (beat_last) begin
                    sending <= 1'b0;
                    if (source == SOURCE_RF)
                        rf_wait <= 1'b1;
                    if (source == SOURCE_STATUS)
                        status_wait <= 1'b1;
                    if (source[1])
                        next_path <= !path_index;
                end
            end

            // Free an RF or status entry once its last beat is accepted
            if (rf_pop)
                rf_wait <= 1'b0;
            if (status_pop)
                status_wait <= 1'b0;
        end
    end

    assign rf_hold = (sending && source == SOURCE_RF) || rf_wait;
    assign status_hold = (sending && source == SOURCE_STATUS) || status_wait;

    always_ff @(posedge clk) begin
        if (slice_write) begin
            slice_data[slice_write_index] <= beat_data;
            slice_last[slice_write_index] <= beat_last;
            slice_source[slice_write_index] <= source;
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

    assign rf_pop = accepted && accepted_last && accepted_source == SOURCE_RF;
    assign status_pop = accepted && accepted_last && accepted_source == SOURCE_STATUS;
    assign rb_accept[0] = accepted && accepted_source == SOURCE_PATH0;
    assign rb_accept[1] = accepted && accepted_source == SOURCE_PATH1;
    assign rb_accept_last = accepted_last;

endmodule
