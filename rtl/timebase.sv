// Sample timebase

module timebase (
    input  logic        clk,
    input  logic        rst,
    output logic [63:0] now
);

    logic [61:0] cycle_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            cycle_count <= '0;
        end else begin
            cycle_count <= cycle_count + 62'd1;
        end
    end

    // Count samples, four per clk_q cycle
    assign now = {cycle_count, 2'b00};

endmodule
