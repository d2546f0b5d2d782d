// CIC decimator

module cic (
    input  logic               clk,
    input  logic               clear,
    input  logic               run,
    input  logic [3:0]         factor,
    input  logic signed [15:0] in_i,
    input  logic signed [15:0] in_q,
    output logic               valid,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q
);

    logic [2:0]  position;
    logic        last_input;
    logic        comb_valid;
    logic [3:0]  shift;
    logic [31:0] bias;
    logic [31:0] integrator [2][5];
    logic [31:0] integrator_next [2][5];
    logic [31:0] comb_delay [2][5];
    logic [31:0] comb [2][5];
    logic signed [31:0] rounding [2];
    logic signed [31:0] shifted [2];

    // Count the inputs of each output
    assign last_input = run && ({1'b0, position} == factor - 4'd1);

    always_ff @(posedge clk) begin
        if (clear || !run || last_input) begin
            position <= '0;
        end else begin
            position <= position + 3'd1;
        end
    end

    // Integrate at the input rate
    always_comb begin
        for (int rail = 0; rail < 2; rail++) begin
            integrator_next[rail][0] = integrator[rail][0] + 32'((rail == 0) ? in_i : in_q);
            for (int stage = 1; stage < 5; stage++) begin
                integrator_next[rail][stage] = integrator[rail][stage] + integrator_next[rail][stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int rail = 0; rail < 2; rail++) begin
            for (int stage = 0; stage < 5; stage++) begin
                if (clear) begin
                    integrator[rail][stage] <= '0;
                end else begin
                    integrator[rail][stage] <= integrator_next[rail][stage];
                end
            end
        end
    end

    // Take the last integrator once per output
    always_ff @(posedge clk) begin
        if (clear) begin
            comb_valid <= 1'b0;
        end else begin
            comb_valid <= last_input;
        end
    end

    // Look up the output shift
    always_ff @(posedge clk) begin
        if (clear) begin
            shift <= '0;
        end else begin
            case (factor)
                4'd2:    shift <= 4'd5;
                4'd3:    shift <= 4'd8;
                4'd4:    shift <= 4'd10;
                4'd5:    shift <= 4'd12;
                4'd6:    shift <= 4'd13;
                4'd7:    shift <= 4'd15;
                4'd8:    shift <= 4'd15;
                default: shift <= 4'd0;
            endcase
        end
    end

    assign bias = (shift == 4'd0) ? 32'd0 : 32'd1 << (shift - 4'd1);

    // Comb at the output rate and round
    always_comb begin
        for (int rail = 0; rail < 2; rail++) begin
            comb[rail][0] = integrator[rail][4] - comb_delay[rail][0];
            for (int stage = 1; stage < 5; stage++) begin
                comb[rail][stage] = comb[rail][stage-1] - comb_delay[rail][stage];
            end
            rounding[rail] = comb[rail][4] + bias;
            shifted[rail]  = rounding[rail] >>> shift;
        end
    end

    always_ff @(posedge clk) begin
        for (int rail = 0; rail < 2; rail++) begin
            if (clear) begin
                for (int stage = 0; stage < 5; stage++) begin
                    comb_delay[rail][stage] <= '0;
                end
            end else if (comb_valid) begin
                comb_delay[rail][0] <= integrator[rail][4];
                for (int stage = 1; stage < 5; stage++) begin
                    comb_delay[rail][stage] <= comb[rail][stage-1];
                end
            end
        end
    end

    // Take the result without saturation, because the shift is never below
    // the CIC's bit growth
    always_ff @(posedge clk) begin
        if (clear) begin
            valid <= 1'b0;
            out_i <= '0;
            out_q <= '0;
        end else begin
            valid <= comb_valid && run;
            if (comb_valid) begin
                out_i <= shifted[0][15:0];
                out_q <= shifted[1][15:0];
            end
        end
    end

endmodule
