// Real to complex mixer

module mixer (
    input  logic               clk,
    input  logic               clear,
    input  logic [11:0]        adc_sample,
    input  logic signed [15:0] cosine,
    input  logic signed [15:0] minus_sine,
    output logic signed [15:0] mixer_i,
    output logic signed [15:0] mixer_q
);

    logic signed [11:0] sample_delay1;
    logic signed [11:0] sample_delay2;
    logic signed [8:0]  cosine_low;
    logic signed [7:0]  cosine_high;
    logic signed [8:0]  sine_low;
    logic signed [7:0]  sine_high;
    logic signed [19:0] product_i_low;
    logic signed [19:0] product_i_high;
    logic signed [19:0] product_q_low;
    logic signed [19:0] product_q_high;
    logic signed [27:0] sum_i;
    logic signed [27:0] sum_q;

    // Align the sample with the oscillator
    always_ff @(posedge clk) begin
        if (clear) begin
            sample_delay1 <= '0;
            sample_delay2 <= '0;
        end else begin
            sample_delay1 <= adc_sample;
            sample_delay2 <= sample_delay1;
        end
    end

    // Multiply by the two bytes of each oscillator output
    assign cosine_low  = {1'b0, cosine[7:0]};
    assign cosine_high = cosine[15:8];
    assign sine_low    = {1'b0, minus_sine[7:0]};
    assign sine_high   = minus_sine[15:8];

    always_ff @(posedge clk) begin
        if (clear) begin
            product_i_low  <= '0;
            product_i_high <= '0;
            product_q_low  <= '0;
            product_q_high <= '0;
        end else begin
            product_i_low  <= 20'(sample_delay2) * 20'(cosine_low);
            product_i_high <= 20'(sample_delay2) * 20'(cosine_high);
            product_q_low  <= 20'(sample_delay2) * 20'(sine_low);
            product_q_high <= 20'(sample_delay2) * 20'(sine_high);
        end
    end

    // Add the halves and round
    assign sum_i = (28'(product_i_high) <<< 8) + 28'(product_i_low) + 28'sd1024;
    assign sum_q = (28'(product_q_high) <<< 8) + 28'(product_q_low) + 28'sd1024;

    // Take the result without saturation, because a 12-bit sample times
    // 32767 never rounds beyond 16 bits
    always_ff @(posedge clk) begin
        if (clear) begin
            mixer_i <= '0;
            mixer_q <= '0;
        end else begin
            mixer_i <= sum_i[26:11];
            mixer_q <= sum_q[26:11];
        end
    end

endmodule
