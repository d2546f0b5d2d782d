// Second halfband decimator

module halfband2 (
    input  logic               clk_h,
    input  logic               clk_q,
    input  logic               clear_h,
    input  logic               clear_q,
    input  logic [1:0]         q_phase,
    input  logic signed [15:0] in_i,
    input  logic signed [15:0] in_q,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q
);

    logic signed [15:0] even_hold [2];
    logic signed [15:0] odd_tap [2][10];
    logic signed [15:0] even_tap [2][5];
    logic signed [16:0] pair_sum [2][5];
    logic signed [32:0] total [2];

    // Hold the even sample of each pair for the clk_q edge
    always_ff @(posedge clk_h) begin
        if (clear_h) begin
            even_hold[0] <= '0;
            even_hold[1] <= '0;
        end else if (q_phase[1]) begin
            even_hold[0] <= in_i;
            even_hold[1] <= in_q;
        end
    end

    // Shift two samples per clk_q cycle
    always_ff @(posedge clk_q) begin
        for (int rail = 0; rail < 2; rail++) begin
            if (clear_q) begin
                for (int tap = 0; tap < 10; tap++) begin
                    odd_tap[rail][tap] <= '0;
                end
                for (int tap = 0; tap < 5; tap++) begin
                    even_tap[rail][tap] <= '0;
                end
            end else begin
                odd_tap[rail][0]  <= (rail == 0) ? in_i : in_q;
                even_tap[rail][0] <= even_hold[rail];
                for (int tap = 1; tap < 10; tap++) begin
                    odd_tap[rail][tap] <= odd_tap[rail][tap-1];
                end
                for (int tap = 1; tap < 5; tap++) begin
                    even_tap[rail][tap] <= even_tap[rail][tap-1];
                end
            end
        end
    end

    // Fold, weight, add and round
    always_comb begin
        for (int rail = 0; rail < 2; rail++) begin
            for (int pair = 0; pair < 5; pair++) begin
                pair_sum[rail][pair] = 17'(odd_tap[rail][pair]) + 17'(odd_tap[rail][9-pair]);
            end
            total[rail] = 33'(pair_sum[rail][0]) * 33'sd34
                        - 33'(pair_sum[rail][1]) * 33'sd412
                        + 33'(pair_sum[rail][2]) * 33'sd1674
                        - 33'(pair_sum[rail][3]) * 33'sd5091
                        + 33'(pair_sum[rail][4]) * 33'sd20179
                        + (33'(even_tap[rail][4]) <<< 15)
                        + 33'sd32768;
        end
    end

    // Saturate
    always_ff @(posedge clk_q) begin
        if (clear_q) begin
            out_i <= '0;
            out_q <= '0;
        end else begin
            out_i <= saturate(total[0][32:16]);
            out_q <= saturate(total[1][32:16]);
        end
    end

    function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            saturate = 16'sh7fff;
        end else if (value < -17'sd32768) begin
            saturate = 16'sh8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

endmodule
