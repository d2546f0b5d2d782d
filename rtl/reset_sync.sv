// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst
);

    logic released;

    // Sample the pin like data, because the scan flops have no asynchronous reset
    sync_2ff #(
        .WIDTH (1)
    ) u_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (rst_n_async),
        .q   (released)
    );

    assign rst = ~released;

endmodule
