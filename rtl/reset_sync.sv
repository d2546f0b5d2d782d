// Reset synchronizer

module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst
);

    logic released;
    logic settled;

    // Sample the pin like data, because the scan flops have no asynchronous reset
    sync_2ff #(
        .WIDTH (1)
    ) u_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (rst_n_async),
        .q   (released)
    );

    // Add a third stage where the release must come later
    if (STAGES > 2) begin : g_third
        logic third_q;

        always_ff @(posedge clk) begin
            third_q <= released;
        end

        assign settled = third_q;
    end else begin : g_two
        assign settled = released;
    end

    assign rst = ~settled;

endmodule
