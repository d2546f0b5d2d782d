// FIFO flush handshake, one side

module fifo_flush (
    input  logic clk,
    input  logic rst,
    input  logic far_req,
    input  logic far_ack,
    input  logic far_empty,
    input  logic hold,
    output logic req,
    output logic ack,
    output logic clear,
    output logic respond,
    output logic ready
);

    logic req_seen;
    logic ack_seen;
    logic cleared;

    sync_2ff #(
        .WIDTH (2)
    ) u_sync_flags (
        .clk (clk),
        .rst (rst),
        .d   ({far_req, far_ack}),
        .q   ({req_seen, ack_seen})
    );

    // Hold the pointers at zero while this side asks and the other has answered, or while it answers
    assign respond = req_seen && !ack && !hold;
    assign clear = (req && ack_seen) || respond;
    assign ready = !req && !ack && !req_seen;

    // Keep the request until the other side is seen empty, one cycle after the own clear
    always_ff @(posedge clk) begin
        if (rst) begin
            req <= 1'b1;
            ack <= 1'b0;
            cleared <= 1'b0;
        end else begin
            cleared <= clear;
            if (req && ack_seen && far_empty && cleared)
                req <= 1'b0;
            ack <= req_seen && (ack || cleared);
        end
    end

endmodule
