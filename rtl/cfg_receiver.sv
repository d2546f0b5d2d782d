// Configuration packet receiver

module cfg_receiver (
    input  logic        clk,
    input  logic        rst,
    input  logic        adc_rst_n,
    input  logic        bb_rst_n,
    input  logic        adc_reset,

    input  logic [31:0] cfg_tdata,
    input  logic        cfg_tvalid,
    input  logic        cfg_tlast,
    output logic        cfg_tready,

    input  logic        control_ready,
    input  logic        fifo_ready,
    input  logic [4:0]  fifo_free,
    output logic        fifo_write,
    output logic [33:0] fifo_data,
    output logic        fifo_restart,
    output logic        fifo_publish
);

    typedef enum logic [1:0] {
        FRAME_HEADER,
        FRAME_BODY,
        FRAME_DISCARD
    } frame_state_t;

    // Register the stream at the port
    logic        beat_valid;
    logic [31:0] beat_data;
    logic        beat_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= cfg_tvalid && cfg_tready;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= cfg_tdata;
        beat_last <= cfg_tlast;
    end

    // Leave room for the beat held here, one in flight and one more. The
    // bb_rst_n pin also clears it directly, so that it is low when a short
    // pulse ends before the synchronized reset has asserted.
    logic accepting;

    always_ff @(posedge clk) begin
        if (rst)
            accepting <= 1'b0;
        else
            accepting <= bb_rst_n && control_ready && !adc_reset && fifo_ready && fifo_free >= 5'd3;
    end

    // Close the port at the reset pins, because the synchronized resets arrive two or three edges late
    assign cfg_tready = accepting && !rst && adc_rst_n && bb_rst_n;

    // Packet length from the header's type
    logic [3:0] beat_length;

    always_comb begin
        case (beat_data[31:28])
            4'd1: beat_length = 4'd2;
            4'd2: beat_length = 4'd9;
            4'd3: beat_length = 4'd7;
            4'd4: beat_length = 4'd6;
            default: beat_length = 4'd0;
        endcase
    end

    // Frame the packets
    frame_state_t state;
    logic [3:0]   left;
    logic [31:0]  header;
    logic         malformed;

    always_comb begin
        fifo_write = 1'b0;
        fifo_restart = 1'b0;
        fifo_publish = 1'b0;
        fifo_data = {2'b00, beat_data};
        malformed = 1'b0;
        if (beat_valid && fifo_ready) begin
            case (state)
                FRAME_HEADER: begin
                    malformed = beat_length == 4'd0 || beat_last;
                    fifo_write = 1'b1;
                    fifo_publish = malformed;
                    fifo_data = {malformed, malformed, beat_data};
                end
                FRAME_BODY: begin
                    malformed = (left == 4'd1) != beat_last;
                    fifo_write = 1'b1;
                    fifo_restart = malformed;
                    fifo_publish = beat_last || malformed;
                    fifo_data = malformed ? {2'b11, header} : {1'b0, beat_last, beat_data};
                end
                default: begin
                    fifo_write = 1'b0;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= FRAME_HEADER;
            left <= '0;
            header <= '0;
        end else if (beat_valid) begin
            if (!fifo_ready) begin
                // Drop the rest of a packet that a flush cut
                state <= beat_last ? FRAME_HEADER : FRAME_DISCARD;
            end else begin
                case (state)
                    FRAME_HEADER: begin
                        header <= beat_data;
                        left <= beat_length - 4'd1;
                        if (malformed)
                            state <= beat_last ? FRAME_HEADER : FRAME_DISCARD;
                        else
                            state <= FRAME_BODY;
                    end
                    FRAME_BODY: begin
                        left <= left - 4'd1;
                        if (beat_last)
                            state <= FRAME_HEADER;
                        else if (malformed)
                            state <= FRAME_DISCARD;
                    end
                    default: begin
                        if (beat_last)
                            state <= FRAME_HEADER;
                    end
                endcase
            end
        end else if (!fifo_ready && state == FRAME_BODY) begin
            state <= FRAME_DISCARD;
        end
    end

endmodule
