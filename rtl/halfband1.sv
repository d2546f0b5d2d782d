// First halfband decimator

module halfband1 (
    input  logic               clk_adc,
    input  logic               clk_h,
    input  logic               clear_adc,
    input  logic               clear_h,
    input  logic [1:0]         q_phase,
    input  logic signed [15:0] in_i,
    input  logic signed [15:0] in_q,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q
);

    logic signed [15:0] even_hold [2];
    logic signed [15:0] odd_tap [2][6];
    logic signed [15:0] even_tap [2][3];
    logic signed [16:0] outer_sum [2];
    logic signed [16:0] middle_sum [2];
    logic signed [16:0] inner_sum [2];
    logic signed [15:0] center [2];
    logic signed [32:0] total [2];
    logic signed [16:0] rounded [2];

    // Hold the even sample of each pair for the clk_h edge
    always_ff @(posedge clk_adc) begin
        if (clear_adc) begin
            even_hold[0] <= '0;
            even_hold[1] <= '0;
        end else if (q_phase[0]) begin
            even_hold[0] <= in_i;
            even_hold[1] <= in_q;
        end
    end

    // Shift two samples per clk_h cycle
    always_ff @(posedge clk_h) begin
        for (int rail = 0; rail < 2; rail++) begin
            if (clear_h) begin
                for (int tap = 0; tap < 6; tap++) begin
                    odd_tap[rail][tap] <= '0;
                end
                for (int tap = 0; tap < 3; tap++) begin
                    even_tap[rail][tap] <= '0;
                end
            end else begin
                odd_tap[rail][0]  <= (rail == 0) ? in_i : in_q;
                even_tap[rail][0] <= even_hold[rail];
                for (int tap = 1; tap < 6; tap++) begin
                    odd_tap[rail][tap] <= odd_tap[rail][tap-1];
                end
                for (int tap = 1; tap < 3; tap++) begin
                    even_tap[rail][tap] <= even_tap[rail][tap-1];
                end
            end
        end
    end

    // Fold the symmetric taps
    always_ff @(posedge clk_h) begin
        for (int rail = 0; rail < 2; rail++) begin
            if (clear_h) begin
                outer_sum[rail]  <= '0;
                middle_sum[rail] <= '0;
                inner_sum[rail]  <= '0;
                center[rail]     <= '0;
            end else begin
                outer_sum[rail]  <= 17'(odd_tap[rail][0]) + 17'(odd_tap[rail][5]);
                middle_sum[rail] <= 17'(odd_tap[rail][1]) + 17'(odd_tap[rail][4]);
                inner_sum[rail]  <= 17'(odd_tap[rail][2]) + 17'(odd_tap[rail][3]);
                center[rail]     <= even_tap[rail][2];
            end
        end
    end

    // Weight, add and round
    always_comb begin
        for (int rail = 0; rail < 2; rail++) begin
            total[rail] = 33'(outer_sum[rail]) * 33'sd153
                        - 33'(middle_sum[rail]) * 33'sd2890
                        + 33'(inner_sum[rail]) * 33'sd19121
                        + (33'(center[rail]) <<< 15)
                        + 33'sd32768;
        end
    end

    always_ff @(posedge clk_h) begin
        for (int rail = 0; rail < 2; rail++) begin
            if (clear_h) begin
                rounded[rail] <= '0;
            end else begin
                rounded[rail] <= total[rail][32:16];
            end
        end
    end

    // Saturate
    always_ff @(posedge clk_h) begin
        if (clear_h) begin
            out_i <= '0;
            out_q <= '0;
        end else begin
            out_i <= saturate(rounded[0]);
            out_q <= saturate(rounded[1]);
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
