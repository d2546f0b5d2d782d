// Capture bank reader

module readback (
    input  logic        clk,
    input  logic        rst,

    input  logic        hand_valid,
    input  logic [3:0]  hand_count,
    input  logic        hand_bank,
    output logic        reader_idle,

    output logic        ram_re,
    output logic        ram_bank,
    output logic [8:0]  ram_addr,
    output logic [1:0]  data_select,
    input  logic [63:0] ram_data,

    input  logic [6:0]  fifo_free,
    input  logic        fifo_clear,
    output logic        fifo_write,
    output logic [63:0] fifo_data,
    output logic        fifo_last,
    output logic        busy
);

    logic       active;
    logic [3:0] left;
    logic [8:0] base;
    logic [5:0] word;
    logic [5:0] length;
    logic       length_known;
    logic       arrive;
    logic       arrive_header;
    logic       arrive_last;
    logic       issue;
    logic       issue_last;
    logic [6:0] packet_count;
    logic       ram_bank_held;

    // Read while the FIFO has room for this word and the one arriving
    assign issue = active && fifo_free > {6'd0, arrive}
                && (length_known ? word < length : word < 6'd2);
    assign issue_last = length_known && word == length - 6'd1;

    assign ram_re = issue;
    assign ram_bank = ram_bank_held;
    assign ram_addr = base + 9'(word);
    assign reader_idle = !active;

    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            left <= '0;
            base <= '0;
            word <= '0;
            length_known <= 1'b0;
            arrive <= 1'b0;
            arrive_header <= 1'b0;
            arrive_last <= 1'b0;
            ram_bank_held <= 1'b0;
            data_select <= '0;
        end else if (fifo_clear) begin
            // Restart the packet, because the FIFO dropped its words
            word <= '0;
            length_known <= 1'b0;
            arrive <= 1'b0;
        end else begin
            arrive <= issue;
            arrive_header <= issue && word == 6'd0;
            arrive_last <= issue && issue_last;

            if (hand_valid && !active) begin
                active <= 1'b1;
                left <= hand_count;
                base <= '0;
                word <= '0;
                length_known <= 1'b0;
                ram_bank_held <= hand_bank;
            end else if (issue) begin
                data_select <= {ram_bank_held, ram_addr[8]};
                if (issue_last) begin
                    word <= '0;
                    length_known <= 1'b0;
                    base <= base + 9'd34;
                    left <= left - 4'd1;
                    if (left == 4'd1)
                        active <= 1'b0;
                end else begin
                    word <= word + 6'd1;
                end
            end

            // Take the packet length from its header
            if (arrive && arrive_header)
                length_known <= 1'b1;
        end
    end

    // Two words of header and timestamp, then two samples a word
    assign packet_count = ram_data[47:41];

    always_ff @(posedge clk) begin
        if (arrive && arrive_header)
            length <= 6'd2 + 6'((packet_count + 7'd1) >> 1);
    end

    assign fifo_write = arrive;
    assign fifo_data = ram_data;
    assign fifo_last = arrive_last;
    assign busy = active || arrive;

endmodule
